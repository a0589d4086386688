// Host port of the core: control, status, step count, delays and the coefficient window.
module fdl_core_regs
  import fdl_pkg::*;
#(
  parameter int GROUPS = GROUPS_DEFAULT,
  localparam int BANKS = banks(GROUPS),
  localparam int BANK_INDEX = index_width(BANKS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // HOST PORT
  input  logic                                 host_valid,
  input  logic                                 host_write,
  input  logic [15:0]                          host_addr,
  input  logic [31:0]                          host_wdata,
  output logic                                 host_done,
  output logic                                 host_error,
  output logic [31:0]                          host_rdata,

  // RUN CONTROL
  input  logic                                 running,
  input  logic                                 stop_completing,
  output logic                                 start,
  output logic                                 stop,
  output logic [CONDUCTORS-1:0][TAU_WIDTH-1:0] tau,

  // STATUS
  input  logic                                 acc_overflow,
  input  logic                                 saturated,
  input  logic                                 frame_error,
  input  logic                                 delivered,
  output logic                                 status_acc_ovf,
  output logic                                 status_sat,
  output logic                                 status_frame_err,

  // COEFFICIENT WINDOW
  output logic                                 coef_request,
  output logic                                 coef_request_write,
  output logic [BANK_INDEX-1:0]                coef_request_bank,
  output logic [ADDRESS_WIDTH-1:0]             coef_request_address,
  output logic [FIELD_WIDTH-1:0]               coef_request_field,
  output logic [TAP_WIDTH-1:0]                 coef_request_data,
  input  logic [TAP_WIDTH-1:0]                 coef_read_tap
);

  localparam int BANK_WORDS = bank_words(GROUPS);

  // register offsets, in words
  localparam logic [13:0] OFFSET_CTRL = 14'h0001;
  localparam logic [13:0] OFFSET_STATUS = 14'h0002;
  localparam logic [13:0] OFFSET_STEPS = 14'h0003;
  localparam logic [13:0] OFFSET_TAU = 14'h0004;

  // completion delay of a coefficient read: request, memory inputs, memory, capture
  localparam int READ_DELAY = 4;

  logic                      stopped;
  logic [13:0]               offset;
  logic                      is_coef;
  logic [WORD_WIDTH-1:0]     coef_word;
  logic [FIELD_WIDTH-1:0]    coef_field;
  logic                      is_tau;
  logic [2:0]                tau_index;
  logic                      tau_legal;
  logic                      refused;
  logic                      coef_access;
  logic                      done_now;
  logic [31:0]               read_value;
  logic [BANK_INDEX-1:0]     word_bank;
  logic [ADDRESS_WIDTH-1:0]  word_address;
  logic [READ_DELAY-1:0]     read_pending;
  logic                      write_pending;
  logic                      ctrl_run;
  logic [STEP_WIDTH-1:0]     steps;

  // DECODE
  // RUNNING is judged as it will be after this edge, so a write that meets the
  // end of a stop is taken.
  assign stopped = !running || stop_completing;
  assign offset = host_addr[15:2];
  assign is_coef = host_addr[15];
  assign coef_word = host_addr[14:5];
  assign coef_field = host_addr[4:2];
  assign is_tau = !is_coef && offset >= OFFSET_TAU && offset < OFFSET_TAU + 14'(CONDUCTORS);
  assign tau_index = 3'(offset - OFFSET_TAU);
  assign tau_legal = host_wdata[TAU_WIDTH-1:0] >= TAU_WIDTH'(TAU_MIN) && host_wdata[TAU_WIDTH-1:0] <= TAU_WIDTH'(TAU_MAX);
  assign coef_access = is_coef && stopped && coef_field < FIELD_WIDTH'(CONDUCTORS) && coef_word < WORD_WIDTH'(COEF_WORDS);

  always_comb begin
    refused = 1'b1;
    read_value = '0;
    if (is_tau) begin
      refused = host_write && !(stopped && tau_legal);
      for (int j = 0; j < CONDUCTORS; j++) begin
        if (tau_index == 3'(j)) read_value = 32'(tau[j]);
      end
    end else if (!is_coef) begin
      case (offset)
        OFFSET_CTRL: begin
          refused = 1'b0;
          read_value = 32'(ctrl_run);
        end
        OFFSET_STATUS: refused = !host_write;
        OFFSET_STEPS: begin
          refused = host_write;
          read_value = steps;
        end
        default: refused = 1'b1;
      endcase
    end else begin
      refused = !coef_access;
    end
  end

  assign done_now = host_valid && (refused || !is_coef);

  // COEFFICIENT WORD
  // Word W of group g sits in bank g, or at GROUPS = 1 in bank W / 512.
  always_comb begin
    word_bank = '0;
    word_address = ADDRESS_WIDTH'(coef_word);
    for (int b = 1; b < BANKS; b++) begin
      if (coef_word >= WORD_WIDTH'(b * BANK_WORDS)) begin
        word_bank = BANK_INDEX'(b);
        word_address = ADDRESS_WIDTH'(coef_word - WORD_WIDTH'(b * BANK_WORDS));
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      start <= 1'b0;
      stop <= 1'b0;
      for (int j = 0; j < CONDUCTORS; j++) tau[j] <= TAU_WIDTH'(TAU_RESET);
    end else begin
      start <= 1'b0;
      stop <= 1'b0;
      if (host_valid && host_write && !refused) begin
        if (!is_coef && offset == OFFSET_CTRL) begin
          ctrl_run <= host_wdata[0];
          start <= host_wdata[0] && stopped;
          stop <= !host_wdata[0] && !stopped;
        end
        for (int j = 0; j < CONDUCTORS; j++) begin
          if (is_tau && tau_index == 3'(j)) tau[j] <= host_wdata[TAU_WIDTH-1:0];
        end
      end
    end
  end

  // STATUS FLAGS
  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acc_ovf <= 1'b0;
      status_sat <= 1'b0;
      status_frame_err <= 1'b0;
    end else begin
      if (host_valid && host_write && !is_coef && offset == OFFSET_STATUS) begin
        if (host_wdata[8]) status_acc_ovf <= 1'b0;
        if (host_wdata[9]) status_sat <= 1'b0;
        if (host_wdata[10]) status_frame_err <= 1'b0;
      end
      if (acc_overflow) status_acc_ovf <= 1'b1;
      if (saturated) status_sat <= 1'b1;
      if (frame_error) status_frame_err <= 1'b1;
    end
  end

  // STEP COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) steps <= '0;
    else if (start) steps <= '0;
    else if (delivered) steps <= steps + 1'b1;
  end

  // COEFFICIENT REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_request <= 1'b0;
      coef_request_write <= 1'b0;
      coef_request_bank <= '0;
      coef_request_address <= '0;
      coef_request_field <= '0;
      coef_request_data <= '0;
      read_pending <= '0;
      write_pending <= 1'b0;
    end else begin
      coef_request <= host_valid && coef_access;
      if (host_valid && coef_access) begin
        coef_request_write <= host_write;
        coef_request_bank <= word_bank;
        coef_request_address <= word_address;
        coef_request_field <= coef_field;
        coef_request_data <= host_wdata[TAP_WIDTH-1:0];
      end
      read_pending <= {read_pending[READ_DELAY-2:0], host_valid && coef_access && !host_write};
      write_pending <= host_valid && coef_access && host_write;
    end
  end

  // COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_done <= done_now || write_pending || read_pending[READ_DELAY-1];
      if (done_now) begin
        host_error <= refused;
        host_rdata <= refused || host_write ? '0 : read_value;
      end else if (write_pending) begin
        host_error <= 1'b0;
        host_rdata <= '0;
      end else if (read_pending[READ_DELAY-1]) begin
        host_error <= 1'b0;
        host_rdata <= 32'(signed'(coef_read_tap));
      end
    end
  end

endmodule
