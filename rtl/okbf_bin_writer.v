// ============================================================================
// okbf_bin_writer.v  Shading weights and spectrum writes
// ============================================================================

module okbf_bin_writer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,

  input  wire        pair_start,
  input  wire [4:0]  pair_index,
  input  wire        snap_bank,
  output reg         pair_done,

  output reg         weight_req,
  output reg  [5:0]  weight_channel,
  input  wire        weight_ack,
  input  wire [15:0] weight_data,

  output wire        bin_ready,
  output reg  [15:0] weight_even,
  output reg  [15:0] weight_odd,

  input  wire        shade_valid,
  input  wire [3:0]  shade_bin,
  input  wire        shade_odd,
  input  wire [31:0] shade_data,

  output reg  [3:0]  spec_valid,
  output reg         spec_bank,
  output reg  [7:0]  spec_addr,
  output reg  [31:0] spec_data
);

  // --------------------------------------------------------------------------
  // Weight fetch
  // --------------------------------------------------------------------------

  reg [4:0] pair;
  reg       wanted;
  reg       current;
  reg       have_even;
  reg       have_odd;

  // An answer to a request made before a new pair or a flush is dropped
  wire answer = weight_req & weight_ack & current & ~pair_start & ~flush;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair           <= 5'd0;
      wanted         <= 1'b0;
      current        <= 1'b0;
      have_even      <= 1'b0;
      have_odd       <= 1'b0;
      weight_req     <= 1'b0;
      weight_channel <= 6'd0;
    end else begin
      if (pair_start) begin
        pair <= pair_index;
      end

      if (pair_start) begin
        wanted <= 1'b1;
      end else if (flush) begin
        wanted <= 1'b0;
      end

      if (pair_start | flush) begin
        have_even <= 1'b0;
        have_odd  <= 1'b0;
      end else if (answer) begin
        have_even <= have_even | ~weight_channel[0];
        have_odd  <= have_odd | weight_channel[0];
      end

      if (weight_req) begin
        if (weight_ack) begin
          weight_req <= 1'b0;
        end
        if (pair_start | flush) begin
          current <= 1'b0;
        end
      end else if (wanted & ~pair_start & ~flush & ~(have_even & have_odd)) begin
        weight_req     <= 1'b1;
        weight_channel <= {pair, have_even};
        current        <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (answer & ~weight_channel[0]) begin
      weight_even <= weight_data;
    end
    if (answer & weight_channel[0]) begin
      weight_odd <= weight_data;
    end
  end

  assign bin_ready = have_even & have_odd;

  // --------------------------------------------------------------------------
  // Spectrum word
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid <= 4'd0;
      pair_done  <= 1'b0;
    end else begin
      spec_valid <= (shade_valid & ~flush) ? (4'd1 << shade_bin[3:2]) : 4'd0;
      pair_done  <= shade_valid & shade_odd & (shade_bin == 4'd15) & ~flush;
    end
  end

  always @(posedge clk) begin
    if (shade_valid) begin
      spec_bank <= snap_bank;
      spec_addr <= {shade_bin[1:0], pair, shade_odd};
      spec_data <= shade_data;
    end
  end

endmodule
