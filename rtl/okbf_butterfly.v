// ============================================================================
// okbf_butterfly.v  Radix-2 butterfly with rounding and saturation
// ============================================================================

module okbf_butterfly (
  input  wire        clk,

  input  wire [15:0] a_re,
  input  wire [15:0] a_im,
  input  wire [16:0] b_sum,
  input  wire [16:0] b_re,
  input  wire [16:0] b_im,
  input  wire [16:0] twiddle_cos,
  input  wire [16:0] twiddle_diff,
  input  wire [16:0] twiddle_sum,

  output wire [15:0] p_re,
  output wire [15:0] p_im,
  output wire [15:0] q_re,
  output wire [15:0] q_im
);

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  reg signed [15:0] ar1;
  reg signed [15:0] ai1;
  reg signed [16:0] bsum1;
  reg signed [16:0] br1;
  reg signed [16:0] bi1;
  reg signed [16:0] cos1;
  reg signed [16:0] diff1;
  reg signed [16:0] sum1;

  always @(posedge clk) begin
    ar1   <= a_re;
    ai1   <= a_im;
    bsum1 <= b_sum;
    br1   <= b_re;
    bi1   <= b_im;
    cos1  <= twiddle_cos;
    diff1 <= twiddle_diff;
    sum1  <= twiddle_sum;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Three products: tr = C(br + bi) + bi(S - C), ti = C(br + bi) - br(C + S).
  // Each is split at bit 8 of one operand so a stage holds half a multiplier.
  reg signed [25:0] common_low2;
  reg signed [25:0] common_high2;
  reg signed [25:0] real_low2;
  reg signed [25:0] real_high2;
  reg signed [25:0] imag_low2;
  reg signed [25:0] imag_high2;
  reg signed [15:0] ar2;
  reg signed [15:0] ai2;

  always @(posedge clk) begin
    common_low2  <= cos1 * $signed({1'b0, bsum1[7:0]});
    common_high2 <= cos1 * $signed(bsum1[16:8]);
    real_low2    <= diff1 * $signed({1'b0, bi1[7:0]});
    real_high2   <= diff1 * $signed(bi1[16:8]);
    imag_low2    <= sum1 * $signed({1'b0, br1[7:0]});
    imag_high2   <= sum1 * $signed(br1[16:8]);
    ar2          <= ar1;
    ai2          <= ai1;
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  reg signed [33:0] common3;
  reg signed [33:0] real3;
  reg signed [33:0] imag3;
  reg signed [16:0] ar3;
  reg signed [16:0] ai3;

  // The rounding constant 2^15 is folded into a + 1 ahead of the shift
  always @(posedge clk) begin
    common3 <= $signed({common_high2, 8'd0}) + $signed({{8{common_low2[25]}}, common_low2});
    real3   <= $signed({real_high2, 8'd0}) + $signed({{8{real_low2[25]}}, real_low2});
    imag3   <= $signed({imag_high2, 8'd0}) + $signed({{8{imag_low2[25]}}, imag_low2});
    ar3     <= ar2 + 17'sd1;
    ai3     <= ai2 + 17'sd1;
  end

  // --------------------------------------------------------------------------
  // Rotated operand
  // --------------------------------------------------------------------------

  reg signed [34:0] tr4;
  reg signed [34:0] ti4;
  reg signed [16:0] ar4;
  reg signed [16:0] ai4;

  always @(posedge clk) begin
    tr4 <= common3 + real3;
    ti4 <= common3 - imag3;
    ar4 <= ar3;
    ai4 <= ai3;
  end

  // --------------------------------------------------------------------------
  // Sum and difference
  // --------------------------------------------------------------------------

  wire signed [35:0] base_re = {{4{ar4[16]}}, ar4, 15'd0};
  wire signed [35:0] base_im = {{4{ai4[16]}}, ai4, 15'd0};

  wire signed [35:0] sum_re  = base_re + tr4;
  wire signed [35:0] sum_im  = base_im + ti4;
  wire signed [35:0] diff_re = base_re - tr4;
  wire signed [35:0] diff_im = base_im - ti4;

  reg [19:0] sum_re5;
  reg [19:0] sum_im5;
  reg [19:0] diff_re5;
  reg [19:0] diff_im5;

  always @(posedge clk) begin
    sum_re5  <= sum_re[35:16];
    sum_im5  <= sum_im[35:16];
    diff_re5 <= diff_re[35:16];
    diff_im5 <= diff_im[35:16];
  end

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  function [15:0] saturate;
    input [19:0] value;
    begin
      if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
        saturate = value[15:0];
      end else if (value[19]) begin
        saturate = 16'h8000;
      end else begin
        saturate = 16'h7FFF;
      end
    end
  endfunction

  assign p_re = saturate(sum_re5);
  assign p_im = saturate(sum_im5);
  assign q_re = saturate(diff_re5);
  assign q_im = saturate(diff_im5);

endmodule
