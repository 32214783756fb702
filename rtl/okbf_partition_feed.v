// ============================================================================
// okbf_partition_feed.v  Input registers beside one partition
// ============================================================================

module okbf_partition_feed (
  input  wire        clk,
  input  wire        rst_n,

  // From the top units
  input  wire        spec_valid_in,
  input  wire        spec_bank_in,
  input  wire [7:0]  spec_addr_in,
  input  wire [31:0] spec_data_in,
  input  wire        seed_valid_in,
  input  wire [7:0]  seed_addr_in,
  input  wire [31:0] seed_data_in,
  input  wire        ctl_start_in,
  input  wire        ctl_bank_in,
  input  wire        ctl_reseed_in,
  input  wire [5:0]  ctl_shift_in,

  // To the partition pins
  output reg         spec_valid,
  output reg         spec_bank,
  output reg  [7:0]  spec_addr,
  output reg  [31:0] spec_data,
  output reg         seed_valid,
  output reg  [7:0]  seed_addr,
  output reg  [31:0] seed_data,
  output reg         ctl_start,
  output reg         ctl_bank,
  output reg         ctl_reseed,
  output reg  [5:0]  ctl_shift
);

  // ==========================================================================
  // Strobes
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
      seed_valid <= 1'b0;
      ctl_start  <= 1'b0;
      ctl_bank   <= 1'b0;
      ctl_reseed <= 1'b0;
      ctl_shift  <= 6'd0;
    end else begin
      spec_valid <= spec_valid_in;
      seed_valid <= seed_valid_in;
      ctl_start  <= ctl_start_in;
      ctl_bank   <= ctl_bank_in;
      ctl_reseed <= ctl_reseed_in;
      ctl_shift  <= ctl_shift_in;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  always @(posedge clk) begin
    spec_bank <= spec_bank_in;
    spec_addr <= spec_addr_in;
    spec_data <= spec_data_in;
    seed_addr <= seed_addr_in;
    seed_data <= seed_data_in;
  end

endmodule
