// ============================================================================
// okbf_partition.v  Beamforming partition for four bins
// ============================================================================

module okbf_partition (
  clk,
  rst_n,
  scan_mode,
  scan_en,
  scan_in,
  scan_out,
  spec_valid,
  spec_bank,
  spec_addr,
  spec_data,
  seed_valid,
  seed_addr,
  seed_data,
  ctl_start,
  ctl_bank,
  ctl_reseed,
  ctl_shift,
  pwr_valid,
  pwr_data
);

  `include "okbf_params.vh"

  // Cycles from the start sample to pwr_valid at the pin
  localparam integer PWR_LATENCY = 308;

  // Squarer cycles, two per slot, nine slots per lane
  localparam [5:0] SQUARE_LAST = 18 * LANES - 1;

  localparam [8:0] TIMER_LOAD = PWR_LATENCY - 1;

  input  wire                clk;
  input  wire                rst_n;
  input  wire                scan_mode;
  input  wire                scan_en;
  input  wire [1:0]          scan_in;
  output wire [1:0]          scan_out;
  input  wire                spec_valid;
  input  wire                spec_bank;
  input  wire [7:0]          spec_addr;
  input  wire [31:0]         spec_data;
  input  wire                seed_valid;
  input  wire [7:0]          seed_addr;
  input  wire [31:0]         seed_data;
  input  wire                ctl_start;
  input  wire                ctl_bank;
  input  wire                ctl_reseed;
  input  wire [5:0]          ctl_shift;
  output reg                 pwr_valid;
  output reg  [32*LANES-1:0] pwr_data;

  assign scan_out = 2'b00;

  // ===========================================================================
  // Pin registers
  // ===========================================================================
  reg        spec_valid_q;
  reg        spec_bank_q;
  reg [7:0]  spec_addr_q;
  reg [31:0] spec_data_q;
  reg        seed_valid_q;
  reg [7:0]  seed_addr_q;
  reg [31:0] seed_data_q;
  reg        start_q;
  reg        bank_q;
  reg        reseed_q;
  reg [5:0]  shift_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid_q <= 1'b0;
      seed_valid_q <= 1'b0;
      start_q      <= 1'b0;
    end else begin
      spec_valid_q <= spec_valid;
      seed_valid_q <= seed_valid;
      start_q      <= ctl_start;
    end
  end

  always @(posedge clk) begin
    spec_bank_q <= spec_bank;
    spec_addr_q <= spec_addr;
    spec_data_q <= spec_data;
    seed_addr_q <= seed_addr;
    seed_data_q <= seed_data;
    bank_q      <= ctl_bank;
    reseed_q    <= ctl_reseed;
    shift_q     <= ctl_shift;
  end

  // ===========================================================================
  // Slot phase, free running
  // ===========================================================================
  reg [1:0] phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // One-hot copy, bit k set during phase k, drives the wide selects
  reg [3:0] phase_hot;

  always @(posedge clk) begin
    phase_hot <= 4'd1 << (phase + 2'd1);
  end

  // ===========================================================================
  // Read sequencer
  // ===========================================================================
  // A pair may start in any phase. Its reads wait zero to three cycles, so
  // that word w of every channel comes out of the macros in phase w, which
  // lets the tail of one pair overlap the head of the next without clashing.
  // The address registers take read n at start + 2 + delay + n, so the
  // macros sample it at start + 3 + delay + n.
  reg        read_arm;
  reg        arm_bank;
  reg        arm_reseed;
  reg        read_active;
  reg [7:0]  read_index;
  reg        read_bank;
  reg        read_reseed;

  wire       read_go     = read_arm && (phase == 2'd1);
  wire       next_active = read_go || (read_active && read_index != 8'd255);
  wire [7:0] next_index  = read_go ? 8'd0 : read_index + 8'd1;
  wire       next_bank   = read_go ? arm_bank : read_bank;
  wire       next_reseed = read_go ? arm_reseed : read_reseed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_arm    <= 1'b0;
      read_active <= 1'b0;
    end else begin
      if (start_q) begin
        read_arm <= 1'b1;
      end else if (read_go) begin
        read_arm <= 1'b0;
      end
      read_active <= next_active;
    end
  end

  always @(posedge clk) begin
    if (next_active) begin
      read_index <= next_index;
    end
    if (start_q) begin
      arm_bank   <= bank_q;
      arm_reseed <= reseed_q;
    end
    read_bank   <= next_bank;
    read_reseed <= next_reseed;
  end

  // ===========================================================================
  // Spectrum banks
  // ===========================================================================
  reg        bank_enable0;
  reg        bank_enable1;
  reg        bank_write0;
  reg        bank_write1;
  reg [7:0]  bank_addr0;
  reg [7:0]  bank_addr1;
  reg [31:0] bank_wdata;
  wire [31:0] bank_rdata0;
  wire [31:0] bank_rdata1;

  wire       read_bank0  = next_active && !next_bank;
  wire       read_bank1  = next_active && next_bank;
  wire       write_bank0 = spec_valid_q && !spec_bank_q;
  wire       write_bank1 = spec_valid_q && spec_bank_q;
  wire [7:0] read_addr   = {next_index[1:0], next_index[7:2]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable0 <= 1'b0;
      bank_enable1 <= 1'b0;
      bank_write0  <= 1'b0;
      bank_write1  <= 1'b0;
    end else begin
      bank_enable0 <= read_bank0 || write_bank0;
      bank_enable1 <= read_bank1 || write_bank1;
      bank_write0  <= !read_bank0 && write_bank0;
      bank_write1  <= !read_bank1 && write_bank1;
    end
  end

  always @(posedge clk) begin
    bank_addr0 <= read_bank0 ? read_addr : spec_addr_q;
    bank_addr1 <= read_bank1 ? read_addr : spec_addr_q;
    bank_wdata <= spec_data_q;
  end

  okbf_sram_1p_256x32 u_spec_bank0 (
    .clk   (clk),
    .enable(bank_enable0),
    .write (bank_write0),
    .addr  (bank_addr0),
    .wdata (bank_wdata),
    .mask  (32'hffffffff),
    .rdata (bank_rdata0)
  );

  okbf_sram_1p_256x32 u_spec_bank1 (
    .clk   (clk),
    .enable(bank_enable1),
    .write (bank_write1),
    .addr  (bank_addr1),
    .wdata (bank_wdata),
    .mask  (32'hffffffff),
    .rdata (bank_rdata1)
  );

  // ===========================================================================
  // Phasor store
  // ===========================================================================
  reg        store_enable;
  reg [7:0]  store_addr;
  reg [31:0] store_wdata;
  wire [31:0] store_rdata;

  okbf_sram_2p_256x32 u_phasor_store (
    .clk      (clk),
    .a_enable (read_active),
    .a_write  (1'b0),
    .a_addr   (read_index),
    .a_wdata  (32'd0),
    .a_mask   (32'hffffffff),
    .a_rdata  (store_rdata),
    .b_enable (store_enable),
    .b_write  (1'b1),
    .b_addr   (store_addr),
    .b_wdata  (store_wdata),
    .b_mask   (32'hffffffff),
    .b_rdata  ()
  );

  // ===========================================================================
  // Read tags beside the read data
  // ===========================================================================
  reg        tag1_valid;
  reg [7:0]  tag1_index;
  reg        tag1_bank;
  reg        tag1_reseed;
  reg        tag2_valid;
  reg [7:0]  tag2_index;
  reg        tag2_bank;
  reg        tag2_reseed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= read_active;
      tag2_valid <= tag1_valid;
    end
  end

  always @(posedge clk) begin
    tag1_index  <= read_index;
    tag1_bank   <= read_bank;
    tag1_reseed <= read_reseed;
    tag2_index  <= tag1_index;
    tag2_bank   <= tag1_bank;
    tag2_reseed <= tag1_reseed;
  end

  wire [31:0] spec_rdata = tag2_bank ? bank_rdata1 : bank_rdata0;

  // ===========================================================================
  // Lane clock gate
  // ===========================================================================
  reg        pwr_timer_select;
  reg [8:0]  pwr_timer0;
  reg [8:0]  pwr_timer1;
  wire       lane_clk;

  wire       lane_enable = start_q || (pwr_timer0 != 9'd0) || (pwr_timer1 != 9'd0);

  okbf_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ===========================================================================
  // Read word in its slot phase
  // ===========================================================================
  wire [72:0] aligned       = {tag2_reseed, tag2_index, store_rdata, spec_rdata};
  wire        aligned_valid = tag2_valid;
  wire        aligned_reseed  = aligned[72];
  wire [5:0]  aligned_channel = aligned[71:66];
  wire [31:0] aligned_phasor  = aligned[63:32];
  wire [31:0] aligned_spec    = aligned[31:0];

  // ===========================================================================
  // Channel tags, one stage per slot
  // ===========================================================================
  reg        slot_valid0;
  reg        slot_valid1;
  reg        slot_valid2;
  reg        slot_valid3;
  reg        slot_valid4;
  reg        slot_reseed0;
  reg        slot_reseed1;
  reg        slot_reseed2;
  reg        slot_reseed3;
  reg [5:0]  slot_channel0;
  reg [5:0]  slot_channel1;
  reg [5:0]  slot_channel2;
  reg [5:0]  slot_channel3;
  reg [5:0]  slot_channel4;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid0 <= 1'b0;
      slot_valid1 <= 1'b0;
      slot_valid2 <= 1'b0;
      slot_valid3 <= 1'b0;
      slot_valid4 <= 1'b0;
    end else if (phase_hot[0]) begin
      slot_valid0 <= aligned_valid;
      slot_valid1 <= slot_valid0;
      slot_valid2 <= slot_valid1;
      slot_valid3 <= slot_valid2;
      slot_valid4 <= slot_valid3;
    end
  end

  always @(posedge lane_clk) begin
    if (phase_hot[0]) begin
      slot_reseed0  <= aligned_reseed;
      slot_reseed1  <= slot_reseed0;
      slot_reseed2  <= slot_reseed1;
      slot_reseed3  <= slot_reseed2;
      slot_channel0 <= aligned_channel;
      slot_channel1 <= slot_channel0;
      slot_channel2 <= slot_channel1;
      slot_channel3 <= slot_channel2;
      slot_channel4 <= slot_channel3;
    end
  end

  wire first0 = slot_valid0 && (slot_channel0 == 6'd0);
  wire first1 = slot_valid1 && (slot_channel1 == 6'd0);
  wire first2 = slot_valid2 && (slot_channel2 == 6'd0);
  wire first3 = slot_valid3 && (slot_channel3 == 6'd0);
  wire first4 = slot_valid4 && (slot_channel4 == 6'd0);
  wire last0  = slot_valid0 && (slot_channel0 == 6'd63);
  wire last1  = slot_valid1 && (slot_channel1 == 6'd63);
  wire last2  = slot_valid2 && (slot_channel2 == 6'd63);
  wire last3  = slot_valid3 && (slot_channel3 == 6'd63);
  wire last4  = slot_valid4 && (slot_channel4 == 6'd63);

  // ===========================================================================
  // Channel words
  // ===========================================================================
  // Phase 0 A, phase 1 E, phase 2 Sa, phase 3 Se. Phasors on the a side of a
  // multiplier carry {re, im, re+im}, on the c side {re, im-re, re+im}.
  wire [16:0] aligned_re   = {aligned_phasor[31], aligned_phasor[31:16]};
  wire [16:0] aligned_im   = {aligned_phasor[15], aligned_phasor[15:0]};
  wire [16:0] aligned_sum  = aligned_re + aligned_im;
  wire [16:0] aligned_diff = aligned_im - aligned_re;

  reg  [48:0] start_phasor;
  reg  [49:0] start_column_step;
  reg  [31:0] bin_column_raw;
  reg  [48:0] bin_column_step;

  wire [16:0] raw_re = {bin_column_raw[31], bin_column_raw[31:16]};
  wire [16:0] raw_im = {bin_column_raw[15], bin_column_raw[15:0]};

  // Se waits one cycle as a raw word, so that it lasts from phase 1 to
  // phase 0 of the next slot, where its two products are issued.

  always @(posedge lane_clk) begin
    if (phase_hot[0]) begin
      start_phasor    <= {aligned_phasor, aligned_sum};
      bin_column_step <= {bin_column_raw, raw_re + raw_im};
    end
    if (phase_hot[2]) begin
      start_column_step <= {aligned_phasor[31:16], aligned_diff, aligned_sum};
    end
    if (phase_hot[3]) begin
      bin_column_raw <= aligned_phasor;
    end
  end

  wire [49:0] bin_step_word = {aligned_phasor[31:16], aligned_diff, aligned_sum};

  // ===========================================================================
  // Spectrum delay line
  // ===========================================================================
  // Lane 0 takes bin b of a channel 1+2b cycles after it is aligned, lane 1
  // takes it 8+2b cycles after.
  reg  [447:0] spec_line;

  always @(posedge lane_clk) begin
    spec_line <= {spec_line[415:0], aligned_spec};
  end

  wire [31:0] spec_delay1  = spec_line[31:0];
  wire [31:0] spec_delay3  = spec_line[95:64];
  wire [31:0] spec_delay5  = spec_line[159:128];
  wire [31:0] spec_delay7  = spec_line[223:192];
  wire [31:0] spec_delay8  = spec_line[255:224];
  wire [31:0] spec_delay10 = spec_line[319:288];
  wire [31:0] spec_delay12 = spec_line[383:352];
  wire [31:0] spec_delay14 = spec_line[447:416];

  reg  [31:0] lane0_spec;
  reg  [31:0] lane1_spec;

  always @(*) begin
    lane0_spec = ({32{phase_hot[1]}} & spec_delay1)
               | ({32{phase_hot[0]}} & spec_delay3)
               | ({32{phase_hot[3]}} & spec_delay5)
               | ({32{phase_hot[2]}} & spec_delay7);
  end

  always @(*) begin
    lane1_spec = ({32{phase_hot[0]}} & spec_delay8)
               | ({32{phase_hot[3]}} & spec_delay10)
               | ({32{phase_hot[2]}} & spec_delay12)
               | ({32{phase_hot[1]}} & spec_delay14);
  end

  // ===========================================================================
  // Step multiplier
  // ===========================================================================
  // Phase 3 A*Sa, phase 1 Se*E, phase 2 (A*Sa)*Sa, phase 0 Se*(Se*E). The
  // operands are selected into registers one phase ahead, from the values
  // that the source registers hold in the phase of use.
  wire [49:0] lane0_step;
  wire [15:0] step_re_sat;
  wire [15:0] step_im_sat;
  wire [16:0] step_sum_next  = {step_re_sat[15], step_re_sat} + {step_im_sat[15], step_im_sat};
  wire [16:0] step_diff_next = {step_im_sat[15], step_im_sat} - {step_re_sat[15], step_re_sat};
  reg  [15:0] step_re;
  reg  [15:0] step_im;
  reg  [48:0] step_a;
  reg  [49:0] step_c;

  always @(posedge lane_clk) begin
    step_a <= ({49{phase_hot[2]}} & start_phasor)
            | ({49{phase_hot[0]}} & {bin_column_raw, raw_re + raw_im})
            | ({49{phase_hot[1]}} & {step_re_sat, step_im_sat, step_sum_next})
            | ({49{phase_hot[3]}} & bin_column_step);
    step_c <= ({50{phase_hot[2]}} & bin_step_word)
            | ({50{phase_hot[0]}} & lane0_step)
            | ({50{phase_hot[1]}} & start_column_step)
            | ({50{phase_hot[3]}} & {step_re_sat, step_diff_next, step_sum_next});
  end

  okbf_complex_mult #(
    .ROUND (1)
  ) u_step (
    .clk      (lane_clk),
    .a_re     (step_a[48:33]),
    .a_im     (step_a[32:17]),
    .a_sum    (step_a[16:0]),
    .c_re     (step_c[49:34]),
    .c_diff   (step_c[33:17]),
    .c_sum    (step_c[16:0]),
    .p_re     (),
    .p_im     (),
    .p_re_sat (step_re_sat),
    .p_im_sat (step_im_sat)
  );

  // Write-back words
  always @(posedge lane_clk) begin
    step_re <= step_re_sat;
    step_im <= step_im_sat;
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================
  wire [38:0] lane0_hold;
  wire [38:0] lane1_hold;
  wire        lane0_capture_first;
  reg  [1:0]  square_bin;
  reg         square_imag;
  reg         lane0_first;
  reg         lane0_last;

  // Registered one phase ahead. The slot tags shift at the end of phase 0,
  // so phase 1 takes slot 2 before the shift.
  always @(posedge lane_clk) begin
    lane0_first <= (phase_hot[3] && first0)
                || (phase_hot[2] && first1)
                || ((phase_hot[1] || phase_hot[0]) && first2);
    lane0_last  <= (phase_hot[3] && last0)
                || (phase_hot[2] && last1)
                || ((phase_hot[1] || phase_hot[0]) && last2);
  end

  okbf_lane #(
    .LOAD_PHASE (2'd1)
  ) u_lane0 (
    .clk               (lane_clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .phase_hot         (phase_hot),
    .seed_phasor       (start_phasor),
    .step_phasor       (bin_step_word),
    .x_word            (lane0_spec),
    .first             (lane0_first),
    .last              (lane0_last),
    .hold_bin          (square_bin),
    .hold_imag         (square_imag),
    .step_current      (lane0_step),
    .hold_value        (lane0_hold),
    .capture_first_bin (lane0_capture_first)
  );

  generate
    if (LANES == 2) begin : g_lane1
      reg  [48:0] lane1_phasor;
      reg         lane1_first;
      reg         lane1_last;

      // Phase 2 holds A*Sa in the step a operand, phase 0 Se*E in the c operand
      always @(posedge lane_clk) begin
        if (phase_hot[2]) begin
          lane1_phasor <= step_a;
        end
      end

      always @(posedge lane_clk) begin
        lane1_first <= (phase_hot[2] && first2)
                    || ((phase_hot[1] || phase_hot[0]) && first3)
                    || (phase_hot[3] && first4);
        lane1_last  <= (phase_hot[2] && last2)
                    || ((phase_hot[1] || phase_hot[0]) && last3)
                    || (phase_hot[3] && last4);
      end

      okbf_lane #(
        .LOAD_PHASE (2'd0)
      ) u_lane1 (
        .clk               (lane_clk),
        .rst_n             (rst_n),
        .phase             (phase),
        .phase_hot         (phase_hot),
        .seed_phasor       (lane1_phasor),
        .step_phasor       (step_c),
        .x_word            (lane1_spec),
        .first             (lane1_first),
        .last              (lane1_last),
        .hold_bin          (square_bin),
        .hold_imag         (square_imag),
        .step_current      (),
        .hold_value        (lane1_hold),
        .capture_first_bin ()
      );
    end else begin : g_no_lane1
      assign lane1_hold = 39'd0;
    end
  endgenerate

  // ===========================================================================
  // Phasor store write port, write-back first, then seeds
  // ===========================================================================
  // With two lanes the write-back words are A*Sa^2 at phase 1 and E*Se^2 at
  // phase 3, with one lane A*Sa at phase 2 and E*Se at phase 0.
  localparam [1:0] WRITE_A_PHASE = (LANES == 2) ? 2'd1 : 2'd2;
  localparam [1:0] WRITE_E_PHASE = (LANES == 2) ? 2'd3 : 2'd0;

  wire        write_slot_valid   = (LANES == 2) ? slot_valid2 : slot_valid1;
  wire        write_slot_reseed  = (LANES == 2) ? slot_reseed2 : slot_reseed1;
  wire [5:0]  write_slot_channel = (LANES == 2) ? slot_channel2 : slot_channel1;

  wire        write_e     = phase_hot[WRITE_E_PHASE];
  wire        write_phase = phase_hot[WRITE_A_PHASE] || write_e;
  wire        write_back  = write_slot_valid && !write_slot_reseed && write_phase;

  wire        seed_ready;
  wire [39:0] seed_head;

  okbf_part_seed_queue u_seed_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (seed_valid_q),
    .push_word ({seed_addr_q, seed_data_q}),
    .pop       (!write_back),
    .ready     (seed_ready),
    .head_word (seed_head)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
    end else begin
      store_enable <= write_back || seed_ready;
    end
  end

  always @(posedge clk) begin
    if (write_back) begin
      store_addr  <= {write_slot_channel, 1'b0, write_e};
      store_wdata <= {step_re, step_im};
    end else begin
      store_addr  <= seed_head[39:32];
      store_wdata <= seed_head[31:0];
    end
  end

  // ===========================================================================
  // Squarer schedule
  // ===========================================================================
  // Two cycles per bin component, lane 0 then lane 1, from the capture of
  // lane 0 bin 0. Slot 8 of each lane is idle so the low half of the lane 0
  // power is read before lane 1 overwrites it.
  reg        square_active;
  reg [5:0]  square_count;

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_active <= 1'b0;
    end else if (lane0_capture_first) begin
      square_active <= 1'b1;
    end else if (square_count == SQUARE_LAST) begin
      square_active <= 1'b0;
    end
  end

  always @(posedge lane_clk) begin
    if (lane0_capture_first) begin
      square_count <= 6'd0;
    end else if (square_active) begin
      square_count <= square_count + 6'd1;
    end
  end

  wire [4:0] square_slot  = square_count[5:1];
  wire       square_lane  = (square_slot >= 5'd9);
  wire [4:0] square_value = square_lane ? square_slot - 5'd9 : square_slot;
  wire       square_load  = square_active && !square_count[0] && (square_value != 5'd8);

  always @(*) begin
    square_bin  = square_value[2:1];
    square_imag = square_value[0];
  end

  wire [5:0]  power_shift = shift_q;
  wire        power_valid;
  wire        power_lane;
  wire [31:0] power;

  okbf_squarer u_squarer (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .load        (square_load),
    .load_first  (square_value == 5'd0),
    .load_last   (square_value == 5'd7),
    .load_lane   (square_lane),
    .value       (square_lane ? lane1_hold : lane0_hold),
    .shift       (power_shift),
    .power_valid (power_valid),
    .power_lane  (power_lane),
    .power       (power)
  );

  // ===========================================================================
  // Lane power output
  // ===========================================================================
  // Two timers, because a pair may start before the previous pair's power
  // is out.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_timer_select <= 1'b0;
      pwr_timer0       <= 9'd0;
      pwr_timer1       <= 9'd0;
      pwr_valid        <= 1'b0;
    end else begin
      if (start_q) begin
        pwr_timer_select <= !pwr_timer_select;
      end
      if (start_q && !pwr_timer_select) begin
        pwr_timer0 <= TIMER_LOAD;
      end else if (pwr_timer0 != 9'd0) begin
        pwr_timer0 <= pwr_timer0 - 9'd1;
      end
      if (start_q && pwr_timer_select) begin
        pwr_timer1 <= TIMER_LOAD;
      end else if (pwr_timer1 != 9'd0) begin
        pwr_timer1 <= pwr_timer1 - 9'd1;
      end
      pwr_valid <= (pwr_timer0 == 9'd1) || (pwr_timer1 == 9'd1);
    end
  end

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_power
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pwr_data[32*l +: 32] <= 32'd0;
        end else if (power_valid && power_lane == l) begin
          pwr_data[32*l +: 32] <= power;
        end
      end
    end
  endgenerate

endmodule
