// ============================================================================
// okbf_reg_core.v  Control, status and configuration registers
// ============================================================================

module okbf_reg_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Transfer from the reg_clk side
  input  wire        xfer_req,
  input  wire        xfer_write,
  input  wire [13:0] xfer_addr,
  input  wire [31:0] xfer_wdata,
  output reg         xfer_ack,
  output reg  [31:0] xfer_rdata,

  // Coordinate store access
  output reg         coord_req,
  output reg         coord_write,
  output reg  [5:0]  coord_addr,
  output reg         coord_half,
  output reg  [31:0] coord_wdata,
  input  wire        coord_ack,
  input  wire [31:0] coord_rdata,

  // Control
  output reg         run,
  output reg         start,
  output wire [3:0]  snapshots,
  output wire [5:0]  shift,
  output wire [31:0] geom_u,
  output wire [31:0] geom_v,

  // Status sources
  input  wire        map_valid,
  input  wire        bank0_full,
  input  wire        bank1_full,
  input  wire        overflow_event,
  input  wire        frame_error_event
);

  `include "okbf_params.vh"

  // ==========================================================================
  // Register words
  // ==========================================================================

  localparam [13:0] WORD_ID        = 14'h0000;
  localparam [13:0] WORD_CAPS      = 14'h0001;
  localparam [13:0] WORD_CONTROL   = 14'h0002;
  localparam [13:0] WORD_STATUS    = 14'h0003;
  localparam [13:0] WORD_SNAPSHOTS = 14'h0004;
  localparam [13:0] WORD_SHIFT     = 14'h0005;
  localparam [13:0] WORD_GEOM_U    = 14'h0006;
  localparam [13:0] WORD_GEOM_V    = 14'h0007;

  localparam [31:0] ID_VALUE       = 32'h4F4B4246;
  localparam [3:0]  LANE_COUNT     = LANES;
  localparam [31:0] CAPS_VALUE     = {8'd0, 8'd14, 8'd16, 4'd4, LANE_COUNT};

  localparam [1:0] ST_IDLE  = 2'd0;
  localparam [1:0] ST_COORD = 2'd1;
  localparam [1:0] ST_ACK   = 2'd2;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  reg  cancelled;
  wire req_sync;

  okbf_sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  wire coord_word;
  wire config_word;
  wire new_request;
  wire write_accepted;
  wire write_ignored;

  assign coord_word  = (xfer_addr[13:7] == 7'b0001000);
  assign config_word = coord_word
                     | (xfer_addr == WORD_SNAPSHOTS)
                     | (xfer_addr == WORD_SHIFT)
                     | (xfer_addr == WORD_GEOM_U)
                     | (xfer_addr == WORD_GEOM_V);

  reg [1:0] state;

  assign new_request    = (state == ST_IDLE) & req_sync & ~xfer_ack;
  assign write_ignored  = new_request & xfer_write & config_word & run;
  assign write_accepted = new_request & xfer_write & ~(config_word & run);

  // ==========================================================================
  // Configuration registers, clock gated
  // ==========================================================================

  // Enables come from flops so that each gate sees a stable level
  reg load_snapshots;
  reg load_shift;
  reg load_geom_u;
  reg load_geom_v;
  reg [31:0] load_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_snapshots <= 1'b0;
      load_shift     <= 1'b0;
      load_geom_u    <= 1'b0;
      load_geom_v    <= 1'b0;
    end else begin
      load_snapshots <= write_accepted & (xfer_addr == WORD_SNAPSHOTS);
      load_shift     <= write_accepted & (xfer_addr == WORD_SHIFT);
      load_geom_u    <= write_accepted & (xfer_addr == WORD_GEOM_U);
      load_geom_v    <= write_accepted & (xfer_addr == WORD_GEOM_V);
    end
  end

  always @(posedge clk) begin
    if (new_request) begin
      load_data <= xfer_wdata;
    end
  end

  wire clk_snapshots;
  wire clk_shift;
  wire clk_geom_u;
  wire clk_geom_v;

  okbf_clock_gate u_gate_snapshots (
    .clk       (clk),
    .enable    (load_snapshots),
    .scan_en   (scan_en),
    .gated_clk (clk_snapshots)
  );

  okbf_clock_gate u_gate_shift (
    .clk       (clk),
    .enable    (load_shift),
    .scan_en   (scan_en),
    .gated_clk (clk_shift)
  );

  okbf_clock_gate u_gate_geom_u (
    .clk       (clk),
    .enable    (load_geom_u),
    .scan_en   (scan_en),
    .gated_clk (clk_geom_u)
  );

  okbf_clock_gate u_gate_geom_v (
    .clk       (clk),
    .enable    (load_geom_v),
    .scan_en   (scan_en),
    .gated_clk (clk_geom_v)
  );

  reg [3:0]  snapshots_q;
  reg [5:0]  shift_q;
  reg [31:0] geom_u_q;
  reg [31:0] geom_v_q;

  always @(posedge clk_snapshots or negedge rst_n) begin
    if (!rst_n) begin
      snapshots_q <= 4'd0;
    end else begin
      snapshots_q <= load_data[3:0];
    end
  end

  always @(posedge clk_shift or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 6'd0;
    end else begin
      shift_q <= load_data[5:0];
    end
  end

  always @(posedge clk_geom_u or negedge rst_n) begin
    if (!rst_n) begin
      geom_u_q <= 32'd0;
    end else begin
      geom_u_q <= load_data;
    end
  end

  always @(posedge clk_geom_v or negedge rst_n) begin
    if (!rst_n) begin
      geom_v_q <= 32'd0;
    end else begin
      geom_v_q <= load_data;
    end
  end

  assign snapshots = snapshots_q;
  assign shift     = shift_q;
  assign geom_u    = geom_u_q;
  assign geom_v    = geom_v_q;

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  reg overflow_flag;
  reg config_ignored_flag;
  reg frame_error_flag;

  wire status_write;

  assign status_write = write_accepted & (xfer_addr == WORD_STATUS);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag       <= 1'b0;
      config_ignored_flag <= 1'b0;
      frame_error_flag    <= 1'b0;
    end else begin
      if (overflow_event) begin
        overflow_flag <= 1'b1;
      end else if (status_write && xfer_wdata[8]) begin
        overflow_flag <= 1'b0;
      end

      if (write_ignored) begin
        config_ignored_flag <= 1'b1;
      end else if (status_write && xfer_wdata[9]) begin
        config_ignored_flag <= 1'b0;
      end

      if (frame_error_event) begin
        frame_error_flag <= 1'b1;
      end else if (status_write && xfer_wdata[10]) begin
        frame_error_flag <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    case (xfer_addr)
      WORD_ID:        read_value = ID_VALUE;
      WORD_CAPS:      read_value = CAPS_VALUE;
      WORD_CONTROL:   read_value[0] = run;
      WORD_STATUS: begin
        read_value[0]  = run;
        read_value[1]  = map_valid;
        read_value[2]  = bank0_full;
        read_value[3]  = bank1_full;
        read_value[8]  = overflow_flag;
        read_value[9]  = config_ignored_flag;
        read_value[10] = frame_error_flag;
      end
      WORD_SNAPSHOTS: read_value[3:0] = snapshots_q;
      WORD_SHIFT:     read_value[5:0] = shift_q;
      WORD_GEOM_U:    read_value = geom_u_q;
      WORD_GEOM_V:    read_value = geom_v_q;
      default:        read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // No reset: a read that the clk side finished just before a core reset
  // still returns its data, since the acknowledge may already be on its way.
  always @(posedge clk) begin
    if (new_request) begin
      xfer_rdata <= (xfer_write | coord_word) ? 32'd0 : read_value;
    end else if ((state == ST_COORD) && coord_ack && !coord_write) begin
      xfer_rdata <= coord_rdata;
    end
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      xfer_ack    <= 1'b0;
      cancelled   <= 1'b0;
      coord_req   <= 1'b0;
      coord_write <= 1'b0;
      coord_addr  <= 6'd0;
      coord_half  <= 1'b0;
      coord_wdata <= 32'd0;
      run         <= 1'b0;
      start       <= 1'b0;
    end else begin
      start <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (!req_sync && xfer_ack) begin
            xfer_ack <= 1'b0;
          end else if (new_request) begin
            cancelled  <= 1'b0;
            if (coord_word && !write_ignored) begin
              coord_req   <= 1'b1;
              coord_write <= xfer_write;
              coord_addr  <= xfer_addr[6:1];
              coord_half  <= xfer_addr[0];
              coord_wdata <= xfer_wdata;
              state       <= ST_COORD;
            end else begin
              if (xfer_write && (xfer_addr == WORD_CONTROL)) begin
                run   <= xfer_wdata[0];
                start <= xfer_wdata[0] & ~run;
              end
              state <= ST_ACK;
            end
          end
        end

        ST_COORD: begin
          if (!req_sync) begin
            cancelled <= 1'b1;
          end
          if (coord_ack) begin
            coord_req <= 1'b0;
            state <= ST_ACK;
          end
        end

        // A request withdrawn by a register port reset gets no acknowledge,
        // so the next request is not answered with this one's data.
        default: begin
          xfer_ack <= req_sync & ~cancelled;
          state    <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
