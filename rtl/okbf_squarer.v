// ============================================================================
// okbf_squarer.v  Shared bin power squarer, shift and saturation
// ============================================================================

module okbf_squarer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire        load_first,
  input  wire        load_last,
  input  wire        load_lane,
  input  wire [38:0] value,
  input  wire [5:0]  shift,
  output reg         power_valid,
  output reg         power_lane,
  output reg  [31:0] power
);

  // ---------------------------------------------------------------------------
  // Magnitude, split into three limbs
  // ---------------------------------------------------------------------------
  // A bin sum is below 2^37 in magnitude (64 terms, each below 2^31), so the
  // upper two bits of the negated value are dropped.
  reg  [36:0] magnitude;
  reg         magnitude_diag;
  reg         magnitude_cross;
  reg         magnitude_first;
  reg         magnitude_last;
  reg         magnitude_lane;

  wire [38:0] negated = 39'd0 - value;
  wire [36:0] magnitude_next = value[38] ? negated[36:0] : value[36:0];

  always @(posedge clk) begin
    if (load) begin
      magnitude <= magnitude_next;
      magnitude_first <= load_first;
      magnitude_last  <= load_last;
      magnitude_lane  <= load_lane;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_diag  <= 1'b0;
      magnitude_cross <= 1'b0;
    end else begin
      magnitude_diag  <= load;
      magnitude_cross <= magnitude_diag;
    end
  end

  wire [12:0] limb0 = magnitude[12:0];
  wire [12:0] limb1 = magnitude[25:13];
  wire [12:0] limb2 = {2'b00, magnitude[36:26]};

  // ---------------------------------------------------------------------------
  // Limb products, squares first and cross products next
  // ---------------------------------------------------------------------------
  reg  [25:0] product0;
  reg  [25:0] product1;
  reg  [25:0] product2;
  reg         product_diag;
  reg         product_cross;
  reg         product_first;
  reg         product_last;
  reg         product_lane;

  // Operands that differ between squares and cross products are registered
  // beside the magnitude, loaded with the squares and then swapped to the
  // cross products, so that no select sits in front of the multipliers.
  reg  [12:0] mult0_b;
  reg  [12:0] mult1_a;
  reg  [12:0] mult1_b;
  reg  [12:0] mult2_a;

  always @(posedge clk) begin
    if (load) begin
      mult0_b <= magnitude_next[12:0];
      mult1_a <= magnitude_next[25:13];
      mult1_b <= magnitude_next[25:13];
      mult2_a <= {2'b00, magnitude_next[36:26]};
    end else if (magnitude_diag) begin
      mult0_b <= limb1;
      mult1_a <= limb0;
      mult1_b <= limb2;
      mult2_a <= limb1;
    end
  end

  always @(posedge clk) begin
    product0  <= limb0 * mult0_b;
    product1  <= mult1_a * mult1_b;
    product2  <= mult2_a * limb2;
    product_lane <= magnitude_lane;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_diag  <= 1'b0;
      product_cross <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_diag  <= magnitude_diag;
      product_cross <= magnitude_cross;
      product_first <= magnitude_diag & magnitude_first;
      product_last  <= magnitude_cross & magnitude_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Terms of the square
  // ---------------------------------------------------------------------------
  // Squares of the limbs do not overlap, so they are concatenated. The cross
  // products l0*l1, l1*l2 are adjacent and l0*l2 is added once.
  reg  [77:0] term;
  reg         term_first;
  reg         term_last;
  reg         term_lane;

  wire [77:0] diag_term   = {4'd0, product2[21:0], product1, product0};
  wire [77:0] cross_pair  = {14'd0, product2[23:0], product0, 14'd0};
  wire [77:0] cross_outer = {27'd0, product1[23:0], 27'd0};
  wire [77:0] cross_term  = cross_pair + cross_outer;

  always @(posedge clk) begin
    if (product_diag) begin
      term <= diag_term;
    end else if (product_cross) begin
      term <= cross_term;
    end else begin
      term <= 78'd0;
    end
    term_lane <= product_lane;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_first <= product_first;
      term_last  <= product_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Power accumulator, low and high halves one stage apart
  // ---------------------------------------------------------------------------
  reg  [39:0] acc_low;
  reg         acc_carry;
  reg  [37:0] high_term;
  reg         high_first;
  reg         high_last;
  reg         high_lane;
  reg  [37:0] acc_high;
  reg         done;
  reg         done_lane;

  wire [39:0] low_base = term_first ? 40'd0 : acc_low;
  wire [40:0] low_sum  = {1'b0, low_base} + {1'b0, term[39:0]};
  wire [37:0] high_base = high_first ? 38'd0 : acc_high;

  always @(posedge clk) begin
    acc_low   <= low_sum[39:0];
    acc_carry <= low_sum[40];
    high_term <= term[77:40];
    high_lane <= term_lane;
    acc_high  <= high_base + high_term + {37'd0, acc_carry};
    done_lane <= high_lane;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_first <= 1'b0;
      high_last  <= 1'b0;
      done       <= 1'b0;
    end else begin
      high_first <= term_first;
      high_last  <= term_last;
      done       <= high_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift by whole bytes, keep the window and an overflow flag
  // ---------------------------------------------------------------------------
  wire [133:0] total = {56'd0, acc_high, acc_low};
  reg  [38:0]  coarse_pick;
  reg          coarse_over_pick;
  reg  [38:0]  coarse;
  reg          coarse_over;
  reg          coarse_valid;
  reg          coarse_lane;
  integer      k;

  always @(*) begin
    coarse_pick      = total[38:0];
    coarse_over_pick = |total[133:39];
    for (k = 1; k < 8; k = k + 1) begin
      if (shift[5:3] == k[2:0]) begin
        coarse_pick      = total[8*k +: 39];
        coarse_over_pick = |total[8*k+39 +: 39];
      end
    end
  end

  always @(posedge clk) begin
    coarse      <= coarse_pick;
    coarse_over <= coarse_over_pick;
    coarse_lane <= done_lane;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= done;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift by bits and saturate to 32 bits
  // ---------------------------------------------------------------------------
  wire [38:0] fine = coarse >> shift[2:0];

  always @(posedge clk) begin
    power      <= (coarse_over || fine[38:32] != 7'd0) ? 32'hffffffff : fine[31:0];
    power_lane <= coarse_lane;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= coarse_valid;
    end
  end

endmodule
