// ============================================================================
// okbf_lane.v  Pixel lane: bin rotation, multiply-accumulate, bin sums
// ============================================================================

module okbf_lane #(
  parameter [1:0] LOAD_PHASE = 2'd1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  phase,
  input  wire [3:0]  phase_hot,
  input  wire [48:0] seed_phasor,
  input  wire [49:0] step_phasor,
  input  wire [31:0] x_word,
  input  wire        first,
  input  wire        last,
  input  wire [1:0]  hold_bin,
  input  wire        hold_imag,
  output wire [49:0] step_current,
  output wire [38:0] hold_value,
  output wire        capture_first_bin
);

  // Seed and bin step load in phase LOAD_PHASE, the third rotation of a
  // channel uses the step kept from the channel before
  localparam [1:0] SWAP_FIRST = LOAD_PHASE + 2'd2;
  localparam [1:0] SWAP_LAST  = LOAD_PHASE + 2'd3;
  localparam [1:0] BIN_OFFSET = LOAD_PHASE + 2'd3;

  wire load = phase_hot[LOAD_PHASE];
  wire swap = phase_hot[SWAP_FIRST] || phase_hot[SWAP_LAST];

  // ---------------------------------------------------------------------------
  // Bin step, current and previous channel
  // ---------------------------------------------------------------------------
  // The rotation takes its step straight from rotate_step. The previous
  // channel's step waits in spare_step and the two swap for phase
  // LOAD_PHASE + 3 only.
  reg  [49:0] rotate_step;
  reg  [49:0] spare_step;

  always @(posedge clk) begin
    if (load) begin
      rotate_step <= step_phasor;
      spare_step  <= rotate_step;
    end else if (swap) begin
      rotate_step <= spare_step;
      spare_step  <= rotate_step;
    end
  end

  // Current channel's step, read in phase LOAD_PHASE + 3
  assign step_current = spare_step;

  // ---------------------------------------------------------------------------
  // Bin phasor register, seeded once per channel
  // ---------------------------------------------------------------------------
  reg  [48:0] phasor;
  wire [15:0] rotate_re;
  wire [15:0] rotate_im;
  wire [16:0] rotate_sum = {rotate_re[15], rotate_re} + {rotate_im[15], rotate_im};

  always @(posedge clk) begin
    if (load) begin
      phasor <= seed_phasor;
    end else begin
      phasor <= {rotate_re, rotate_im, rotate_sum};
    end
  end

  // ---------------------------------------------------------------------------
  // Recursive rotation
  // ---------------------------------------------------------------------------
  okbf_complex_mult #(
    .ROUND (1)
  ) u_rotate (
    .clk      (clk),
    .a_re     (phasor[48:33]),
    .a_im     (phasor[32:17]),
    .a_sum    (phasor[16:0]),
    .c_re     (rotate_step[49:34]),
    .c_diff   (rotate_step[33:17]),
    .c_sum    (rotate_step[16:0]),
    .p_re     (),
    .p_im     (),
    .p_re_sat (rotate_re),
    .p_im_sat (rotate_im)
  );

  // ---------------------------------------------------------------------------
  // Spectrum operand
  // ---------------------------------------------------------------------------
  reg  [49:0] x_operand;
  wire [16:0] x_re = {x_word[31], x_word[31:16]};
  wire [16:0] x_im = {x_word[15], x_word[15:0]};

  always @(posedge clk) begin
    x_operand <= {x_word[31:16], x_im - x_re, x_re + x_im};
  end

  // ---------------------------------------------------------------------------
  // Multiply
  // ---------------------------------------------------------------------------
  wire [33:0] term_re;
  wire [33:0] term_im;

  okbf_complex_mult #(
    .ROUND (0)
  ) u_mac (
    .clk      (clk),
    .a_re     (phasor[48:33]),
    .a_im     (phasor[32:17]),
    .a_sum    (phasor[16:0]),
    .c_re     (x_operand[49:34]),
    .c_diff   (x_operand[33:17]),
    .c_sum    (x_operand[16:0]),
    .p_re     (term_re),
    .p_im     (term_im),
    .p_re_sat (),
    .p_im_sat ()
  );

  // ---------------------------------------------------------------------------
  // Accumulator ring, one slot per bin
  // ---------------------------------------------------------------------------
  // A bin's sum passes the adder every fourth cycle, when its next term
  // arrives, so the ring itself closes the four-cycle accumulate loop.
  reg  [38:0] ring_re0;
  reg  [38:0] ring_re1;
  reg  [38:0] ring_re2;
  reg  [38:0] ring_re3;
  reg  [38:0] ring_im0;
  reg  [38:0] ring_im1;
  reg  [38:0] ring_im2;
  reg  [38:0] ring_im3;

  wire [38:0] carry_re = first ? 39'd0 : ring_re3;
  wire [38:0] carry_im = first ? 39'd0 : ring_im3;

  always @(posedge clk) begin
    ring_re0 <= carry_re + {{5{term_re[33]}}, term_re};
    ring_im0 <= carry_im + {{5{term_im[33]}}, term_im};
    ring_re1 <= ring_re0;
    ring_im1 <= ring_im0;
    ring_re2 <= ring_re1;
    ring_im2 <= ring_im1;
    ring_re3 <= ring_re2;
    ring_im3 <= ring_im2;
  end

  // ---------------------------------------------------------------------------
  // Bin sums held after the last channel
  // ---------------------------------------------------------------------------
  reg         capture;
  reg  [1:0]  capture_bin;
  reg  [38:0] hold_re0;
  reg  [38:0] hold_re1;
  reg  [38:0] hold_re2;
  reg  [38:0] hold_re3;
  reg  [38:0] hold_im0;
  reg  [38:0] hold_im1;
  reg  [38:0] hold_im2;
  reg  [38:0] hold_im3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= last;
    end
  end

  always @(posedge clk) begin
    capture_bin <= BIN_OFFSET - phase;
  end

  always @(posedge clk) begin
    if (capture && capture_bin == 2'd0) begin
      hold_re0 <= ring_re0;
      hold_im0 <= ring_im0;
    end
    if (capture && capture_bin == 2'd1) begin
      hold_re1 <= ring_re0;
      hold_im1 <= ring_im0;
    end
    if (capture && capture_bin == 2'd2) begin
      hold_re2 <= ring_re0;
      hold_im2 <= ring_im0;
    end
    if (capture && capture_bin == 2'd3) begin
      hold_re3 <= ring_re0;
      hold_im3 <= ring_im0;
    end
  end

  assign capture_first_bin = capture && (capture_bin == 2'd0);

  // ---------------------------------------------------------------------------
  // Hold read port
  // ---------------------------------------------------------------------------
  reg  [38:0] hold_pick;

  always @(*) begin
    case ({hold_bin, hold_imag})
      3'd0:    hold_pick = hold_re0;
      3'd1:    hold_pick = hold_im0;
      3'd2:    hold_pick = hold_re1;
      3'd3:    hold_pick = hold_im1;
      3'd4:    hold_pick = hold_re2;
      3'd5:    hold_pick = hold_im2;
      3'd6:    hold_pick = hold_re3;
      default: hold_pick = hold_im3;
    endcase
  end

  assign hold_value = hold_pick;

endmodule
