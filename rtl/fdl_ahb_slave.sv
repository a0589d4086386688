// AHB-Lite register slave and the fabric half of the command crossing.
module fdl_ahb_slave #(
  parameter int GROUPS = 2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        test_mode,
  output logic        cmd_toggle,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready,
  input  logic        status_running,
  input  logic        status_acc_ovf,
  input  logic        status_sat,
  input  logic        status_frame_err
);

  // REGISTER MAP
  localparam logic [15:0] ID_OFFSET = 16'h0000;
  localparam logic [15:0] STATUS_OFFSET = 16'h0008;
  localparam logic [31:0] ID_VALUE = {16'h4644, 8'h01, 8'(GROUPS)};

  typedef enum logic [2:0] {
    IDLE,          // zero-wait OKAY
    START,         // waits for the core half, then sends the command
    WAIT,          // command outstanding
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_ready_sync;
  logic [3:0]  status_sync;
  logic        crossing_rst_n;
  logic        ack_seen;
  logic [3:0]  settle_count;
  logic        core_known;
  logic        transfer;
  logic        aligned;
  logic        id_hit;
  logic        status_hit;
  logic        local_read;
  logic        local_error;
  logic        take;
  logic        send;
  logic        complete;
  logic [31:0] status_word;
  logic [31:0] rdata_next;

  // STATUS SYNCHRONIZERS
  fdl_sync #(.STAGES(2)) u_ready_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_ready),
    .q(core_ready_sync)
  );

  fdl_sync #(.STAGES(2), .WIDTH(4)) u_status_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d({status_frame_err, status_sat, status_acc_ovf, status_running}),
    .q(status_sync)
  );

  // CROSSING RESET
  // The toggles are held clear while the core half is not seen. The
  // acknowledge passes through two more stages than CORE_READY, so a toggle
  // cleared by a core reset arrives after this reset is already active.
  assign crossing_rst_n = hresetn && (core_ready_sync || test_mode);

  fdl_sync #(.STAGES(4)) u_ack_sync (
    .clk(hclk),
    .rst_n(crossing_rst_n),
    .d(ack_toggle),
    .q(ack_seen)
  );

  // SETTLE AFTER RESET
  // CORE_READY reaches this side within 8 cycles of the AHB reset release
  // when the core is up, so an access that needs the core waits that long.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= '0;
    end else if (!settle_count[3]) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign core_known = core_ready_sync || settle_count[3];

  // ADDRESS PHASE
  assign transfer = hsel && hready && htrans[1];
  assign aligned = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign id_hit = haddr == ID_OFFSET;
  assign status_hit = haddr == STATUS_OFFSET;
  assign local_read = !hwrite && (id_hit || status_hit);
  assign local_error = !aligned || (hwrite && id_hit);
  assign take = transfer && ((state == IDLE) || (state == ERROR_SECOND));

  assign status_word = {21'd0, status_sync[3:1], 6'd0, status_sync[0], core_ready_sync};

  // HANDSHAKE
  assign send = (state == START) && core_ready_sync;
  assign complete = ack_seen == cmd_toggle;

  always_ff @(posedge hclk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      cmd_toggle <= 1'b0;
    end else if (send) begin
      cmd_toggle <= !cmd_toggle;
    end
  end

  // The held command has no reset, so a command that the core has already
  // taken is never replaced by cleared values.
  always_ff @(posedge hclk) begin
    if (take && !local_error && !local_read) begin
      cmd_write <= hwrite;
      cmd_addr <= haddr;
    end
    if (send) begin
      cmd_wdata <= hwdata;
    end
  end

  // TRANSFER STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!take) begin
          state_next = IDLE;
        end else if (local_error) begin
          state_next = ERROR_FIRST;
        end else if (local_read) begin
          state_next = IDLE;
        end else begin
          state_next = START;
        end
      end
      START: begin
        if (send) begin
          state_next = WAIT;
        end else if (core_known) begin
          state_next = ERROR_FIRST;
        end
      end
      WAIT: begin
        if (!core_ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (complete && ack_error) begin
          state_next = ERROR_FIRST;
        end else if (complete) begin
          state_next = IDLE;
        end
      end
      default: begin  // ERROR_FIRST
        state_next = ERROR_SECOND;
      end
    endcase
  end

  // READ DATA
  always_comb begin
    rdata_next = '0;
    if (take && local_read && aligned) begin
      rdata_next = id_hit ? ID_VALUE : status_word;
    end else if ((state == WAIT) && (state_next == IDLE) && !cmd_write) begin
      rdata_next = ack_rdata;
    end
  end

  // RESPONSE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
      hrdata <= rdata_next;
    end
  end

  // ASSERTIONS
  // IDLE and BUSY get a zero-wait OKAY
  idle_okay: assert property (
    @(posedge hclk)
    (hsel && hready && ((htrans == 2'b00) || (htrans == 2'b01))) |=> (hreadyout && !hresp)
  );

  // no command while another is outstanding
  single_command: assert property (
    @(posedge hclk)
    send |-> complete
  );

endmodule
