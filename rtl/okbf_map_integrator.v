// ============================================================================
// okbf_map_integrator.v  Power map read-modify-write and map streaming
// ============================================================================

module okbf_map_integrator (
  clk,
  rst_n,
  pair_start,
  pair_row,
  pair_column,
  pair_load,
  pair_stream,
  pair_bank,
  pair_last,
  pixel_valid,
  pixel_power,
  pair_done,
  done_bank,
  done_last,
  overflow,
  push_valid,
  push_first,
  push_data
);

  `include "okbf_params.vh"

  input  wire                clk;
  input  wire                rst_n;

  // Pair tags from the sequencer, in start order
  input  wire                pair_start;
  input  wire [4:0]          pair_row;
  input  wire [4:0]          pair_column;
  input  wire                pair_load;
  input  wire                pair_stream;
  input  wire                pair_bank;
  input  wire                pair_last;

  // Pixel powers from the combiner
  input  wire                pixel_valid;
  input  wire [32*LANES-1:0] pixel_power;

  // Completion
  output reg                 pair_done;
  output reg                 done_bank;
  output reg                 done_last;
  output reg                 overflow;

  // Old map values to the pixel FIFO
  output reg                 push_valid;
  output reg                 push_first;
  output reg  [31:0]         push_data;

  // ==========================================================================
  // Tag queue
  // ==========================================================================

  reg [13:0] tag_entry0;
  reg [13:0] tag_entry1;
  reg [13:0] tag_entry2;
  reg [13:0] tag_entry3;
  reg [1:0]  tag_write;
  reg [1:0]  tag_read;
  reg [13:0] tag_head;

  wire [13:0] tag_in;

  assign tag_in = {pair_last, pair_bank, pair_stream, pair_load, pair_row, pair_column};

  always @(posedge clk) begin
    if (pair_start) begin
      case (tag_write)
        2'd0:    tag_entry0 <= tag_in;
        2'd1:    tag_entry1 <= tag_in;
        2'd2:    tag_entry2 <= tag_in;
        default: tag_entry3 <= tag_in;
      endcase
    end
  end

  always @(*) begin
    case (tag_read)
      2'd0:    tag_head = tag_entry0;
      2'd1:    tag_head = tag_entry1;
      2'd2:    tag_head = tag_entry2;
      default: tag_head = tag_entry3;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 2'd0;
      tag_read  <= 2'd0;
    end else begin
      if (pair_start) begin
        tag_write <= tag_write + 2'd1;
      end
      if (pixel_valid) begin
        tag_read <= tag_read + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  reg [32*LANES-1:0] new_power;
  reg [4:0]          rmw_row;
  reg [4:0]          rmw_column;
  reg                rmw_load;
  reg                rmw_stream;
  reg                rmw_bank;
  reg                rmw_last;
  reg [2:0]          rmw_stage;

  always @(posedge clk) begin
    if (pixel_valid) begin
      new_power  <= pixel_power;
      rmw_column <= tag_head[4:0];
      rmw_row    <= tag_head[9:5];
      rmw_load   <= tag_head[10];
      rmw_stream <= tag_head[11];
      rmw_bank   <= tag_head[12];
      rmw_last   <= tag_head[13];
    end
  end

  // Read address out, macro access, read word, then the write
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_stage <= 3'd0;
    end else begin
      rmw_stage <= {rmw_stage[1:0], pixel_valid};
    end
  end

  // ==========================================================================
  // Map stores
  // ==========================================================================

  wire map_half;

  // A single lane writes one pixel, the half picked by the column
  assign map_half = (LANES == 1) & rmw_column[0];

  reg        store_enable0;
  reg        store_enable1;
  reg        store_write;
  reg [7:0]  store_addr;
  reg [63:0] store_wdata;
  reg [63:0] store_mask;

  wire [63:0] rdata0;
  wire [63:0] rdata1;
  wire [63:0] old_word;
  wire [63:0] new_word;
  wire [63:0] new_mask;
  wire [1:0]  add_over;

  assign old_word = rmw_row[4] ? rdata1 : rdata0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable0 <= 1'b0;
      store_enable1 <= 1'b0;
      store_write   <= 1'b0;
    end else begin
      store_enable0 <= (pixel_valid & ~tag_head[9]) | (rmw_stage[2] & ~rmw_row[4]);
      store_enable1 <= (pixel_valid &  tag_head[9]) | (rmw_stage[2] &  rmw_row[4]);
      store_write   <= rmw_stage[2];
    end
  end

  always @(posedge clk) begin
    if (pixel_valid) begin
      if (LANES == 1) begin
        store_addr <= {tag_head[8:5], tag_head[4:1]};
      end else begin
        store_addr <= {tag_head[8:5], tag_head[3:0]};
      end
    end
    if (rmw_stage[2]) begin
      store_wdata <= new_word;
      store_mask  <= new_mask;
    end
  end

  okbf_sram_1p_256x64 u_map_store0 (
    .clk   (clk),
    .enable(store_enable0),
    .write (store_write),
    .addr  (store_addr),
    .wdata (store_wdata),
    .mask  (store_mask),
    .rdata (rdata0)
  );

  okbf_sram_1p_256x64 u_map_store1 (
    .clk   (clk),
    .enable(store_enable1),
    .write (store_write),
    .addr  (store_addr),
    .wdata (store_wdata),
    .mask  (store_mask),
    .rdata (rdata1)
  );

  // ==========================================================================
  // Saturating add
  // ==========================================================================

  generate
    if (LANES == 1) begin : g_add_single
      wire [31:0] old_pixel;
      wire [32:0] sum;
      wire [31:0] result;

      assign old_pixel = map_half ? old_word[63:32] : old_word[31:0];
      assign sum       = {1'b0, old_pixel} + {1'b0, new_power[31:0]};
      assign result    = rmw_load ? new_power[31:0] : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);
      assign add_over  = {1'b0, ~rmw_load & sum[32]};
      assign new_word  = {result, result};
      assign new_mask  = map_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin : g_add_pair
      wire [32:0] sum_low;
      wire [32:0] sum_high;
      wire [31:0] result_low;
      wire [31:0] result_high;

      assign sum_low     = {1'b0, old_word[31:0]} + {1'b0, new_power[31:0]};
      assign sum_high    = {1'b0, old_word[63:32]} + {1'b0, new_power[63:32]};
      assign result_low  = rmw_load ? new_power[31:0] : (sum_low[32] ? 32'hFFFF_FFFF : sum_low[31:0]);
      assign result_high = rmw_load ? new_power[63:32] : (sum_high[32] ? 32'hFFFF_FFFF : sum_high[31:0]);
      assign add_over    = {~rmw_load & sum_high[32], ~rmw_load & sum_low[32]};
      assign new_word    = {result_high, result_low};
      assign new_mask    = {64{1'b1}};
    end
  endgenerate

  // ==========================================================================
  // Completion and streaming
  // ==========================================================================

  reg [31:0] old_high;
  reg        stream_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_done   <= 1'b0;
      done_bank   <= 1'b0;
      done_last   <= 1'b0;
      overflow    <= 1'b0;
      push_valid  <= 1'b0;
      push_first  <= 1'b0;
      push_data   <= 32'd0;
      old_high    <= 32'd0;
      stream_high <= 1'b0;
    end else begin
      pair_done <= rmw_stage[2];
      if (rmw_stage[2]) begin
        done_bank <= rmw_bank;
        done_last <= rmw_last;
      end
      overflow <= rmw_stage[2] & (|add_over);

      // pixel 2c, then 2c+1 in the next cycle
      push_valid  <= 1'b0;
      push_first  <= 1'b0;
      stream_high <= 1'b0;
      if (rmw_stage[2] && rmw_stream) begin
        push_valid  <= 1'b1;
        push_first  <= (rmw_row == 5'd0) & (rmw_column == 5'd0);
        push_data   <= map_half ? old_word[63:32] : old_word[31:0];
        old_high    <= old_word[63:32];
        stream_high <= (LANES == 2);
      end else if (stream_high) begin
        push_valid <= 1'b1;
        push_data  <= old_high;
      end
    end
  end

endmodule
