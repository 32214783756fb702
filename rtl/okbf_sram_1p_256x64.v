// ============================================================================
// okbf_sram_1p_256x64.v  One-port 256x64 SRAM with output register
// ============================================================================

module okbf_sram_1p_256x64 (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [63:0]  wdata,
  input  wire [63:0]  mask,
  output reg  [63:0]  rdata
);

  wire [63:0] dout;

  // BIST held off, DLY tied high as the datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read data is captured beside the macro, its access takes most of a cycle
  always @(posedge clk) begin
    rdata <= dout;
  end

endmodule
