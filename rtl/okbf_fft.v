// ============================================================================
// okbf_fft.v  Windowing, in-place FFT and shading on one datapath
// ============================================================================

module okbf_fft (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,

  input  wire        tap_valid,
  input  wire [15:0] tap_sample,
  input  wire [16:0] tap_weight,
  input  wire [6:0]  tap_addr,
  input  wire        tap_odd,
  input  wire        tap_last,

  input  wire        bin_ready,
  input  wire [15:0] weight_even,
  input  wire [15:0] weight_odd,

  output reg         shade_valid,
  output reg  [3:0]  shade_bin,
  output reg         shade_odd,
  output wire [31:0] shade_data
);

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] XFORM = 2'd1;
  localparam [1:0] DRAIN = 2'd2;
  localparam [1:0] BINS  = 2'd3;

  // --------------------------------------------------------------------------
  // Valid pipelines
  // --------------------------------------------------------------------------

  reg fly_valid1;
  reg fly_valid2;
  reg fly_valid3;
  reg fly_valid4;
  reg fly_valid5;
  reg fly_valid6;
  reg fly_valid7;
  reg fly_valid8;

  reg load_valid1;
  reg load_valid2;
  reg load_valid3;
  reg load_valid4;
  reg load_valid5;
  reg load_last5;

  reg bin_valid1;
  reg bin_valid2;
  reg bin_valid3;
  reg split_valid;
  reg split_second;
  reg shade_valid1;
  reg shade_valid2;
  reg shade_valid3;
  reg shade_valid4;

  wire fly_busy = fly_valid1 | fly_valid2 | fly_valid3 | fly_valid4 |
                  fly_valid5 | fly_valid6 | fly_valid7 | fly_valid8;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  reg [1:0] state;
  reg [2:0] stage;
  reg [5:0] count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= 3'd0;
      count <= 6'd0;
    end else if (flush) begin
      state <= IDLE;
      stage <= 3'd0;
      count <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (load_valid5 & load_last5) begin
            state <= XFORM;
          end
        end

        XFORM: begin
          count <= count + 6'd1;
          if (count == 6'd63) begin
            stage <= stage + 3'd1;
            if (stage == 3'd6) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          stage <= 3'd0;
          if (~fly_busy & bin_ready) begin
            state <= BINS;
          end
        end

        default: begin
          count <= count + 6'd1;
          if (count == 6'd31) begin
            state <= IDLE;
            count <= 6'd0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly addresses
  // --------------------------------------------------------------------------

  // Stages run back to back in natural order. A write lands eight cycles
  // after its reads, and the last eight butterflies of a stage share no
  // address with the first eight of the next, so no read meets a write
  // still in the pipeline.
  wire [5:0] low_mask   = (6'd1 << stage) - 6'd1;
  wire [6:0] fly_p      = {count & ~low_mask, 1'b0} | {1'b0, count & low_mask};
  wire [6:0] fly_q      = fly_p | (7'd1 << stage);
  wire [5:0] fly_k      = (count & low_mask) << (3'd6 - stage);
  wire       fly_parity = ^fly_p;
  wire       fly_issue  = (state == XFORM) & ~flush;

  // --------------------------------------------------------------------------
  // Bin addresses
  // --------------------------------------------------------------------------

  wire [6:0] bin_k        = 7'd14 + {3'd0, count[4:1]};
  wire [6:0] bin_n        = 7'd0 - bin_k;
  wire       bin_parity_k = ^bin_k;
  wire       bin_parity_n = ^bin_n;
  wire       bin_issue    = (state == BINS) & ~count[0] & ~flush;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fly_valid1   <= 1'b0;
      fly_valid2   <= 1'b0;
      fly_valid3   <= 1'b0;
      fly_valid4   <= 1'b0;
      fly_valid5   <= 1'b0;
      fly_valid6   <= 1'b0;
      fly_valid7   <= 1'b0;
      fly_valid8   <= 1'b0;
      load_valid1  <= 1'b0;
      load_valid2  <= 1'b0;
      load_valid3  <= 1'b0;
      load_valid4  <= 1'b0;
      load_valid5  <= 1'b0;
      bin_valid1   <= 1'b0;
      bin_valid2   <= 1'b0;
      bin_valid3   <= 1'b0;
      split_valid  <= 1'b0;
      split_second <= 1'b0;
      shade_valid1 <= 1'b0;
      shade_valid2 <= 1'b0;
      shade_valid3 <= 1'b0;
      shade_valid4 <= 1'b0;
      shade_valid  <= 1'b0;
    end else begin
      fly_valid1   <= fly_issue;
      fly_valid2   <= fly_valid1 & ~flush;
      fly_valid3   <= fly_valid2 & ~flush;
      fly_valid4   <= fly_valid3 & ~flush;
      fly_valid5   <= fly_valid4 & ~flush;
      fly_valid6   <= fly_valid5 & ~flush;
      fly_valid7   <= fly_valid6 & ~flush;
      fly_valid8   <= fly_valid7 & ~flush;
      load_valid1  <= tap_valid & ~flush;
      load_valid2  <= load_valid1 & ~flush;
      load_valid3  <= load_valid2 & ~flush;
      load_valid4  <= load_valid3 & ~flush;
      load_valid5  <= load_valid4 & ~flush;
      bin_valid1   <= bin_issue;
      bin_valid2   <= bin_valid1 & ~flush;
      bin_valid3   <= bin_valid2 & ~flush;
      split_valid  <= bin_valid3 & ~flush;
      split_second <= split_valid & ~flush;
      shade_valid1 <= (split_valid | split_second) & ~flush;
      shade_valid2 <= shade_valid1 & ~flush;
      shade_valid3 <= shade_valid2 & ~flush;
      shade_valid4 <= shade_valid3 & ~flush;
      shade_valid  <= shade_valid4 & ~flush;
    end
  end

  // --------------------------------------------------------------------------
  // Sideband pipeline
  // --------------------------------------------------------------------------

  // Datapath registers only clock while work is in flight
  wire gated_clk;

  okbf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (fly_issue | fly_valid1 | fly_valid2 | fly_valid3 | fly_valid4 |
                fly_valid5 | fly_valid6 | fly_valid7 |
                tap_valid | load_valid1 | load_valid2 | load_valid3 | load_valid4 |
                split_valid | split_second | shade_valid1 | shade_valid2 |
                shade_valid3 | shade_valid4),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  reg       fly_parity1;
  reg       fly_parity2;
  reg       fly_parity3;
  reg       fly_parity4;
  reg       fly_parity5;
  reg       fly_parity6;
  reg       fly_parity7;
  reg       fly_parity8;
  reg [6:0] fly_p1;
  reg [6:0] fly_p2;
  reg [6:0] fly_p3;
  reg [6:0] fly_p4;
  reg [6:0] fly_p5;
  reg [6:0] fly_p6;
  reg [6:0] fly_p7;
  reg [6:0] fly_p8;
  reg [6:0] fly_q1;
  reg [6:0] fly_q2;
  reg [6:0] fly_q3;
  reg [6:0] fly_q4;
  reg [6:0] fly_q5;
  reg [6:0] fly_q6;
  reg [6:0] fly_q7;
  reg [6:0] fly_q8;
  reg [5:0] fly_k1;
  reg [5:0] fly_k2;

  reg [6:0] load_addr1;
  reg [6:0] load_addr2;
  reg [6:0] load_addr3;
  reg [6:0] load_addr4;
  reg [6:0] load_addr5;
  reg       load_odd1;
  reg       load_odd2;
  reg       load_odd3;
  reg       load_odd4;
  reg       load_odd5;
  reg       load_last1;
  reg       load_last2;
  reg       load_last3;
  reg       load_last4;

  reg signed [16:0] even_re;
  reg signed [16:0] even_im;
  reg signed [16:0] odd_re;
  reg signed [16:0] odd_im;
  reg        [3:0]  split_bin;

  reg [3:0] shade_bin1;
  reg [3:0] shade_bin2;
  reg [3:0] shade_bin3;
  reg [3:0] shade_bin4;
  reg       shade_odd1;
  reg       shade_odd2;
  reg       shade_odd3;
  reg       shade_odd4;

  always @(posedge gated_clk) begin
    fly_parity1  <= fly_parity;
    fly_parity2  <= fly_parity1;
    fly_parity3  <= fly_parity2;
    fly_parity4  <= fly_parity3;
    fly_parity5  <= fly_parity4;
    fly_parity6  <= fly_parity5;
    fly_parity7  <= fly_parity6;
    fly_parity8  <= fly_parity7;
    fly_p1       <= fly_p;
    fly_p2       <= fly_p1;
    fly_p3       <= fly_p2;
    fly_p4       <= fly_p3;
    fly_p5       <= fly_p4;
    fly_p6       <= fly_p5;
    fly_p7       <= fly_p6;
    fly_p8       <= fly_p7;
    fly_q1       <= fly_q;
    fly_q2       <= fly_q1;
    fly_q3       <= fly_q2;
    fly_q4       <= fly_q3;
    fly_q5       <= fly_q4;
    fly_q6       <= fly_q5;
    fly_q7       <= fly_q6;
    fly_q8       <= fly_q7;
    fly_k1       <= fly_k;
    fly_k2       <= fly_k1;
    load_addr1   <= tap_addr;
    load_addr2   <= load_addr1;
    load_addr3   <= load_addr2;
    load_addr4   <= load_addr3;
    load_addr5   <= load_addr4;
    load_odd1    <= tap_odd;
    load_odd2    <= load_odd1;
    load_odd3    <= load_odd2;
    load_odd4    <= load_odd3;
    load_odd5    <= load_odd4;
    load_last1   <= tap_last;
    load_last2   <= load_last1;
    load_last3   <= load_last2;
    load_last4   <= load_last3;
    load_last5   <= load_last4;
    shade_bin1   <= split_bin;
    shade_bin2   <= shade_bin1;
    shade_bin3   <= shade_bin2;
    shade_bin4   <= shade_bin3;
    shade_bin    <= shade_bin4;
    shade_odd1   <= split_second;
    shade_odd2   <= shade_odd1;
    shade_odd3   <= shade_odd2;
    shade_odd4   <= shade_odd3;
    shade_odd    <= shade_odd4;
  end

  reg       bin_parity_k1;
  reg       bin_parity_k2;
  reg       bin_parity_k3;
  reg       bin_parity_n1;
  reg       bin_parity_n2;
  reg       bin_parity_n3;
  reg [3:0] bin_index1;
  reg [3:0] bin_index2;
  reg [3:0] bin_index3;

  always @(posedge clk) begin
    bin_parity_k1 <= bin_parity_k;
    bin_parity_k2 <= bin_parity_k1;
    bin_parity_k3 <= bin_parity_k2;
    bin_parity_n1 <= bin_parity_n;
    bin_parity_n2 <= bin_parity_n1;
    bin_parity_n3 <= bin_parity_n2;
    bin_index1    <= count[4:1];
    bin_index2    <= bin_index1;
    bin_index3    <= bin_index2;
  end

  // --------------------------------------------------------------------------
  // Working stores
  // --------------------------------------------------------------------------

  reg        read0_enable;
  reg        read1_enable;
  reg [7:0]  read0_addr;
  reg [7:0]  read1_addr;

  reg        port0_enable;
  reg        port1_enable;
  reg        port0_write;
  reg        port1_write;
  reg [7:0]  port0_addr;
  reg [7:0]  port1_addr;
  reg [31:0] port0_wdata;
  reg [31:0] port1_wdata;
  reg [31:0] port0_mask;
  reg [31:0] port1_mask;

  wire [31:0] read0_data;
  wire [31:0] read1_data;
  wire [31:0] port0_rdata;
  wire [31:0] port1_rdata;

  okbf_sram_2p_256x32 u_fft_store0 (
    .clk      (clk),
    .a_enable (read0_enable),
    .a_write  (1'b0),
    .a_addr   (read0_addr),
    .a_wdata  (32'd0),
    .a_mask   (32'd0),
    .a_rdata  (read0_data),
    .b_enable (port0_enable),
    .b_write  (port0_write),
    .b_addr   (port0_addr),
    .b_wdata  (port0_wdata),
    .b_mask   (port0_mask),
    .b_rdata  (port0_rdata)
  );

  okbf_sram_2p_256x32 u_fft_store1 (
    .clk      (clk),
    .a_enable (read1_enable),
    .a_write  (1'b0),
    .a_addr   (read1_addr),
    .a_wdata  (32'd0),
    .a_mask   (32'd0),
    .a_rdata  (read1_data),
    .b_enable (port1_enable),
    .b_write  (port1_write),
    .b_addr   (port1_addr),
    .b_wdata  (port1_wdata),
    .b_mask   (port1_mask),
    .b_rdata  (port1_rdata)
  );

  // --------------------------------------------------------------------------
  // Port A reads
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_enable <= 1'b0;
      read1_enable <= 1'b0;
    end else begin
      read0_enable <= fly_issue | (bin_issue & ~bin_parity_k);
      read1_enable <= fly_issue | (bin_issue & bin_parity_k);
    end
  end

  always @(posedge clk) begin
    if (bin_issue) begin
      read0_addr <= {1'b0, bin_k};
      read1_addr <= {1'b0, bin_k};
    end else if (fly_issue) begin
      read0_addr <= {1'b0, fly_parity ? fly_q : fly_p};
      read1_addr <= {1'b0, fly_parity ? fly_p : fly_q};
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle
  // --------------------------------------------------------------------------

  // W^k lies in the first two quadrants, sine index k[4:0]
  wire [5:0]  sine_index   = {1'b0, fly_k2[4:0]};
  wire [5:0]  cosine_index = 6'd32 - sine_index;
  wire [15:0] sine_value;
  wire [15:0] cosine_value;

  okbf_twiddle_rom u_sine_rom (
    .index (sine_index),
    .value (sine_value)
  );

  okbf_twiddle_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_value)
  );

  wire signed [16:0] table_sin = {1'b0, sine_value};
  wire signed [16:0] table_cos = {1'b0, cosine_value};

  reg signed [16:0] twiddle_cos;
  reg signed [16:0] twiddle_diff;
  reg signed [16:0] twiddle_sum;

  // Second quadrant: C = -sin, S = cos
  always @(posedge gated_clk) begin
    if (fly_k2[5]) begin
      twiddle_cos  <= -table_sin;
      twiddle_diff <= table_cos + table_sin;
      twiddle_sum  <= table_cos - table_sin;
    end else begin
      twiddle_cos  <= table_cos;
      twiddle_diff <= table_sin - table_cos;
      twiddle_sum  <= table_cos + table_sin;
    end
  end

  // --------------------------------------------------------------------------
  // Bin separation
  // --------------------------------------------------------------------------

  // Z[k] comes from port A, Z[128 - k] from port B
  wire signed [15:0] bin_re  = bin_parity_k3 ? read1_data[31:16] : read0_data[31:16];
  wire signed [15:0] bin_im  = bin_parity_k3 ? read1_data[15:0] : read0_data[15:0];
  wire signed [15:0] high_re = bin_parity_n3 ? port1_rdata[31:16] : port0_rdata[31:16];
  wire signed [15:0] high_im = bin_parity_n3 ? port1_rdata[15:0] : port0_rdata[15:0];

  always @(posedge clk) begin
    if (bin_valid3) begin
      even_re   <= bin_re + high_re;
      even_im   <= bin_im - high_im;
      odd_re    <= bin_im + high_im;
      odd_im    <= high_re - bin_re;
      split_bin <= bin_index3;
    end
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  // One datapath serves all three jobs, which never overlap:
  //   window   a = 0, C = h, br + bi = 2x, so p = (x h + 2^14) >> 15
  //   FFT      a, b and the twiddle from the stores
  //   shading  a = 0, C = 0, bi = Xr, br = Xi, S - C = w, C + S = -w
  wire [31:0] fly_a = fly_parity3 ? read1_data : read0_data;
  wire [31:0] fly_b = fly_parity3 ? read0_data : read1_data;

  wire signed [15:0] fly_b_re = fly_b[31:16];
  wire signed [15:0] fly_b_im = fly_b[15:0];

  wire signed [16:0] shade_weight = {1'b0, split_valid ? weight_even : weight_odd};

  reg        [15:0] operand_a_re;
  reg        [15:0] operand_a_im;
  reg signed [16:0] operand_b_sum;
  reg signed [16:0] operand_b_re;
  reg signed [16:0] operand_b_im;
  reg signed [16:0] operand_cos;
  reg signed [16:0] operand_diff;
  reg signed [16:0] operand_sum;

  always @(*) begin
    if (tap_valid) begin
      operand_a_re  = 16'd0;
      operand_a_im  = 16'd0;
      operand_b_sum = {tap_sample, 1'b0};
      operand_b_re  = 17'sd0;
      operand_b_im  = 17'sd0;
      operand_cos   = tap_weight;
      operand_diff  = 17'sd0;
      operand_sum   = 17'sd0;
    end else if (fly_valid3) begin
      operand_a_re  = fly_a[31:16];
      operand_a_im  = fly_a[15:0];
      operand_b_sum = fly_b_re + fly_b_im;
      operand_b_re  = {fly_b_re[15], fly_b_re};
      operand_b_im  = {fly_b_im[15], fly_b_im};
      operand_cos   = twiddle_cos;
      operand_diff  = twiddle_diff;
      operand_sum   = twiddle_sum;
    end else begin
      operand_a_re  = 16'd0;
      operand_a_im  = 16'd0;
      operand_b_sum = 17'sd0;
      operand_b_re  = split_valid ? even_im : odd_im;
      operand_b_im  = split_valid ? even_re : odd_re;
      operand_cos   = 17'sd0;
      operand_diff  = shade_weight;
      operand_sum   = -shade_weight;
    end
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  wire [15:0] out_p_re;
  wire [15:0] out_p_im;
  wire [15:0] out_q_re;
  wire [15:0] out_q_im;

  okbf_butterfly u_butterfly (
    .clk          (gated_clk),
    .a_re         (operand_a_re),
    .a_im         (operand_a_im),
    .b_sum        (operand_b_sum),
    .b_re         (operand_b_re),
    .b_im         (operand_b_im),
    .twiddle_cos  (operand_cos),
    .twiddle_diff (operand_diff),
    .twiddle_sum  (operand_sum),
    .p_re         (out_p_re),
    .p_im         (out_p_im),
    .q_re         (out_q_re),
    .q_im         (out_q_im)
  );

  assign shade_data = {out_p_re, out_p_im};

  // --------------------------------------------------------------------------
  // Port B writes and bin reads
  // --------------------------------------------------------------------------

  wire        load_store = ^load_addr5;
  wire [31:0] load_word  = {out_p_re, out_p_re};
  wire [31:0] load_mask  = load_odd5 ? 32'h0000FFFF : 32'hFFFF0000;
  wire [31:0] out_p      = {out_p_re, out_p_im};
  wire [31:0] out_q      = {out_q_re, out_q_im};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable <= 1'b0;
      port1_enable <= 1'b0;
      port0_write  <= 1'b0;
      port1_write  <= 1'b0;
    end else if (load_valid5) begin
      port0_enable <= ~load_store;
      port1_enable <= load_store;
      port0_write  <= 1'b1;
      port1_write  <= 1'b1;
    end else if (fly_valid8) begin
      port0_enable <= 1'b1;
      port1_enable <= 1'b1;
      port0_write  <= 1'b1;
      port1_write  <= 1'b1;
    end else begin
      port0_enable <= bin_issue & ~bin_parity_n;
      port1_enable <= bin_issue & bin_parity_n;
      port0_write  <= 1'b0;
      port1_write  <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_valid5) begin
      port0_addr  <= {1'b0, load_addr5};
      port1_addr  <= {1'b0, load_addr5};
      port0_wdata <= load_word;
      port1_wdata <= load_word;
      port0_mask  <= load_mask;
      port1_mask  <= load_mask;
    end else if (fly_valid8) begin
      port0_addr  <= {1'b0, fly_parity8 ? fly_q8 : fly_p8};
      port1_addr  <= {1'b0, fly_parity8 ? fly_p8 : fly_q8};
      port0_wdata <= fly_parity8 ? out_q : out_p;
      port1_wdata <= fly_parity8 ? out_p : out_q;
      port0_mask  <= 32'hFFFFFFFF;
      port1_mask  <= 32'hFFFFFFFF;
    end else if (bin_issue) begin
      port0_addr  <= {1'b0, bin_n};
      port1_addr  <= {1'b0, bin_n};
    end
  end

endmodule
