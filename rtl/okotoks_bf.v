// ============================================================================
// okotoks_bf.v  Okotoks-BF beamformer top level
// ============================================================================

module okotoks_bf (
  clk,
  rst_n,
  frame_valid,
  frame_data,
  frame_ready,
  pix_valid,
  pix_data,
  pix_ready,
  reg_clk,
  reg_rst_n,
  reg_req,
  reg_write,
  reg_addr,
  reg_wdata,
  reg_ack,
  reg_rdata,
  scan_mode,
  scan_en,
  scan_in,
  scan_out
);

  `include "okbf_params.vh"

  // Core clock and frame input
  input  wire        clk;
  input  wire        rst_n;
  input  wire        frame_valid;
  input  wire [31:0] frame_data;
  output wire        frame_ready;

  // Pixel stream
  output wire        pix_valid;
  output wire [31:0] pix_data;
  input  wire        pix_ready;

  // Register port
  input  wire        reg_clk;
  input  wire        reg_rst_n;
  input  wire        reg_req;
  input  wire        reg_write;
  input  wire [15:0] reg_addr;
  input  wire [31:0] reg_wdata;
  output wire        reg_ack;
  output wire [31:0] reg_rdata;

  // Test
  input  wire        scan_mode;
  input  wire        scan_en;
  input  wire [10:0] scan_in;
  output wire [10:0] scan_out;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_rst_n;
  wire port_rst_n;

  okbf_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  okbf_reset_sync u_rst_sync_port (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (port_rst_n)
  );

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  wire        xfer_req;
  wire        xfer_write;
  wire [13:0] xfer_addr;
  wire [31:0] xfer_wdata;
  wire        xfer_ack;
  wire [31:0] xfer_rdata;

  okbf_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (port_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_rst_n (core_rst_n),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  wire        reg_coord_req;
  wire        reg_coord_write;
  wire [5:0]  reg_coord_addr;
  wire        reg_coord_half;
  wire [31:0] reg_coord_wdata;
  wire        reg_coord_ack;
  wire [31:0] reg_coord_rdata;
  wire        run;
  wire        start;
  wire [3:0]  snapshots;
  wire [5:0]  shift;
  wire [31:0] geom_u;
  wire [31:0] geom_v;
  wire        map_valid;
  wire        bank0_full;
  wire        bank1_full;
  wire        combine_overflow;
  wire        map_overflow;
  wire        frame_error;

  okbf_reg_core u_reg_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .coord_req         (reg_coord_req),
    .coord_write       (reg_coord_write),
    .coord_addr        (reg_coord_addr),
    .coord_half        (reg_coord_half),
    .coord_wdata       (reg_coord_wdata),
    .coord_ack         (reg_coord_ack),
    .coord_rdata       (reg_coord_rdata),
    .run               (run),
    .start             (start),
    .snapshots         (snapshots),
    .shift             (shift),
    .geom_u            (geom_u),
    .geom_v            (geom_v),
    .map_valid         (map_valid),
    .bank0_full        (bank0_full),
    .bank1_full        (bank1_full),
    .overflow_event    (combine_overflow | map_overflow),
    .frame_error_event (frame_error)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  wire        frontend_run;
  wire        frontend_start;
  wire        write_bank;
  wire        write_bank_empty;
  wire        snap_claim;
  wire        snap_done;
  wire        snap_discard;
  wire        weight_req;
  wire [5:0]  weight_channel;
  wire        weight_ack;
  wire [15:0] weight_data;
  wire [3:0]  spec_valid;
  wire        spec_bank;
  wire [7:0]  spec_addr;
  wire [31:0] spec_data;

  okbf_front_end u_front_end (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_ready      (frame_ready),
    .run              (frontend_run),
    .start            (frontend_start),
    .write_bank       (write_bank),
    .write_bank_empty (write_bank_empty),
    .snap_claim       (snap_claim),
    .snap_done        (snap_done),
    .snap_discard     (snap_discard),
    .frame_error      (frame_error),
    .weight_req       (weight_req),
    .weight_channel   (weight_channel),
    .weight_ack       (weight_ack),
    .weight_data      (weight_data),
    .spec_valid       (spec_valid),
    .spec_bank        (spec_bank),
    .spec_addr        (spec_addr),
    .spec_data        (spec_data)
  );

  // ==========================================================================
  // Seed generator and coordinate store
  // ==========================================================================

  wire        seed_start;
  wire        seed_steps;
  wire [4:0]  seed_row;
  wire        seed_busy;
  wire        seed_done;
  wire        seed_coord_req;
  wire [5:0]  seed_coord_channel;
  wire        seed_coord_valid;
  wire [31:0] seed_coord;
  wire [3:0]  seed_valid;
  wire [7:0]  seed_addr;
  wire [31:0] seed_data;

  okbf_seed_generator u_seed_generator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (seed_start),
    .start_steps   (seed_steps),
    .start_row     (seed_row),
    .busy          (seed_busy),
    .done          (seed_done),
    .geom_u        (geom_u),
    .geom_v        (geom_v),
    .coord_req     (seed_coord_req),
    .coord_channel (seed_coord_channel),
    .coord_valid   (seed_coord_valid),
    .coord_data    (seed_coord),
    .seed_valid    (seed_valid),
    .seed_addr     (seed_addr),
    .seed_data     (seed_data)
  );

  okbf_coord_arbiter u_coord_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .seed_req       (seed_coord_req),
    .seed_channel   (seed_coord_channel),
    .seed_valid     (seed_coord_valid),
    .seed_coord     (seed_coord),
    .weight_req     (weight_req),
    .weight_channel (weight_channel),
    .weight_ack     (weight_ack),
    .weight_data    (weight_data),
    .reg_req        (reg_coord_req),
    .reg_write      (reg_coord_write),
    .reg_addr       (reg_coord_addr),
    .reg_half       (reg_coord_half),
    .reg_wdata      (reg_coord_wdata),
    .reg_ack        (reg_coord_ack),
    .reg_rdata      (reg_coord_rdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  wire        pair_start;
  wire        pair_bank;
  wire        pair_reseed;
  wire [5:0]  pair_shift;
  wire [4:0]  pair_row;
  wire [4:0]  pair_column;
  wire        pair_load;
  wire        pair_stream;
  wire        pair_last;
  wire        pair_done;
  wire        done_bank;
  wire        done_last;
  wire        fifo_pop;

  okbf_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run              (run),
    .start            (start),
    .snapshots        (snapshots),
    .shift            (shift),
    .frontend_run     (frontend_run),
    .frontend_start   (frontend_start),
    .write_bank       (write_bank),
    .write_bank_empty (write_bank_empty),
    .snap_claim       (snap_claim),
    .snap_done        (snap_done),
    .snap_discard     (snap_discard),
    .spec_write       (|spec_valid),
    .spec_write_bank  (spec_bank),
    .map_valid        (map_valid),
    .bank0_full       (bank0_full),
    .bank1_full       (bank1_full),
    .seed_start       (seed_start),
    .seed_steps       (seed_steps),
    .seed_row         (seed_row),
    .seed_busy        (seed_busy),
    .seed_done        (seed_done),
    .pair_start       (pair_start),
    .pair_bank        (pair_bank),
    .pair_reseed      (pair_reseed),
    .pair_shift       (pair_shift),
    .pair_row         (pair_row),
    .pair_column      (pair_column),
    .pair_load        (pair_load),
    .pair_stream      (pair_stream),
    .pair_last        (pair_last),
    .pair_done        (pair_done),
    .done_bank        (done_bank),
    .done_last        (done_last),
    .fifo_pop         (fifo_pop)
  );

  // ==========================================================================
  // Partition 0
  // ==========================================================================

  wire                part0_spec_valid;
  wire                part0_spec_bank;
  wire [7:0]          part0_spec_addr;
  wire [31:0]         part0_spec_data;
  wire                part0_seed_valid;
  wire [7:0]          part0_seed_addr;
  wire [31:0]         part0_seed_data;
  wire                part0_ctl_start;
  wire                part0_ctl_bank;
  wire                part0_ctl_reseed;
  wire [5:0]          part0_ctl_shift;
  wire                part0_pwr_valid;
  wire [32*LANES-1:0] part0_pwr_data;

  okbf_partition_feed u_feed0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spec_valid_in (spec_valid[0]),
    .spec_bank_in  (spec_bank),
    .spec_addr_in  (spec_addr),
    .spec_data_in  (spec_data),
    .seed_valid_in (seed_valid[0]),
    .seed_addr_in  (seed_addr),
    .seed_data_in  (seed_data),
    .ctl_start_in  (pair_start),
    .ctl_bank_in   (pair_bank),
    .ctl_reseed_in (pair_reseed),
    .ctl_shift_in  (pair_shift),
    .spec_valid    (part0_spec_valid),
    .spec_bank     (part0_spec_bank),
    .spec_addr     (part0_spec_addr),
    .spec_data     (part0_spec_data),
    .seed_valid    (part0_seed_valid),
    .seed_addr     (part0_seed_addr),
    .seed_data     (part0_seed_data),
    .ctl_start     (part0_ctl_start),
    .ctl_bank      (part0_ctl_bank),
    .ctl_reseed    (part0_ctl_reseed),
    .ctl_shift     (part0_ctl_shift)
  );

  okbf_partition u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .spec_valid (part0_spec_valid),
    .spec_bank  (part0_spec_bank),
    .spec_addr  (part0_spec_addr),
    .spec_data  (part0_spec_data),
    .seed_valid (part0_seed_valid),
    .seed_addr  (part0_seed_addr),
    .seed_data  (part0_seed_data),
    .ctl_start  (part0_ctl_start),
    .ctl_bank   (part0_ctl_bank),
    .ctl_reseed (part0_ctl_reseed),
    .ctl_shift  (part0_ctl_shift),
    .pwr_valid  (part0_pwr_valid),
    .pwr_data   (part0_pwr_data)
  );

  // ==========================================================================
  // Partition 1
  // ==========================================================================

  wire                part1_spec_valid;
  wire                part1_spec_bank;
  wire [7:0]          part1_spec_addr;
  wire [31:0]         part1_spec_data;
  wire                part1_seed_valid;
  wire [7:0]          part1_seed_addr;
  wire [31:0]         part1_seed_data;
  wire                part1_ctl_start;
  wire                part1_ctl_bank;
  wire                part1_ctl_reseed;
  wire [5:0]          part1_ctl_shift;
  wire                part1_pwr_valid;
  wire [32*LANES-1:0] part1_pwr_data;

  okbf_partition_feed u_feed1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spec_valid_in (spec_valid[1]),
    .spec_bank_in  (spec_bank),
    .spec_addr_in  (spec_addr),
    .spec_data_in  (spec_data),
    .seed_valid_in (seed_valid[1]),
    .seed_addr_in  (seed_addr),
    .seed_data_in  (seed_data),
    .ctl_start_in  (pair_start),
    .ctl_bank_in   (pair_bank),
    .ctl_reseed_in (pair_reseed),
    .ctl_shift_in  (pair_shift),
    .spec_valid    (part1_spec_valid),
    .spec_bank     (part1_spec_bank),
    .spec_addr     (part1_spec_addr),
    .spec_data     (part1_spec_data),
    .seed_valid    (part1_seed_valid),
    .seed_addr     (part1_seed_addr),
    .seed_data     (part1_seed_data),
    .ctl_start     (part1_ctl_start),
    .ctl_bank      (part1_ctl_bank),
    .ctl_reseed    (part1_ctl_reseed),
    .ctl_shift     (part1_ctl_shift)
  );

  okbf_partition u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .spec_valid (part1_spec_valid),
    .spec_bank  (part1_spec_bank),
    .spec_addr  (part1_spec_addr),
    .spec_data  (part1_spec_data),
    .seed_valid (part1_seed_valid),
    .seed_addr  (part1_seed_addr),
    .seed_data  (part1_seed_data),
    .ctl_start  (part1_ctl_start),
    .ctl_bank   (part1_ctl_bank),
    .ctl_reseed (part1_ctl_reseed),
    .ctl_shift  (part1_ctl_shift),
    .pwr_valid  (part1_pwr_valid),
    .pwr_data   (part1_pwr_data)
  );

  // ==========================================================================
  // Partition 2
  // ==========================================================================

  wire                part2_spec_valid;
  wire                part2_spec_bank;
  wire [7:0]          part2_spec_addr;
  wire [31:0]         part2_spec_data;
  wire                part2_seed_valid;
  wire [7:0]          part2_seed_addr;
  wire [31:0]         part2_seed_data;
  wire                part2_ctl_start;
  wire                part2_ctl_bank;
  wire                part2_ctl_reseed;
  wire [5:0]          part2_ctl_shift;
  wire                part2_pwr_valid;
  wire [32*LANES-1:0] part2_pwr_data;

  okbf_partition_feed u_feed2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spec_valid_in (spec_valid[2]),
    .spec_bank_in  (spec_bank),
    .spec_addr_in  (spec_addr),
    .spec_data_in  (spec_data),
    .seed_valid_in (seed_valid[2]),
    .seed_addr_in  (seed_addr),
    .seed_data_in  (seed_data),
    .ctl_start_in  (pair_start),
    .ctl_bank_in   (pair_bank),
    .ctl_reseed_in (pair_reseed),
    .ctl_shift_in  (pair_shift),
    .spec_valid    (part2_spec_valid),
    .spec_bank     (part2_spec_bank),
    .spec_addr     (part2_spec_addr),
    .spec_data     (part2_spec_data),
    .seed_valid    (part2_seed_valid),
    .seed_addr     (part2_seed_addr),
    .seed_data     (part2_seed_data),
    .ctl_start     (part2_ctl_start),
    .ctl_bank      (part2_ctl_bank),
    .ctl_reseed    (part2_ctl_reseed),
    .ctl_shift     (part2_ctl_shift)
  );

  okbf_partition u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .spec_valid (part2_spec_valid),
    .spec_bank  (part2_spec_bank),
    .spec_addr  (part2_spec_addr),
    .spec_data  (part2_spec_data),
    .seed_valid (part2_seed_valid),
    .seed_addr  (part2_seed_addr),
    .seed_data  (part2_seed_data),
    .ctl_start  (part2_ctl_start),
    .ctl_bank   (part2_ctl_bank),
    .ctl_reseed (part2_ctl_reseed),
    .ctl_shift  (part2_ctl_shift),
    .pwr_valid  (part2_pwr_valid),
    .pwr_data   (part2_pwr_data)
  );

  // ==========================================================================
  // Partition 3
  // ==========================================================================

  wire                part3_spec_valid;
  wire                part3_spec_bank;
  wire [7:0]          part3_spec_addr;
  wire [31:0]         part3_spec_data;
  wire                part3_seed_valid;
  wire [7:0]          part3_seed_addr;
  wire [31:0]         part3_seed_data;
  wire                part3_ctl_start;
  wire                part3_ctl_bank;
  wire                part3_ctl_reseed;
  wire [5:0]          part3_ctl_shift;
  wire                part3_pwr_valid;
  wire [32*LANES-1:0] part3_pwr_data;

  okbf_partition_feed u_feed3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spec_valid_in (spec_valid[3]),
    .spec_bank_in  (spec_bank),
    .spec_addr_in  (spec_addr),
    .spec_data_in  (spec_data),
    .seed_valid_in (seed_valid[3]),
    .seed_addr_in  (seed_addr),
    .seed_data_in  (seed_data),
    .ctl_start_in  (pair_start),
    .ctl_bank_in   (pair_bank),
    .ctl_reseed_in (pair_reseed),
    .ctl_shift_in  (pair_shift),
    .spec_valid    (part3_spec_valid),
    .spec_bank     (part3_spec_bank),
    .spec_addr     (part3_spec_addr),
    .spec_data     (part3_spec_data),
    .seed_valid    (part3_seed_valid),
    .seed_addr     (part3_seed_addr),
    .seed_data     (part3_seed_data),
    .ctl_start     (part3_ctl_start),
    .ctl_bank      (part3_ctl_bank),
    .ctl_reseed    (part3_ctl_reseed),
    .ctl_shift     (part3_ctl_shift)
  );

  okbf_partition u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .spec_valid (part3_spec_valid),
    .spec_bank  (part3_spec_bank),
    .spec_addr  (part3_spec_addr),
    .spec_data  (part3_spec_data),
    .seed_valid (part3_seed_valid),
    .seed_addr  (part3_seed_addr),
    .seed_data  (part3_seed_data),
    .ctl_start  (part3_ctl_start),
    .ctl_bank   (part3_ctl_bank),
    .ctl_reseed (part3_ctl_reseed),
    .ctl_shift  (part3_ctl_shift),
    .pwr_valid  (part3_pwr_valid),
    .pwr_data   (part3_pwr_data)
  );

  // Top chains are inserted by the flow
  assign scan_out[10:8] = 3'd0;

  // ==========================================================================
  // Combiner, map and pixel stream
  // ==========================================================================

  wire                pixel_valid;
  wire [32*LANES-1:0] pixel_power;
  wire                push_valid;
  wire                push_first;
  wire [31:0]         push_data;

  okbf_combiner u_combiner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .part0_valid (part0_pwr_valid),
    .part0_power (part0_pwr_data),
    .part1_valid (part1_pwr_valid),
    .part1_power (part1_pwr_data),
    .part2_valid (part2_pwr_valid),
    .part2_power (part2_pwr_data),
    .part3_valid (part3_pwr_valid),
    .part3_power (part3_pwr_data),
    .pixel_valid (pixel_valid),
    .pixel_power (pixel_power),
    .overflow    (combine_overflow)
  );

  okbf_map_integrator u_map_integrator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pair_start  (pair_start),
    .pair_row    (pair_row),
    .pair_column (pair_column),
    .pair_load   (pair_load),
    .pair_stream (pair_stream),
    .pair_bank   (pair_bank),
    .pair_last   (pair_last),
    .pixel_valid (pixel_valid),
    .pixel_power (pixel_power),
    .pair_done   (pair_done),
    .done_bank   (done_bank),
    .done_last   (done_last),
    .overflow    (map_overflow),
    .push_valid  (push_valid),
    .push_first  (push_first),
    .push_data   (push_data)
  );

  okbf_pixel_output u_pixel_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push_valid (push_valid),
    .push_first (push_first),
    .push_data  (push_data),
    .pop        (fifo_pop),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_ready  (pix_ready)
  );

endmodule
