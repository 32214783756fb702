// ============================================================================
// okbf_coord_arbiter.v  Coordinate store and its access priority
// ============================================================================

module okbf_coord_arbiter (
  input  wire        clk,
  input  wire        rst_n,

  // Seed generator, highest priority, fixed latency
  input  wire        seed_req,
  input  wire [5:0]  seed_channel,
  output reg         seed_valid,
  output wire [31:0] seed_coord,

  // Front end shading weight
  input  wire        weight_req,
  input  wire [5:0]  weight_channel,
  output reg         weight_ack,
  output reg  [15:0] weight_data,

  // Register access, lowest priority
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [5:0]  reg_addr,
  input  wire        reg_half,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata
);

  // ==========================================================================
  // Grant
  // ==========================================================================

  localparam [1:0] OWNER_NONE   = 2'd0;
  localparam [1:0] OWNER_SEED   = 2'd1;
  localparam [1:0] OWNER_WEIGHT = 2'd2;
  localparam [1:0] OWNER_REG    = 2'd3;

  reg weight_busy;
  reg reg_busy;

  wire grant_seed;
  wire grant_weight;
  wire grant_reg;

  assign grant_seed   = seed_req;
  assign grant_weight = ~seed_req & weight_req & ~weight_busy;
  assign grant_reg    = ~seed_req & ~grant_weight & reg_req & ~reg_busy;

  // ==========================================================================
  // Store pins
  // ==========================================================================

  reg        store_enable;
  reg        store_write;
  reg [5:0]  store_addr;
  reg [63:0] store_wdata;
  reg [63:0] store_mask;
  wire [63:0] store_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write  <= 1'b0;
    end else begin
      store_enable <= grant_seed | grant_weight | grant_reg;
      store_write  <= grant_reg & reg_write;
    end
  end

  always @(posedge clk) begin
    if (grant_seed) begin
      store_addr <= seed_channel;
    end else if (grant_weight) begin
      store_addr <= weight_channel;
    end else begin
      store_addr <= reg_addr;
    end
    store_wdata <= {reg_wdata, reg_wdata};
    store_mask  <= reg_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  okbf_sram_1p_64x64 u_coord_store (
    .clk   (clk),
    .enable(store_enable),
    .write (store_write),
    .addr  (store_addr),
    .wdata (store_wdata),
    .mask  (store_mask),
    .rdata (store_rdata)
  );

  // ==========================================================================
  // Owner pipeline, aligned with read data
  // ==========================================================================

  reg [1:0] owner_pins;
  reg [1:0] owner_macro;
  reg [1:0] owner_data;
  reg       half_pins;
  reg       half_macro;
  reg       half_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_pins  <= OWNER_NONE;
      owner_macro <= OWNER_NONE;
      owner_data  <= OWNER_NONE;
    end else begin
      if (grant_seed) begin
        owner_pins <= OWNER_SEED;
      end else if (grant_weight) begin
        owner_pins <= OWNER_WEIGHT;
      end else if (grant_reg) begin
        owner_pins <= OWNER_REG;
      end else begin
        owner_pins <= OWNER_NONE;
      end
      owner_macro <= owner_pins;
      owner_data  <= owner_macro;
    end
  end

  always @(posedge clk) begin
    half_pins  <= reg_half;
    half_macro <= half_pins;
    half_data  <= half_macro;
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  assign seed_coord = store_rdata[31:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid  <= 1'b0;
      weight_ack  <= 1'b0;
      weight_busy <= 1'b0;
      reg_ack     <= 1'b0;
      reg_busy    <= 1'b0;
    end else begin
      seed_valid <= (owner_macro == OWNER_SEED);
      weight_ack <= (owner_data == OWNER_WEIGHT);
      reg_ack    <= (owner_data == OWNER_REG);

      // The requester drops its request at the acknowledge, so busy ends there
      if (grant_weight) begin
        weight_busy <= 1'b1;
      end else if (weight_ack) begin
        weight_busy <= 1'b0;
      end

      if (grant_reg) begin
        reg_busy <= 1'b1;
      end else if (reg_ack) begin
        reg_busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (owner_data == OWNER_WEIGHT) begin
      weight_data <= store_rdata[47:32];
    end
    if (owner_data == OWNER_REG) begin
      reg_rdata <= half_data ? store_rdata[63:32] : store_rdata[31:0];
    end
  end

endmodule
