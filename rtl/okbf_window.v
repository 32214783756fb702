// ============================================================================
// okbf_window.v  Hann coefficient and bit-reversed load address
// ============================================================================

module okbf_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,

  input  wire        sample_valid,
  input  wire [15:0] sample_data,
  input  wire [6:0]  sample_index,
  input  wire        sample_odd,
  input  wire        sample_last,

  output reg         tap_valid,
  output reg  [15:0] tap_sample,
  output reg  [16:0] tap_weight,
  output reg  [6:0]  tap_addr,
  output reg         tap_odd,
  output reg         tap_last
);

  // Second half of the window mirrors the first, h[n] = h[128 - n]
  wire        mirror      = sample_index[6] & (sample_index[5:0] != 6'd0);
  wire [6:0]  table_index = mirror ? (7'd0 - sample_index) : sample_index;
  wire [16:0] table_value;

  okbf_hann_rom u_hann_rom (
    .index (table_index),
    .value (table_value)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= sample_valid & ~flush;
    end
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      tap_sample <= sample_data;
      tap_weight <= table_value;
      tap_odd    <= sample_odd;
      tap_last   <= sample_last;
      tap_addr   <= {sample_index[0], sample_index[1], sample_index[2], sample_index[3],
                     sample_index[4], sample_index[5], sample_index[6]};
    end
  end

endmodule
