// ============================================================================
// okbf_combiner.v  Sum of the four partitions' lane powers
// ============================================================================

module okbf_combiner (
  clk,
  rst_n,
  part0_valid,
  part0_power,
  part1_valid,
  part1_power,
  part2_valid,
  part2_power,
  part3_valid,
  part3_power,
  pixel_valid,
  pixel_power,
  overflow
);

  `include "okbf_params.vh"

  input  wire                clk;
  input  wire                rst_n;

  // Partition outputs
  input  wire                part0_valid;
  input  wire [32*LANES-1:0] part0_power;
  input  wire                part1_valid;
  input  wire [32*LANES-1:0] part1_power;
  input  wire                part2_valid;
  input  wire [32*LANES-1:0] part2_power;
  input  wire                part3_valid;
  input  wire [32*LANES-1:0] part3_power;

  // Pixel powers
  output reg                 pixel_valid;
  output wire [32*LANES-1:0] pixel_power;
  output reg                 overflow;

  // ==========================================================================
  // Capture beside each partition
  // ==========================================================================

  reg [3:0]          capture_valid;
  reg [32*LANES-1:0] capture0;
  reg [32*LANES-1:0] capture1;
  reg [32*LANES-1:0] capture2;
  reg [32*LANES-1:0] capture3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= {part3_valid, part2_valid, part1_valid, part0_valid};
    end
  end

  always @(posedge clk) begin
    capture0 <= part0_power;
    capture1 <= part1_power;
    capture2 <= part2_power;
    capture3 <= part3_power;
  end

  // ==========================================================================
  // Adder tree and saturation per lane
  // ==========================================================================

  wire [LANES-1:0] lane_over;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg [32:0] sum01;
      reg [32:0] sum23;
      reg [33:0] total;
      reg [31:0] power;

      always @(posedge clk) begin
        sum01 <= {1'b0, capture0[32*lane +: 32]} + {1'b0, capture1[32*lane +: 32]};
        sum23 <= {1'b0, capture2[32*lane +: 32]} + {1'b0, capture3[32*lane +: 32]};
        total <= {1'b0, sum01} + {1'b0, sum23};
        power <= (total[33:32] != 2'd0) ? 32'hFFFF_FFFF : total[31:0];
      end

      assign lane_over[lane]           = (total[33:32] != 2'd0);
      assign pixel_power[32*lane +: 32] = power;
    end
  endgenerate

  // ==========================================================================
  // Valid and overflow
  // ==========================================================================

  reg sum_valid;
  reg total_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      total_valid <= 1'b0;
      pixel_valid <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      sum_valid   <= &capture_valid;
      total_valid <= sum_valid;
      pixel_valid <= total_valid;
      overflow    <= total_valid & (|lane_over);
    end
  end

endmodule
