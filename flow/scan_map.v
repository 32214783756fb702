// ============================================================================
// scan_map.v  Swaps each reset flop for its scan twin
// ============================================================================

module sg13g2_dfrbpq_1 (
  input  wire D,
  input  wire CLK,
  input  wire RESET_B,
  output wire Q
);

  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .D       (D),
    .SCD     (Q),
    .SCE     (1'b0),
    .CLK     (CLK),
    .RESET_B (RESET_B),
    .Q       (Q)
  );

endmodule
