// ============================================================================
// okbf_part_seed_queue.v  Four-entry queue for phasor store seeds
// ============================================================================

module okbf_part_seed_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [39:0] push_word,
  input  wire        pop,
  output wire        ready,
  output wire [39:0] head_word
);

  reg  [39:0] entry0;
  reg  [39:0] entry1;
  reg  [39:0] entry2;
  reg  [39:0] entry3;
  reg  [1:0]  write_ptr;
  reg  [1:0]  read_ptr;
  reg  [2:0]  count;

  wire        taken = pop && (count != 3'd0);
  wire        added = push && (count != 3'd4);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (added && write_ptr == 2'd0) begin
      entry0 <= push_word;
    end
    if (added && write_ptr == 2'd1) begin
      entry1 <= push_word;
    end
    if (added && write_ptr == 2'd2) begin
      entry2 <= push_word;
    end
    if (added && write_ptr == 2'd3) begin
      entry3 <= push_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (added) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (taken) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, added} - {2'd0, taken};
    end
  end

  assign ready = (count != 3'd0);

  assign head_word = (read_ptr == 2'd0) ? entry0 :
                     (read_ptr == 2'd1) ? entry1 :
                     (read_ptr == 2'd2) ? entry2 : entry3;

endmodule
