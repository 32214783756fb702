// ============================================================================
// okbf_sequencer.v  Bank queue, passes and pair starts
// ============================================================================

module okbf_sequencer (
  input  wire        clk,
  input  wire        rst_n,

  // Control registers
  input  wire        run,
  input  wire        start,
  input  wire [3:0]  snapshots,
  input  wire [5:0]  shift,

  // Front end
  output reg         frontend_run,
  output reg         frontend_start,
  output wire        write_bank,
  output wire        write_bank_empty,
  input  wire        snap_claim,
  input  wire        snap_done,
  input  wire        snap_discard,
  input  wire        spec_write,
  input  wire        spec_write_bank,

  // Status
  output reg         map_valid,
  output wire        bank0_full,
  output wire        bank1_full,

  // Seed generator
  output reg         seed_start,
  output reg         seed_steps,
  output reg  [4:0]  seed_row,
  input  wire        seed_busy,
  input  wire        seed_done,

  // Partitions
  output reg         pair_start,
  output reg         pair_bank,
  output reg         pair_reseed,
  output reg  [5:0]  pair_shift,

  // Pair tags to the map integrator
  output reg  [4:0]  pair_row,
  output reg  [4:0]  pair_column,
  output reg         pair_load,
  output reg         pair_stream,
  output reg         pair_last,
  input  wire        pair_done,
  input  wire        done_bank,
  input  wire        done_last,

  // Pixel FIFO
  input  wire        fifo_pop
);

  `include "okbf_params.vh"

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam [4:0] LAST_COLUMN  = 32 / LANES - 1;
  localparam [3:0] PAIR_PIXELS  = LANES;
  localparam [3:0] FIFO_WORDS   = 4'd8;
  localparam [8:0] PAIR_SPACING = 9'd256;
  localparam [8:0] SEED_QUIET   = 9'd320;
  localparam [8:0] INIT_GUARD   = 9'd240;
  localparam [3:0] BANK_SETTLE  = 4'd8;

  localparam [2:0] ST_IDLE       = 3'd0;
  localparam [2:0] ST_DRAIN      = 3'd1;
  localparam [2:0] ST_INIT_ROWS  = 3'd2;
  localparam [2:0] ST_INIT_WAIT  = 3'd3;
  localparam [2:0] ST_INIT_STEPS = 3'd4;
  localparam [2:0] ST_ACTIVE     = 3'd5;

  localparam [1:0] BANK_EMPTY   = 2'd0;
  localparam [1:0] BANK_FILLING = 2'd1;
  localparam [1:0] BANK_FULL    = 2'd2;
  localparam [1:0] BANK_READING = 2'd3;

  // ==========================================================================
  // State
  // ==========================================================================

  reg [2:0] state;
  reg [8:0] gap;
  reg [1:0] outstanding;
  reg [3:0] reserved;

  reg [1:0] bank_state0;
  reg [1:0] bank_state1;
  reg [3:0] quiet0;
  reg [3:0] quiet1;
  reg       write_pointer;
  reg       read_pointer;

  reg [3:0] pass;
  reg [4:0] row;
  reg [4:0] column;
  reg       in_pass;
  reg       pass_bank;
  reg       stream_enable;

  // ==========================================================================
  // Pair start decision
  // ==========================================================================

  wire       read_bank_full;
  wire       read_bank_settled;
  wire       stream_now;
  wire       fifo_room;
  wire       last_column;
  wire       last_pair;
  wire       launch;
  wire       init_done;

  assign read_bank_full    = read_pointer ? (bank_state1 == BANK_FULL) : (bank_state0 == BANK_FULL);
  assign read_bank_settled = read_pointer ? (quiet1 >= BANK_SETTLE) : (quiet0 >= BANK_SETTLE);
  assign stream_now        = (pass == 4'd0) & (in_pass ? stream_enable : map_valid);
  assign fifo_room         = ~stream_now | (reserved + PAIR_PIXELS <= FIFO_WORDS);
  assign last_column       = (column == LAST_COLUMN);
  assign last_pair         = last_column & (row == 5'd31);

  assign launch = (state == ST_ACTIVE)
                & run
                & (gap >= PAIR_SPACING)
                & (outstanding != 2'd3)
                & fifo_room
                & (in_pass | (read_bank_full & read_bank_settled));

  assign init_done = (state == ST_DRAIN)
                   & run
                   & (outstanding == 2'd0)
                   & ~seed_busy
                   & (gap >= SEED_QUIET);

  // ==========================================================================
  // Control state
  // ==========================================================================

  reg drain_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= ST_IDLE;
      frontend_run   <= 1'b0;
      frontend_start <= 1'b0;
      drain_done     <= 1'b0;
      seed_start     <= 1'b0;
      seed_steps     <= 1'b0;
      seed_row       <= 5'd0;
    end else begin
      // The front end takes its start with run already high
      frontend_start <= drain_done & run & ~start;
      drain_done     <= 1'b0;
      seed_start     <= 1'b0;

      if (start) begin
        state <= ST_DRAIN;
      end else if (!run) begin
        state <= ST_IDLE;
      end else begin
        case (state)
          ST_DRAIN: begin
            if (init_done) begin
              drain_done     <= 1'b1;
              seed_start     <= 1'b1;
              seed_steps     <= 1'b0;
              seed_row       <= 5'd0;
              state          <= ST_INIT_ROWS;
            end
          end

          ST_INIT_ROWS: begin
            if (seed_done) begin
              state <= ST_INIT_WAIT;
            end
          end

          ST_INIT_WAIT: begin
            if (!seed_busy && !seed_start) begin
              seed_start <= 1'b1;
              seed_steps <= 1'b1;
              state      <= ST_INIT_STEPS;
            end
          end

          ST_INIT_STEPS: begin
            if (seed_done) begin
              state <= ST_ACTIVE;
            end
          end

          ST_ACTIVE: begin
            if (launch && last_column) begin
              seed_start <= 1'b1;
              seed_steps <= 1'b0;
              seed_row   <= row + 5'd1;
            end
          end

          default: begin
            state <= ST_IDLE;
          end
        endcase
      end

      frontend_run <= run & ~start & (state != ST_IDLE) & (state != ST_DRAIN);
    end
  end

  // ==========================================================================
  // Pair spacing and pairs in flight
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap         <= SEED_QUIET;
      outstanding <= 2'd0;
      reserved    <= 4'd0;
    end else begin
      // gap counts cycles since the last start, so pairs go every 256
      if (launch) begin
        gap <= 9'd1;
      end else if ((state == ST_INIT_STEPS) && seed_done) begin
        // first pair waits for the last step words to settle in the store
        gap <= INIT_GUARD;
      end else if (gap != SEED_QUIET) begin
        gap <= gap + 9'd1;
      end

      if (launch && !pair_done) begin
        outstanding <= outstanding + 2'd1;
      end else if (pair_done && !launch) begin
        outstanding <= outstanding - 2'd1;
      end

      if (launch && stream_now) begin
        reserved <= reserved + PAIR_PIXELS - {3'd0, fifo_pop};
      end else if (fifo_pop) begin
        reserved <= reserved - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Passes and integrations
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass          <= 4'd0;
      row           <= 5'd0;
      column        <= 5'd0;
      in_pass       <= 1'b0;
      pass_bank     <= 1'b0;
      stream_enable <= 1'b0;
      map_valid     <= 1'b0;
      pair_start    <= 1'b0;
      pair_bank     <= 1'b0;
      pair_reseed   <= 1'b0;
      pair_row      <= 5'd0;
      pair_column   <= 5'd0;
      pair_load     <= 1'b0;
      pair_stream   <= 1'b0;
      pair_last     <= 1'b0;
    end else begin
      pair_start <= launch;

      if (init_done) begin
        pass          <= 4'd0;
        row           <= 5'd0;
        column        <= 5'd0;
        in_pass       <= 1'b0;
        stream_enable <= 1'b0;
        map_valid     <= 1'b0;
      end else if (launch) begin
        pair_bank   <= in_pass ? pass_bank : read_pointer;
        pair_reseed <= last_column;
        pair_row    <= row;
        pair_column <= column;
        pair_load   <= (pass == 4'd0);
        pair_stream <= stream_now;
        pair_last   <= last_pair;

        // first pair of a pass
        if (!in_pass) begin
          in_pass   <= 1'b1;
          pass_bank <= read_pointer;
          if (pass == 4'd0) begin
            stream_enable <= map_valid;
            map_valid     <= 1'b0;
          end
        end

        // raster order
        if (last_column) begin
          column <= 5'd0;
          row    <= row + 5'd1;
        end else begin
          column <= column + 5'd1;
        end

        // last pair of a pass
        if (last_pair) begin
          in_pass <= 1'b0;
          if (pass == snapshots) begin
            pass      <= 4'd0;
            map_valid <= 1'b1;
          end else begin
            pass <= pass + 4'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Spectrum banks
  // ==========================================================================

  wire claim_event;
  wire done_event;
  wire discard_event;
  wire pass_event;
  wire release_event;

  assign claim_event   = frontend_run & snap_claim;
  assign done_event    = frontend_run & snap_done & (write_pointer ? (bank_state1 == BANK_FILLING) : (bank_state0 == BANK_FILLING));
  assign discard_event = frontend_run & snap_discard;
  assign pass_event    = launch & ~in_pass;
  assign release_event = pair_done & done_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state0   <= BANK_EMPTY;
      bank_state1   <= BANK_EMPTY;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (init_done) begin
      bank_state0   <= BANK_EMPTY;
      bank_state1   <= BANK_EMPTY;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      // bank 0
      if (claim_event && !write_pointer && (bank_state0 == BANK_EMPTY)) begin
        bank_state0 <= BANK_FILLING;
      end else if (done_event && !write_pointer) begin
        bank_state0 <= BANK_FULL;
      end else if (discard_event && !write_pointer && (bank_state0 == BANK_FILLING)) begin
        bank_state0 <= BANK_EMPTY;
      end else if (!frontend_run && (bank_state0 == BANK_FILLING)) begin
        bank_state0 <= BANK_EMPTY;
      end else if (pass_event && !read_pointer) begin
        bank_state0 <= BANK_READING;
      end else if (release_event && !done_bank) begin
        bank_state0 <= BANK_EMPTY;
      end

      // bank 1
      if (claim_event && write_pointer && (bank_state1 == BANK_EMPTY)) begin
        bank_state1 <= BANK_FILLING;
      end else if (done_event && write_pointer) begin
        bank_state1 <= BANK_FULL;
      end else if (discard_event && write_pointer && (bank_state1 == BANK_FILLING)) begin
        bank_state1 <= BANK_EMPTY;
      end else if (!frontend_run && (bank_state1 == BANK_FILLING)) begin
        bank_state1 <= BANK_EMPTY;
      end else if (pass_event && read_pointer) begin
        bank_state1 <= BANK_READING;
      end else if (release_event && done_bank) begin
        bank_state1 <= BANK_EMPTY;
      end

      if (done_event) begin
        write_pointer <= ~write_pointer;
      end
      if (pass_event) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Cycles since the last spectrum write to each bank
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet0 <= 4'd0;
      quiet1 <= 4'd0;
    end else begin
      if (spec_write && !spec_write_bank) begin
        quiet0 <= 4'd0;
      end else if (quiet0 != 4'd15) begin
        quiet0 <= quiet0 + 4'd1;
      end
      if (spec_write && spec_write_bank) begin
        quiet1 <= 4'd0;
      end else if (quiet1 != 4'd15) begin
        quiet1 <= quiet1 + 4'd1;
      end
    end
  end

  assign write_bank       = write_pointer;
  assign write_bank_empty = frontend_run & (write_pointer ? (bank_state1 == BANK_EMPTY) : (bank_state0 == BANK_EMPTY));
  assign bank0_full       = (bank_state0 == BANK_FULL);
  assign bank1_full       = (bank_state1 == BANK_FULL);

  // ==========================================================================
  // Lane power shift
  // ==========================================================================

  // Follows SHIFT only while no pair is in flight or starting
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_shift <= 6'd0;
    end else if ((outstanding == 2'd0) && !launch && !pair_start) begin
      pair_shift <= shift;
    end
  end

endmodule
