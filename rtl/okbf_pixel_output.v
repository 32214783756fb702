// ============================================================================
// okbf_pixel_output.v  Pixel FIFO and pixel stream port
// ============================================================================

module okbf_pixel_output (
  input  wire        clk,
  input  wire        rst_n,

  // Map values
  input  wire        push_valid,
  input  wire        push_first,
  input  wire [31:0] push_data,

  // One pulse per word leaving the FIFO
  output wire        pop,

  // Pixel stream pins
  output reg         pix_valid,
  output reg  [31:0] pix_data,
  input  wire        pix_ready
);

  // ==========================================================================
  // Word format
  // ==========================================================================

  wire [31:0] push_word;

  assign push_word[31]   = push_first;
  assign push_word[30:0] = push_data[31] ? 31'h7FFF_FFFF : push_data[30:0];

  // ==========================================================================
  // FIFO, eight words
  // ==========================================================================

  reg [31:0] fifo_word [0:7];
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [3:0]  count;

  wire fifo_empty;

  assign fifo_empty = (count == 4'd0);

  always @(posedge clk) begin
    if (push_valid) begin
      fifo_word[write_pointer] <= push_word;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push_valid && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push_valid) begin
        count <= count - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // pix_ready enables the output register directly, so a word stays offered
  // until it is taken and back-to-back transfers run at one word per cycle.
  wire advance;
  wire load;

  assign advance = ~pix_valid | pix_ready;
  assign load    = advance & ~fifo_empty;

  assign pop = load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (advance) begin
      pix_valid <= ~fifo_empty;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      pix_data <= fifo_word[read_pointer];
    end
  end

endmodule
