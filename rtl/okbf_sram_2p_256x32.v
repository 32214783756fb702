// ============================================================================
// okbf_sram_2p_256x32.v  Two-port 256x32 SRAM with output registers
// ============================================================================

module okbf_sram_2p_256x32 (
  input  wire        clk,

  input  wire        a_enable,
  input  wire        a_write,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_wdata,
  input  wire [31:0] a_mask,
  output reg  [31:0] a_rdata,

  input  wire        b_enable,
  input  wire        b_write,
  input  wire [7:0]  b_addr,
  input  wire [31:0] b_wdata,
  input  wire [31:0] b_mask,
  output reg  [31:0] b_rdata
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;

  // BIST held off, DLY tied high as the datasheet asks
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data is captured beside the macro, its access takes most of a cycle
  always @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule
