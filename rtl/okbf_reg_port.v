// ============================================================================
// okbf_reg_port.v  Register port handshake, reg_clk side
// ============================================================================

module okbf_reg_port (
  input  wire        reg_clk,
  input  wire        reg_rst_n,

  // Register port pins
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  // Core reset as seen in the clk domain
  input  wire        core_rst_n,

  // Transfer to the clk side
  output reg         xfer_req,
  output reg         xfer_write,
  output reg  [13:0] xfer_addr,
  output reg  [31:0] xfer_wdata,
  input  wire        xfer_ack,
  input  wire [31:0] xfer_rdata
);

  // ==========================================================================
  // States
  // ==========================================================================

  localparam [1:0] ST_IDLE = 2'd0;
  localparam [1:0] ST_WAIT = 2'd1;
  localparam [1:0] ST_DONE = 2'd2;

  localparam [13:0] PORT_STATUS_WORD = 14'h3FFF;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  reg        req_pin;
  reg        write_pin;
  reg [15:0] addr_pin;
  reg [31:0] wdata_pin;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always @(posedge reg_clk) begin
    write_pin <= reg_write;
    addr_pin  <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  wire ack_sync;
  wire core_ready;
  wire core_seen;

  okbf_sync_bit u_sync_ack (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  okbf_sync_bit u_sync_core (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // u_sync_core holds 0 for two edges after a port reset, which is not the
  // core's state, so no request is served until this chain has filled too
  okbf_sync_bit u_sync_seen (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (1'b1),
    .q     (core_seen)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  reg [1:0] state;
  reg       aborted;

  wire local_access;
  wire clear_aborted;
  wire serve_local;
  wire forward;

  assign local_access  = (addr_pin[15:2] == PORT_STATUS_WORD);
  assign clear_aborted = local_access & write_pin & wdata_pin[0];
  assign serve_local   = (state == ST_IDLE) & core_seen & req_pin & local_access;
  assign forward       = (state == ST_IDLE) & core_seen & req_pin & ~local_access & core_ready & ~ack_sync;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state      <= ST_IDLE;
      reg_ack    <= 1'b0;
      reg_rdata  <= 32'd0;
      xfer_req   <= 1'b0;
      aborted    <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (serve_local) begin
            reg_rdata <= 32'd0;
            if (!write_pin) begin
              reg_rdata[0] <= aborted;
              reg_rdata[1] <= ~core_ready;
            end
            if (clear_aborted) begin
              aborted <= 1'b0;
            end
            reg_ack <= 1'b1;
            state   <= ST_DONE;
          end else if (forward) begin
            xfer_req <= 1'b1;
            state    <= ST_WAIT;
          end
        end

        ST_WAIT: begin
          if (ack_sync) begin
            reg_rdata <= xfer_write ? 32'd0 : xfer_rdata;
            reg_ack   <= 1'b1;
            xfer_req  <= 1'b0;
            state     <= ST_DONE;
          end else if (!core_ready) begin
            // Core reset cut the transfer: finish it here so it is never replayed
            reg_rdata <= 32'd0;
            reg_ack   <= 1'b1;
            xfer_req  <= 1'b0;
            aborted   <= 1'b1;
            state     <= ST_DONE;
          end
        end

        default: begin
          if (!req_pin) begin
            reg_ack <= 1'b0;
            state   <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Transfer words
  // ==========================================================================

  // No reset: the clk side may still take a request for two clk edges after
  // a port reset has withdrawn it, so the words stay whole until the next one
  always @(posedge reg_clk) begin
    if (forward) begin
      xfer_write <= write_pin;
      xfer_addr  <= addr_pin[15:2];
      xfer_wdata <= wdata_pin;
    end
  end

endmodule
