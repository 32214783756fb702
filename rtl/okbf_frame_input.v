// ============================================================================
// okbf_frame_input.v  Frame word order check and input handshake
// ============================================================================

module okbf_frame_input (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        frame_valid,
  input  wire [31:0] frame_data,
  output reg         frame_ready,

  input  wire        run,
  input  wire        start,
  input  wire        write_bank,
  input  wire        write_bank_empty,
  output reg         snap_claim,
  output reg         snap_done,
  output reg         snap_discard,
  output reg         frame_error,

  output reg         sample_valid,
  output reg  [15:0] sample_data,
  output reg  [6:0]  sample_index,
  output reg         sample_odd,
  output reg         sample_last,

  output reg         pair_start,
  output reg  [4:0]  pair_index,
  input  wire        pair_done,
  output reg         snap_bank,
  output reg         flush
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] HUNT = 2'd1;
  localparam [1:0] LOAD = 2'd2;
  localparam [1:0] BUSY = 2'd3;

  // Cycles before the bank inputs reflect a claim, done, discard or start
  localparam [2:0] SETTLE_CYCLES = 3'd4;

  // Cycles from the last spectrum write to snap_done
  localparam [2:0] DONE_DELAY = 3'd4;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  reg        frame_valid_in;
  reg [28:0] frame_data_in;
  reg        ready_seen;
  reg        run_in;
  reg        start_in;
  reg        bank_in;
  reg        bank_empty_in;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid_in <= 1'b0;
      ready_seen     <= 1'b0;
      run_in         <= 1'b0;
      start_in       <= 1'b0;
      bank_in        <= 1'b0;
      bank_empty_in  <= 1'b0;
    end else begin
      frame_valid_in <= frame_valid;
      ready_seen     <= frame_ready;
      run_in         <= run;
      start_in       <= start;
      bank_in        <= write_bank;
      bank_empty_in  <= write_bank_empty;
    end
  end

  // Bits 31 to 29 of a frame word carry nothing
  always @(posedge clk) begin
    frame_data_in <= frame_data[28:0];
  end

  // --------------------------------------------------------------------------
  // Word fields
  // --------------------------------------------------------------------------

  wire        word_valid   = frame_valid_in & ready_seen;
  wire [15:0] word_sample  = frame_data_in[15:0];
  wire [5:0]  word_channel = frame_data_in[21:16];
  wire [6:0]  word_index   = frame_data_in[28:22];
  wire        word_first   = (word_channel == 6'd0) & (word_index == 7'd0);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  reg [1:0]  state;
  reg [12:0] expect_position;
  reg        bank_free;
  reg [2:0]  settle_count;
  reg        finishing;
  reg [2:0]  done_count;

  // Position is {channel, sample index}
  wire in_order    = (word_channel == expect_position[12:7]) & (word_index == expect_position[6:0]);
  wire expect_last = expect_position[7] & (expect_position[6:0] == 7'd127);

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  reg [1:0]  next_state;
  reg [12:0] next_position;
  reg        next_finishing;
  reg        claim_now;
  reg        discard_now;
  reg        error_now;
  reg        load_now;
  reg        last_now;
  reg        done_now;
  reg        abort_now;

  always @(*) begin
    next_state     = state;
    next_position  = expect_position;
    next_finishing = finishing;
    claim_now      = 1'b0;
    discard_now    = 1'b0;
    error_now      = 1'b0;
    load_now       = 1'b0;
    last_now       = 1'b0;
    done_now       = 1'b0;
    abort_now      = 1'b0;

    case (state)
      HUNT: begin
        if (word_valid & word_first & bank_free) begin
          claim_now     = 1'b1;
          load_now      = 1'b1;
          next_state    = LOAD;
          next_position = 13'd1;
        end
      end

      LOAD: begin
        if (word_valid & in_order) begin
          load_now      = 1'b1;
          next_position = expect_position + 13'd1;
          if (expect_last) begin
            last_now   = 1'b1;
            next_state = BUSY;
          end
        end else if (word_valid) begin
          // The offending word is taken again as if hunting
          error_now   = 1'b1;
          discard_now = 1'b1;
          if (word_first) begin
            claim_now     = 1'b1;
            load_now      = 1'b1;
            next_position = 13'd1;
          end else begin
            next_state = HUNT;
          end
        end
      end

      BUSY: begin
        if (finishing) begin
          if (done_count == 3'd1) begin
            done_now       = 1'b1;
            next_finishing = 1'b0;
            next_state     = HUNT;
          end
        end else if (pair_done) begin
          if (expect_position == 13'd0) begin
            next_finishing = 1'b1;
          end else begin
            next_state = LOAD;
          end
        end
      end

      default: begin
      end
    endcase

    // Stop and start override the word
    if (!run_in) begin
      abort_now      = (state == LOAD) | (state == BUSY);
      discard_now    = abort_now;
      next_state     = IDLE;
      next_finishing = 1'b0;
      claim_now      = 1'b0;
      error_now      = 1'b0;
      load_now       = 1'b0;
      last_now       = 1'b0;
      done_now       = 1'b0;
    end else if (start_in) begin
      abort_now      = 1'b1;
      discard_now    = 1'b0;
      next_state     = HUNT;
      next_finishing = 1'b0;
      claim_now      = 1'b0;
      error_now      = 1'b0;
      load_now       = 1'b0;
      last_now       = 1'b0;
      done_now       = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Write bank tracking
  // --------------------------------------------------------------------------

  // After a discard the bank is known to be empty before the queue shows it,
  // so the offending word can claim it again at once.
  reg       next_bank_free;
  reg [2:0] next_settle;

  always @(*) begin
    next_bank_free = bank_free;
    next_settle    = settle_count;
    if (claim_now | done_now | abort_now) begin
      next_bank_free = 1'b0;
      next_settle    = SETTLE_CYCLES;
    end else if (discard_now) begin
      next_bank_free = 1'b1;
      next_settle    = SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      next_settle = settle_count - 3'd1;
    end else begin
      next_bank_free = bank_empty_in;
    end
  end

  wire next_last  = next_position[7] & (next_position[6:0] == 7'd127);
  wire ready_hunt = (next_state == HUNT) & next_bank_free;
  wire ready_load = (next_state == LOAD) & ~(frame_ready & next_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      expect_position <= 13'd0;
      finishing       <= 1'b0;
      done_count      <= 3'd0;
      bank_free       <= 1'b0;
      settle_count    <= 3'd0;
      snap_bank       <= 1'b0;
      frame_ready     <= 1'b0;
    end else begin
      state           <= next_state;
      expect_position <= next_position;
      finishing       <= next_finishing;
      bank_free       <= next_bank_free;
      settle_count    <= next_settle;

      if (next_finishing & ~finishing) begin
        done_count <= DONE_DELAY;
      end else if (done_count != 3'd0) begin
        done_count <= done_count - 3'd1;
      end

      if ((state == HUNT) & (settle_count == 3'd0) & ~claim_now) begin
        snap_bank <= bank_in;
      end

      // One word may still arrive in the cycle after ready is decided
      frame_ready <= ready_hunt | ready_load;
    end
  end

  // --------------------------------------------------------------------------
  // Queue pulses
  // --------------------------------------------------------------------------

  // A discard and a claim in one cycle leave the bank filling, so neither is sent
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_claim   <= 1'b0;
      snap_discard <= 1'b0;
      snap_done    <= 1'b0;
      frame_error  <= 1'b0;
      flush        <= 1'b0;
    end else begin
      snap_claim   <= claim_now & ~discard_now;
      snap_discard <= discard_now & ~claim_now;
      snap_done    <= done_now;
      frame_error  <= error_now;
      flush        <= abort_now;
    end
  end

  // --------------------------------------------------------------------------
  // Samples to the window
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
      pair_start   <= 1'b0;
      pair_index   <= 5'd0;
    end else begin
      sample_valid <= load_now;
      sample_last  <= last_now;
      pair_start   <= load_now & ~word_channel[0] & (word_index == 7'd0);
      if (load_now & ~word_channel[0] & (word_index == 7'd0)) begin
        pair_index <= word_channel[5:1];
      end
    end
  end

  always @(posedge clk) begin
    if (load_now) begin
      sample_data  <= word_sample;
      sample_index <= word_index;
      sample_odd   <= word_channel[0];
    end
  end

endmodule
