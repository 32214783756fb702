// ============================================================================
// okbf_front_end.v  Frame input, window, FFT and spectrum writer
// ============================================================================

module okbf_front_end (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        frame_valid,
  input  wire [31:0] frame_data,
  output wire        frame_ready,

  input  wire        run,
  input  wire        start,
  input  wire        write_bank,
  input  wire        write_bank_empty,
  output wire        snap_claim,
  output wire        snap_done,
  output wire        snap_discard,
  output wire        frame_error,

  output wire        weight_req,
  output wire [5:0]  weight_channel,
  input  wire        weight_ack,
  input  wire [15:0] weight_data,

  output wire [3:0]  spec_valid,
  output wire        spec_bank,
  output wire [7:0]  spec_addr,
  output wire [31:0] spec_data
);

  // --------------------------------------------------------------------------
  // Frame input
  // --------------------------------------------------------------------------

  wire        flush;
  wire        sample_valid;
  wire [15:0] sample_data;
  wire [6:0]  sample_index;
  wire        sample_odd;
  wire        sample_last;
  wire        pair_start;
  wire [4:0]  pair_index;
  wire        pair_done;
  wire        snap_bank;

  okbf_frame_input u_frame_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_ready      (frame_ready),
    .run              (run),
    .start            (start),
    .write_bank       (write_bank),
    .write_bank_empty (write_bank_empty),
    .snap_claim       (snap_claim),
    .snap_done        (snap_done),
    .snap_discard     (snap_discard),
    .frame_error      (frame_error),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_index     (sample_index),
    .sample_odd       (sample_odd),
    .sample_last      (sample_last),
    .pair_start       (pair_start),
    .pair_index       (pair_index),
    .pair_done        (pair_done),
    .snap_bank        (snap_bank),
    .flush            (flush)
  );

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  wire        tap_valid;
  wire [15:0] tap_sample;
  wire [16:0] tap_weight;
  wire [6:0]  tap_addr;
  wire        tap_odd;
  wire        tap_last;

  okbf_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_index (sample_index),
    .sample_odd   (sample_odd),
    .sample_last  (sample_last),
    .tap_valid    (tap_valid),
    .tap_sample   (tap_sample),
    .tap_weight   (tap_weight),
    .tap_addr     (tap_addr),
    .tap_odd      (tap_odd),
    .tap_last     (tap_last)
  );

  // --------------------------------------------------------------------------
  // FFT
  // --------------------------------------------------------------------------

  wire        bin_ready;
  wire [15:0] weight_even;
  wire [15:0] weight_odd;
  wire        shade_valid;
  wire [3:0]  shade_bin;
  wire        shade_odd;
  wire [31:0] shade_data;

  okbf_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .tap_valid   (tap_valid),
    .tap_sample  (tap_sample),
    .tap_weight  (tap_weight),
    .tap_addr    (tap_addr),
    .tap_odd     (tap_odd),
    .tap_last    (tap_last),
    .bin_ready   (bin_ready),
    .weight_even (weight_even),
    .weight_odd  (weight_odd),
    .shade_valid (shade_valid),
    .shade_bin   (shade_bin),
    .shade_odd   (shade_odd),
    .shade_data  (shade_data)
  );

  // --------------------------------------------------------------------------
  // Bin writer
  // --------------------------------------------------------------------------

  okbf_bin_writer u_bin_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .pair_start     (pair_start),
    .pair_index     (pair_index),
    .snap_bank      (snap_bank),
    .pair_done      (pair_done),
    .weight_req     (weight_req),
    .weight_channel (weight_channel),
    .weight_ack     (weight_ack),
    .weight_data    (weight_data),
    .bin_ready      (bin_ready),
    .weight_even    (weight_even),
    .weight_odd     (weight_odd),
    .shade_valid    (shade_valid),
    .shade_bin      (shade_bin),
    .shade_odd      (shade_odd),
    .shade_data     (shade_data),
    .spec_valid     (spec_valid),
    .spec_bank      (spec_bank),
    .spec_addr      (spec_addr),
    .spec_data      (spec_data)
  );

endmodule
