// Core half of the AHB command crossing and host port into the core registers.
module fdl_bridge (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        cmd_toggle,
  input  logic        cmd_write,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        core_ready,
  output logic        host_valid,
  output logic        host_write,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  logic        hresetn_sync;
  logic        hreset_seen;
  logic        crossing_rst_n;
  logic [3:0]  ready_count;
  logic        ready_done;
  logic        request_toggle;
  logic        command_pending;    // taken from the AHB side, not yet acknowledged
  logic        host_busy;          // issued to the core registers, not yet done
  logic        issue;
  logic        result;

  // AHB RESET SEEN
  fdl_sync #(.STAGES(2)) u_hreset_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(hresetn),
    .q(hresetn_sync)
  );

  assign hreset_seen = !hresetn_sync;

  // CROSSING RESET
  // The toggles pass through two more stages than the AHB reset indication,
  // so this reset is active before a toggle cleared by an AHB reset arrives.
  assign crossing_rst_n = core_rst_n && (hresetn_sync || test_mode);

  // READY HOLD-OFF
  // CORE_READY stays low for 16 cycles after the core reset is released. The
  // AHB side then surely sees the low level and clears its toggle before the
  // bridge takes a request, however short the core reset was.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_count <= '0;
    end else if (!ready_done) begin
      ready_count <= ready_count + 4'd1;
    end
  end

  assign ready_done = &ready_count;

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_done;
    end
  end

  // REQUEST
  fdl_sync #(.STAGES(4)) u_request_sync (
    .clk(clk),
    .rst_n(crossing_rst_n),
    .d(cmd_toggle),
    .q(request_toggle)
  );

  assign issue = core_ready && (request_toggle != ack_toggle) && !command_pending && !host_valid && !host_busy;
  assign result = host_done && command_pending;

  // HANDSHAKE
  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      host_valid <= 1'b0;
      command_pending <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      host_valid <= issue;
      if (issue) begin
        command_pending <= 1'b1;
      end else if (result) begin
        command_pending <= 1'b0;
      end
      if (result) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // A command cut off by an AHB reset still completes in the core, so the
  // busy flag follows the core reset alone.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_busy <= 1'b0;
    end else if (host_valid) begin
      host_busy <= 1'b1;
    end else if (host_done) begin
      host_busy <= 1'b0;
    end
  end

  // COMMAND CAPTURE
  always_ff @(posedge clk) begin
    if (issue) begin
      host_write <= cmd_write;
      host_addr <= cmd_addr;
      host_wdata <= cmd_wdata;
    end
  end

  // RESULT HOLD
  always_ff @(posedge clk) begin
    if (result) begin
      ack_error <= host_error;
      ack_rdata <= host_rdata;
    end
  end

  // ASSERTIONS
  // The core reset clears the AHB reset synchronizer, so hreset_seen covers
  // both resets.
  no_command_in_reset: assert property (
    @(posedge clk) disable iff (test_mode)
    hreset_seen |-> !host_valid
  );

  // at most one command outstanding
  single_command: assert property (
    @(posedge clk)
    host_valid |-> !host_busy
  );

endmodule
