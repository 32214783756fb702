// ============================================================================
// okbf_seed_generator.v  Row seeds and step phasors for all partitions
// ============================================================================

module okbf_seed_generator (
  input  wire        clk,
  input  wire        rst_n,

  // Sweep request
  input  wire        start,
  input  wire        start_steps,
  input  wire [4:0]  start_row,
  output wire        busy,
  output reg         done,

  // Geometry
  input  wire [31:0] geom_u,
  input  wire [31:0] geom_v,

  // Coordinate reads
  output reg         coord_req,
  output reg  [5:0]  coord_channel,
  input  wire        coord_valid,
  input  wire [31:0] coord_data,

  // Seeds, one phasor per cycle
  output reg  [3:0]  seed_valid,
  output reg  [7:0]  seed_addr,
  output reg  [31:0] seed_data
);

  // ==========================================================================
  // Sweep timing
  // ==========================================================================

  // Channel 0 is read 78 cycles after the request. This puts the seeds of
  // every channel near the middle of the partition's seed window.
  localparam [6:0] START_DELAY = 7'd76;
  localparam [2:0] SLOT_LAST   = 3'd4;

  reg        sweep_wait;
  reg        sweep_run;
  reg [6:0]  delay_count;
  reg [2:0]  slot;
  reg        steps;
  reg [4:0]  row;
  reg        drain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_wait    <= 1'b0;
      sweep_run     <= 1'b0;
      delay_count   <= 7'd0;
      slot          <= 3'd0;
      steps         <= 1'b0;
      row           <= 5'd0;
      coord_req     <= 1'b0;
      coord_channel <= 6'd0;
    end else begin
      coord_req <= 1'b0;

      if (start && !busy) begin
        sweep_wait    <= 1'b1;
        delay_count   <= START_DELAY;
        steps         <= start_steps;
        row           <= start_row;
        coord_channel <= 6'd0;
      end else if (sweep_wait) begin
        if (delay_count == 7'd0) begin
          sweep_wait <= 1'b0;
          sweep_run  <= 1'b1;
          slot       <= 3'd0;
          coord_req  <= 1'b1;
        end else begin
          delay_count <= delay_count - 7'd1;
        end
      end else if (sweep_run) begin
        if (slot == SLOT_LAST) begin
          slot <= 3'd0;
          if (coord_channel == 6'd63) begin
            sweep_run <= 1'b0;
          end else begin
            coord_channel <= coord_channel + 6'd1;
            coord_req     <= 1'b1;
          end
        end else begin
          slot <= slot + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Stage tokens
  // ==========================================================================

  // Bit i is set i + 1 cycles after the coordinate word arrived
  reg [10:0] token;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= 11'd0;
    end else begin
      token <= {token[9:0], coord_valid};
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  reg signed [15:0] coord_x;
  reg signed [15:0] coord_y;
  reg signed [15:0] mult_a;
  reg signed [15:0] mult_b;
  reg signed [24:0] part_low;
  reg signed [23:0] part_high;
  reg signed [31:0] mult_p;
  reg        [31:0] row_product;
  reg        [31:0] phase_sum;

  wire        [31:0] row_term0;
  wire        [31:0] row_term1;
  wire        [31:0] row_term2;
  wire        [31:0] row_term3;
  wire        [31:0] row_term4;
  wire signed [15:0] u_operand;
  wire signed [15:0] v0_operand;
  wire signed [15:0] dv_operand;

  assign u_operand  = steps ? geom_u[31:16] : geom_u[15:0];
  assign v0_operand = steps ? 16'sd0 : geom_v[15:0];
  assign dv_operand = steps ? 16'sd0 : geom_v[31:16];

  // row times y*DV as five shifted terms, modulo one turn
  assign row_term0 = row[0] ? mult_p : 32'd0;
  assign row_term1 = row[1] ? {mult_p[30:0], 1'd0} : 32'd0;
  assign row_term2 = row[2] ? {mult_p[29:0], 2'd0} : 32'd0;
  assign row_term3 = row[3] ? {mult_p[28:0], 3'd0} : 32'd0;
  assign row_term4 = row[4] ? {mult_p[27:0], 4'd0} : 32'd0;

  always @(posedge clk) begin
    // coordinate word
    if (coord_valid) begin
      coord_x <= coord_data[15:0];
      coord_y <= coord_data[31:16];
    end

    // one multiply per cycle, y*DV, x*U, y*V0, as two partial products
    if (token[0]) begin
      mult_a <= coord_y;
      mult_b <= dv_operand;
    end else if (token[1]) begin
      mult_a <= coord_x;
      mult_b <= u_operand;
    end else begin
      mult_a <= coord_y;
      mult_b <= v0_operand;
    end
    part_low  <= mult_a * $signed({1'b0, mult_b[7:0]});
    part_high <= mult_a * $signed(mult_b[15:8]);
    mult_p    <= {{7{part_low[24]}}, part_low} + {part_high, 8'd0};

    row_product <= row_term0 + row_term1 + row_term2 + row_term3 + row_term4;

    // phi = x*U + y*V0 + row*y*DV
    if (token[4]) begin
      phase_sum <= mult_p + row_product;
    end else begin
      phase_sum <= phase_sum + mult_p;
    end
  end

  // ==========================================================================
  // Phase per phasor
  // ==========================================================================

  // Order per channel: E (all partitions), then A for partitions 0 to 3,
  // whose phases are 14, 18, 22 and 26 times phi
  reg [31:0] phase_base;
  reg [31:0] phase;
  reg        phase_valid;
  reg [2:0]  phase_index;
  reg [5:0]  phase_channel;

  always @(posedge clk) begin
    if (token[6]) begin
      phase_base <= phase_sum;
      phase      <= phase_sum;
    end else if (token[7]) begin
      phase <= {phase_base[27:0], 4'd0} - {phase_base[30:0], 1'b0};
    end else begin
      phase <= phase + {phase_base[29:0], 2'd0};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid   <= 1'b0;
      phase_index   <= 3'd0;
      phase_channel <= 6'd0;
    end else begin
      phase_valid <= |token[10:6];
      if (start && !busy) begin
        phase_channel <= 6'd0;
      end else if (phase_valid && (phase_index == 3'd4)) begin
        phase_channel <= phase_channel + 6'd1;
      end
      if (token[6]) begin
        phase_index <= 3'd0;
      end else if (phase_valid) begin
        phase_index <= phase_index + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Phase to unit phasor
  // ==========================================================================

  // Phase rounded to 4096 points per turn
  wire [11:0] phase_round;

  assign phase_round = phase[31:20] + {11'd0, phase[19]};

  reg [10:0] index_sin;
  reg [10:0] index_cos;
  reg [1:0]  quadrant;
  reg        table_valid;
  reg [2:0]  table_index;
  reg [5:0]  table_channel;

  always @(posedge clk) begin
    index_sin     <= {1'b0, phase_round[9:0]};
    index_cos     <= 11'd1024 - {1'b0, phase_round[9:0]};
    quadrant      <= phase_round[11:10];
    table_index   <= phase_index;
    table_channel <= phase_channel;
  end

  wire [15:0] rom_sin;
  wire [15:0] rom_cos;

  okbf_cis_rom u_rom_sin (
    .index (index_sin),
    .value (rom_sin)
  );

  okbf_cis_rom u_rom_cos (
    .index (index_cos),
    .value (rom_cos)
  );

  reg [15:0] value_sin;
  reg [15:0] value_cos;
  reg [1:0]  value_quadrant;
  reg        value_valid;
  reg [2:0]  value_index;
  reg [5:0]  value_channel;

  always @(posedge clk) begin
    value_sin      <= rom_sin;
    value_cos      <= rom_cos;
    value_quadrant <= quadrant;
    value_index    <= table_index;
    value_channel  <= table_channel;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      table_valid <= phase_valid;
      value_valid <= table_valid;
    end
  end

  // ==========================================================================
  // Seed output
  // ==========================================================================

  wire [15:0] neg_sin;
  wire [15:0] neg_cos;

  assign neg_sin = 16'd0 - value_sin;
  assign neg_cos = 16'd0 - value_cos;

  always @(posedge clk) begin
    seed_addr[7:2] <= value_channel;
    seed_addr[1]   <= steps;
    seed_addr[0]   <= (value_index == 3'd0);
    case (value_quadrant)
      2'd0:    seed_data <= {value_cos, value_sin};
      2'd1:    seed_data <= {neg_sin, value_cos};
      2'd2:    seed_data <= {neg_cos, neg_sin};
      default: seed_data <= {value_sin, neg_cos};
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 4'd0;
      done       <= 1'b0;
    end else begin
      seed_valid <= 4'd0;
      if (value_valid) begin
        case (value_index)
          3'd0:    seed_valid <= 4'b1111;
          3'd1:    seed_valid <= 4'b0001;
          3'd2:    seed_valid <= 4'b0010;
          3'd3:    seed_valid <= 4'b0100;
          default: seed_valid <= 4'b1000;
        endcase
      end
      done <= value_valid & (value_index == 3'd4) & (value_channel == 6'd63);
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= |token | phase_valid | table_valid | value_valid;
    end
  end

  assign busy = sweep_wait | sweep_run | coord_req | drain | (|seed_valid);

endmodule
