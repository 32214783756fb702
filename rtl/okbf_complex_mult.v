// ============================================================================
// okbf_complex_mult.v  Three-product complex multiplier, two stages
// ============================================================================

module okbf_complex_mult #(
  parameter integer ROUND = 0
) (
  input  wire               clk,
  input  wire signed [15:0] a_re,
  input  wire signed [15:0] a_im,
  input  wire signed [16:0] a_sum,
  input  wire signed [15:0] c_re,
  input  wire signed [16:0] c_diff,
  input  wire signed [16:0] c_sum,
  output reg  signed [33:0] p_re,
  output reg  signed [33:0] p_im,
  output wire signed [15:0] p_re_sat,
  output wire signed [15:0] p_im_sat
);

  // a is {re, im, re+im}, c is {re, im-re, re+im}
  localparam signed [33:0] BIAS = (ROUND != 0) ? 34'sd16384 : 34'sd0;

  reg signed [32:0] k1;
  reg signed [32:0] k2;
  reg signed [32:0] k3;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    k1 <= c_re * a_sum;
    k2 <= a_re * c_diff;
    k3 <= a_im * c_sum;
  end

  // ---------------------------------------------------------------------------
  // Real and imaginary sums
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    p_re <= k1 - k3 + BIAS;
    p_im <= k1 + k2 + BIAS;
  end

  // ---------------------------------------------------------------------------
  // Shift by 15 and saturate to 16 bits
  // ---------------------------------------------------------------------------
  wire re_fits = (p_re[33:30] == {4{p_re[30]}});
  wire im_fits = (p_im[33:30] == {4{p_im[30]}});

  assign p_re_sat = re_fits ? p_re[30:15] : (p_re[33] ? 16'sh8000 : 16'sh7fff);
  assign p_im_sat = im_fits ? p_im[30:15] : (p_im[33] ? 16'sh8000 : 16'sh7fff);

endmodule
