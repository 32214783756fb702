// ============================================================================
// okbf_reg_tb.sv  Register port reset across the clock crossing
// ============================================================================

`timescale 1ns/1ps

module okbf_reg_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD     = 7.398;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam real RESET_MINIMUM  = 100.0;
  localparam real RUN_LIMIT      = 1_000_000.0;

  // Reset points after a clk edge, both an even number of picoseconds. Every
  // clk rising edge falls on an odd picosecond and every reg_clk edge on an
  // even one, so a reset assertion never meets an edge of either clock.
  localparam real RESET_EARLY    = 1.850;
  localparam real RESET_LATE     = 5.548;

  localparam int  WINDOW_MARGIN  = 2;
  localparam int  IDLE_CYCLES    = 8;
  localparam int  ACK_LIMIT      = 200;
  localparam int  STORE_LATENCY  = 3;
  localparam int  TARGETS        = 4;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_SNAPSHOTS   = 16'h0010;
  localparam logic [15:0] ADDR_SHIFT       = 16'h0014;
  localparam logic [15:0] ADDR_GEOM_U      = 16'h0018;
  localparam logic [15:0] ADDR_GEOM_V      = 16'h001C;
  localparam logic [15:0] ADDR_COORD       = 16'h1000;
  localparam logic [15:0] ADDR_PORT_STATUS = 16'hFFFC;
  localparam logic [31:0] ID_VALUE         = 32'h4F4B4246;

  // Design state: the 128 coordinate halves, then the registers
  localparam int VIEW_RUN       = 128;
  localparam int VIEW_SNAPSHOTS = 129;
  localparam int VIEW_SHIFT     = 130;
  localparam int VIEW_GEOM_U    = 131;
  localparam int VIEW_GEOM_V    = 132;
  localparam int VIEW_WORDS     = 133;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk        = 1'b0;
  logic reg_clk    = 1'b0;
  logic rst_n      = 1'b1;
  logic port_rst_n = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  realtime last_clk_edge = 0.0;

  always @(posedge clk)
    last_clk_edge = $realtime;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire         xfer_req;
  wire         xfer_write;
  wire  [13:0] xfer_addr;
  wire  [31:0] xfer_wdata;
  wire         xfer_ack;
  wire  [31:0] xfer_rdata;

  wire         coord_req;
  wire         coord_write;
  wire  [5:0]  coord_addr;
  wire         coord_half;
  wire  [31:0] coord_wdata;
  logic        coord_ack   = 1'b0;
  logic [31:0] coord_rdata = 32'd0;

  wire         run;
  wire         start;
  wire  [3:0]  snapshots;
  wire  [5:0]  shift;
  wire  [31:0] geom_u;
  wire  [31:0] geom_v;

  // reg_rst_n is the port's synchronized reset in the top, and core_rst_n the
  // core's, so the bench releases each at an edge of its own clock.
  okbf_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (port_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_rst_n (rst_n),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  okbf_reg_core u_reg_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .coord_req         (coord_req),
    .coord_write       (coord_write),
    .coord_addr        (coord_addr),
    .coord_half        (coord_half),
    .coord_wdata       (coord_wdata),
    .coord_ack         (coord_ack),
    .coord_rdata       (coord_rdata),
    .run               (run),
    .start             (start),
    .snapshots         (snapshots),
    .shift             (shift),
    .geom_u            (geom_u),
    .geom_v            (geom_v),
    .map_valid         (1'b0),
    .bank0_full        (1'b0),
    .bank1_full        (1'b0),
    .overflow_event    (1'b0),
    .frame_error_event (1'b0)
  );

  // ==========================================================================
  // Coordinate store stub
  // ==========================================================================

  // Index {word, half}, the low seven bits of the register word address
  logic [31:0] store [0:127];
  int          store_wait   = 0;
  int          store_writes = 0;

  initial begin
    for (int i = 0; i < 128; i++)
      store[i] = 32'hC000_0000 | (i << 16) | (i * 3 + 1);
  end

  always @(posedge clk) begin
    coord_ack <= 1'b0;
    if (!rst_n) begin
      store_wait <= 0;
    end else if (coord_req === 1'b1 && !coord_ack) begin
      if (store_wait < STORE_LATENCY) begin
        store_wait <= store_wait + 1;
      end else begin
        store_wait  <= 0;
        coord_ack   <= 1'b1;
        coord_rdata <= store[{coord_addr, coord_half}];
        if (coord_write) begin
          store[{coord_addr, coord_half}] <= coord_wdata;
          store_writes <= store_writes + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Failure report
  // ==========================================================================

  int    case_count        = 0;
  int    failures          = 0;
  int    writes_performed  = 0;
  int    resets_at_request = 0;
  bit    case_failed       = 1'b0;
  string case_name         = "setup";

  // Only the first mismatch of each case is printed
  task automatic fail(input string message);
    if (!case_failed) begin
      $display("REG FAIL %s: %s (%0.3f ns)", case_name, message, $realtime);
      case_failed = 1'b1;
      failures++;
    end
  endtask

  initial begin
    #(RUN_LIMIT);
    $display("REG FAIL %s: run not finished by %0.3f ns", case_name, $realtime);
    $finish(0);
  end

  // ==========================================================================
  // Transfer word monitors
  // ==========================================================================

  wire  [46:0] words;
  logic [46:0] words_before    = {47{1'bx}};
  logic [46:0] words_requested = {47{1'bx}};
  bit          request_taken   = 1'b0;
  realtime     xfer_req_rise   = 0.0;

  assign words = {xfer_write, xfer_addr, xfer_wdata};

  function automatic string words_text(input logic [46:0] value);
    return $sformatf("write %b addr 0x%04h data 0x%08h", value[46], value[45:32], value[31:0]);
  endfunction

  // The clk side may copy the words at any edge while its synchronized
  // request is 1, so they must hold still and be known for that whole time.
  always @(words) begin
    assert (u_reg_core.req_sync !== 1'b1)
      else fail($sformatf("transfer words changed from %s to %s while req_sync is 1",
                          words_text(words_before), words_text(words)));
    words_before = words;
  end

  // The request that the clk side takes carries the words of the last one raised
  always @(posedge u_reg_core.req_sync) begin
    request_taken = 1'b1;
    assert (!$isunknown(words))
      else fail($sformatf("X on the transfer words (%s) while req_sync is 1", words_text(words)));
    assert (words === words_requested)
      else fail($sformatf("req_sync rose with %s, the request raised %s",
                          words_text(words), words_text(words_requested)));
  end

  always @(posedge xfer_req)
    xfer_req_rise = $realtime;

  always @(posedge clk) begin
    assert (start !== 1'b1)
      else fail("start pulse without a CONTROL write");
  end

  // ==========================================================================
  // Design state
  // ==========================================================================

  function automatic logic [31:0] view_word(input int index);
    case (index)
      VIEW_RUN:       return {31'd0, run};
      VIEW_SNAPSHOTS: return {28'd0, snapshots};
      VIEW_SHIFT:     return {26'd0, shift};
      VIEW_GEOM_U:    return geom_u;
      VIEW_GEOM_V:    return geom_v;
      default:        return store[index];
    endcase
  endfunction

  function automatic string view_name(input int index);
    case (index)
      VIEW_RUN:       return "CONTROL.RUN";
      VIEW_SNAPSHOTS: return "SNAPSHOTS";
      VIEW_SHIFT:     return "SHIFT";
      VIEW_GEOM_U:    return "GEOM_U";
      VIEW_GEOM_V:    return "GEOM_V";
      default:        return $sformatf("%s[%0d]", index[0] ? "COORD_WS" : "COORD_XY", index >> 1);
    endcase
  endfunction

  function automatic int view_index(input logic [15:0] addr);
    case (addr)
      ADDR_SNAPSHOTS: return VIEW_SNAPSHOTS;
      ADDR_SHIFT:     return VIEW_SHIFT;
      ADDR_GEOM_U:    return VIEW_GEOM_U;
      ADDR_GEOM_V:    return VIEW_GEOM_V;
      default:        return addr[8:2];
    endcase
  endfunction

  function automatic logic [31:0] view_mask(input int index);
    case (index)
      VIEW_RUN:       return 32'h0000_0001;
      VIEW_SNAPSHOTS: return 32'h0000_000F;
      VIEW_SHIFT:     return 32'h0000_003F;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  // COORD_WS[3] and COORD_XY[40] cover both store halves
  function automatic logic [15:0] target_addr(input int target);
    case (target)
      0:       return ADDR_COORD + 16'h001C;
      1:       return ADDR_COORD + 16'h0140;
      2:       return ADDR_GEOM_U;
      default: return ADDR_SNAPSHOTS;
    endcase
  endfunction

  logic [31:0] old_view [0:VIEW_WORDS-1];

  task automatic take_view();
    for (int i = 0; i < VIEW_WORDS; i++)
      old_view[i] = view_word(i);
  endtask

  // Nonzero and different from the value that the target holds
  logic [31:0] pattern_state = 32'h2545_F491;

  function automatic logic [31:0] next_pattern(input logic [31:0] old, input logic [31:0] mask);
    logic [31:0] value;
    value = 32'd0;
    while ((value & mask) == 32'd0 || (value & mask) == (old & mask)) begin
      pattern_state = pattern_state ^ (pattern_state << 13);
      pattern_state = pattern_state ^ (pattern_state >> 17);
      pattern_state = pattern_state ^ (pattern_state << 5);
      value = pattern_state;
    end
    return value & mask;
  endfunction

  // ==========================================================================
  // Register port requester (reg_clk)
  // ==========================================================================

  // Called at a reg_clk edge, which raises the request. A requester in the
  // port's reset domain gives the transfer up as the reset asserts.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acknowledged);
    int waited;
    rdata        = 32'd0;
    acknowledged = 1'b0;
    waited       = 0;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    words_requested = {write, addr[15:2], wdata};

    while (!acknowledged) begin
      @(posedge reg_clk or negedge port_rst_n);
      if (!port_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
      end else if (waited == ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", addr));
        reg_req <= 1'b0;
        return;
      end
      waited++;
    end
    rdata = reg_rdata;
    if (write && rdata !== 32'd0)
      fail($sformatf("write of 0x%04h acknowledged with reg_rdata 0x%08h", addr, rdata));

    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && port_rst_n) begin
      @(posedge reg_clk or negedge port_rst_n);
      if (waited == ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after the request of 0x%04h fell", addr));
        return;
      end
      waited++;
    end
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          acknowledged;
    @(posedge reg_clk);
    reg_access(1'b1, addr, data, unused, acknowledged);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit          acknowledged;
    reg_access(1'b0, addr, 32'd0, data, acknowledged);
    if (acknowledged && data !== expected)
      fail($sformatf("%s read 0x%08h at 0x%04h, expected 0x%08h", what, data, addr, expected));
  endtask

  // ==========================================================================
  // Crossing timing
  // ==========================================================================

  // The request is raised at reg_clk edge P0, sampled at the pin at P1, and
  // xfer_req rises at P2. Cycle 0 of the crossing starts at the last clk edge
  // before P2. Called at P0.
  realtime xfer_req_expected;

  task automatic wait_crossing_start();
    realtime clk_edge;
    @(posedge reg_clk);
    xfer_req_expected = $realtime + REG_CLK_PERIOD;
    clk_edge = last_clk_edge;
    while (clk_edge + CLK_PERIOD < xfer_req_expected) begin
      @(posedge clk);
      clk_edge = $realtime;
    end
    assert (clk_edge < xfer_req_expected && xfer_req === 1'b0)
      else fail($sformatf("crossing start at %0.3f ns is not before xfer_req", clk_edge));
  endtask

  task automatic check_xfer_req_time(input realtime case_start);
    if (xfer_req_rise > case_start && (xfer_req_rise - xfer_req_expected > 0.01 ||
                                       xfer_req_expected - xfer_req_rise > 0.01))
      fail($sformatf("xfer_req rose at %0.3f ns, expected at %0.3f ns", xfer_req_rise, xfer_req_expected));
  endtask

  // ==========================================================================
  // Judge
  // ==========================================================================

  // The target holds its old value or the whole new one, new exactly when
  // the clk side took the request. Every other word keeps its old value.
  task automatic judge(input int index, input logic [31:0] value, input int writes_before,
                       input bit coord_target);
    logic [31:0] now;
    for (int i = 0; i < VIEW_WORDS; i++) begin
      now = view_word(i);
      assert (i == index || now === old_view[i])
        else fail($sformatf("%s changed from 0x%08h to 0x%08h", view_name(i), old_view[i], now));
    end

    now = view_word(index);
    assert (now === old_view[index] || now === value)
      else fail($sformatf("%s is 0x%08h, neither the old 0x%08h nor the new 0x%08h",
                          view_name(index), now, old_view[index], value));
    assert (!request_taken || now === value)
      else fail($sformatf("%s kept 0x%08h although the clk side took the write of 0x%08h",
                          view_name(index), now, value));
    assert (request_taken || now === old_view[index])
      else fail($sformatf("%s took 0x%08h although the clk side never took the request",
                          view_name(index), now));
    assert (store_writes - writes_before <= (coord_target ? 1 : 0))
      else fail($sformatf("%0d coordinate store writes for one transfer", store_writes - writes_before));
  endtask

  // ==========================================================================
  // Reference transfer
  // ==========================================================================

  // One write without a reset gives the length of the crossing, up to the clk
  // edge that sees xfer_ack back at 0.
  task automatic reference(input int target, output int cycles);
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] unused;
    realtime     case_start;
    bit          acknowledged;
    bit          ack_seen;
    int          index;
    int          writes_before;

    addr  = target_addr(target);
    index = view_index(addr);
    take_view();
    value         = next_pattern(old_view[index], view_mask(index));
    writes_before = store_writes;
    case_failed   = 1'b0;
    case_name     = $sformatf("reference %s", view_name(index));

    repeat (IDLE_CYCLES) @(posedge reg_clk);
    case_start    = $realtime;
    request_taken = 1'b0;
    cycles        = 0;
    fork
      reg_access(1'b1, addr, value, unused, acknowledged);
      begin
        wait_crossing_start();
        ack_seen = 1'b0;
        while (!ack_seen || xfer_ack !== 1'b0) begin
          @(posedge clk);
          cycles++;
          if (xfer_ack === 1'b1)
            ack_seen = 1'b1;
        end
      end
    join

    check_xfer_req_time(case_start);
    if (!acknowledged)
      fail("write not acknowledged");
    repeat (IDLE_CYCLES) @(posedge reg_clk);
    judge(index, value, writes_before, addr >= ADDR_COORD);
    reg_expect(addr, view_word(index), "read back");
    $display("%s: xfer_ack back at 0 after %0d clk cycles of the crossing", case_name, cycles);
  endtask

  // ==========================================================================
  // Port reset case
  // ==========================================================================

  task automatic reset_case(input int target, input int offset, input realtime point);
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] unused;
    realtime     case_start;
    realtime     asserted;
    bit          acknowledged;
    int          index;
    int          writes_before;

    addr  = target_addr(target);
    index = view_index(addr);
    take_view();
    value         = next_pattern(old_view[index], view_mask(index));
    writes_before = store_writes;
    case_count++;
    case_failed   = 1'b0;
    case_name     = $sformatf("case %0d (%s, cycle %0d, %0.3f ns)", case_count, view_name(index),
                              offset, point);

    repeat (IDLE_CYCLES) @(posedge reg_clk);
    case_start    = $realtime;
    request_taken = 1'b0;
    fork
      reg_access(1'b1, addr, value, unused, acknowledged);
      begin
        wait_crossing_start();
        repeat (offset) @(posedge clk);
        #(point);
        port_rst_n = 1'b0;
        asserted   = $realtime;
        if (u_reg_core.req_sync === 1'b1)
          resets_at_request++;
      end
    join

    // Release at a reg_clk edge as the port's reset synchronizer does, and
    // raise the read back in the first cycle after it
    while ($realtime - asserted < RESET_MINIMUM)
      @(posedge reg_clk);
    port_rst_n <= 1'b1;
    check_xfer_req_time(case_start);
    judge(index, value, writes_before, addr >= ADDR_COORD);
    if (view_word(index) === value)
      writes_performed++;
    reg_expect(addr, view_word(index), "read back after the release");
    @(posedge reg_clk);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS");
    @(posedge reg_clk);
    reg_expect(ADDR_PORT_STATUS, 32'd0, "PORT_STATUS");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int cycles [0:TARGETS-1];

  initial begin
    // Power-up with both resets at their minimum length
    #0.5;
    rst_n      = 1'b0;
    port_rst_n = 1'b0;
    #(RESET_MINIMUM);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    port_rst_n <= 1'b1;

    // Block stopped, distinct configuration in every register
    @(posedge reg_clk);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write_word(ADDR_SNAPSHOTS, 32'h0000_0009);
    reg_write_word(ADDR_SHIFT,     32'h0000_0025);
    reg_write_word(ADDR_GEOM_U,    32'h0154_EB6A);
    reg_write_word(ADDR_GEOM_V,    32'h0154_ECC0);
    if (run !== 1'b0 || snapshots !== 4'h9 || shift !== 6'h25 || geom_u !== 32'h0154_EB6A ||
        geom_v !== 32'h0154_ECC0)
      fail("configuration writes not performed");

    for (int target = 0; target < TARGETS; target++)
      reference(target, cycles[target]);

    for (int target = 0; target < TARGETS; target++) begin
      for (int offset = 0; offset <= cycles[target] + WINDOW_MARGIN; offset++) begin
        reset_case(target, offset, RESET_EARLY);
        reset_case(target, offset, RESET_LATE);
      end
    end

    // Without a reset among the clk side's edges the word checks see nothing
    case_name   = "summary";
    case_failed = 1'b0;
    if (resets_at_request == 0)
      fail("no case asserted the port reset while req_sync was 1");

    if (failures == 0)
      $display("REG PASS %0d cases, %0d with the reset at req_sync 1, %0d writes performed",
               case_count, resets_at_request, writes_performed);
    else
      $display("REG FAIL %0d failures in %0d cases", failures, case_count);
    $finish(0);
  end

endmodule
