// Run control, history clear and the step schedule of all ten memories.
module fdl_sequencer
  import fdl_pkg::*;
#(
  parameter int GROUPS = GROUPS_DEFAULT,
  localparam int SOURCES = sources(GROUPS),
  localparam int BANKS = banks(GROUPS),
  localparam int SOURCE_INDEX = index_width(SOURCES),
  localparam int BANK_INDEX = index_width(BANKS)
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // RUN CONTROL
  input  logic                                        start,
  input  logic                                        stop,
  input  logic [CONDUCTORS-1:0][TAU_WIDTH-1:0]        tau,
  input  logic                                        tail_go,
  input  logic                                        delivered,
  output logic                                        running,
  output logic                                        stop_completing,
  output logic                                        ingress_enable,
  output logic                                        bulk_done,

  // HISTORY MEMORIES
  output logic [CONDUCTORS-1:0][ADDRESS_WIDTH-1:0]    history_address,
  output logic [CONDUCTORS-1:0]                       history_men,
  output logic [CONDUCTORS-1:0]                       history_wen,
  output logic [CONDUCTORS-1:0]                       history_ren,
  output logic                                        clear_history,
  output logic                                        load_wave,
  output logic                                        load_voltage,
  output logic                                        parity,

  // COEFFICIENT MEMORIES
  input  logic                                        coef_request,
  input  logic                                        coef_request_write,
  input  logic [BANK_INDEX-1:0]                       coef_request_bank,
  input  logic [ADDRESS_WIDTH-1:0]                    coef_request_address,
  input  logic                                        coef_request_high,
  output logic [BANKS-1:0][ADDRESS_WIDTH-1:0]         coef_address,
  output logic [BANKS-1:0]                            coef_men_low,
  output logic [BANKS-1:0]                            coef_men_high,
  output logic [BANKS-1:0]                            coef_wen,
  output logic [BANKS-1:0]                            coef_ren,

  // ARRAY PIPELINE
  output logic [SOURCE_INDEX-1:0]                     select_source,
  output logic                                        select_tail,
  output logic                                        select_swap,
  output logic                                        select_bank,
  output logic                                        accumulate_valid,
  output logic                                        accumulate_first,
  output logic [PARTIAL_BEATS-1:0]                    beat_select,
  output logic                                        beat_tail,
  output logic                                        activity
);

  localparam int PROPAGATION_WORDS = PROPAGATION_TAPS * SOURCES;
  localparam int BULK_WORDS = (WORDS_PER_SOURCE - 1) * SOURCES;
  localparam int TAP_INDEX = 8;
  localparam int COUNT_WIDTH = ADDRESS_WIDTH;
  localparam logic TAIL_BANK = (GROUPS == 1) && (BULK_WORDS >= MEMORY_DEPTH);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    PROPAGATION,
    SNAPSHOT,
    ADMITTANCE,
    PRELOAD,
    WAIT,
    TAIL,
    DRAIN,
    FINISH
  } state_t;

  // what a word needs down to the accumulator
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic tail;
  } word_t;

  // and what it needs until its source is selected
  typedef struct packed {
    word_t                   word;
    logic                    swap;
    logic                    bank;
    logic [SOURCE_INDEX-1:0] source;
  } control_t;

  state_t                   state;
  state_t                   state_next;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [WORD_WIDTH-1:0]    word;
  logic [WORD_WIDTH-1:0]    word_next;
  logic [SOURCE_INDEX-1:0]  source;
  logic [SOURCE_INDEX-1:0]  source_next;
  logic [TAP_INDEX-1:0]     tap;
  logic [TAP_INDEX-1:0]     tap_next;
  logic                     stop_pending;
  logic                     committed;
  logic                     tail_delayed;
  logic [ADDRESS_WIDTH-1:0] position;
  logic                     halt;

  logic                     issue_clear;
  logic                     issue_propagation;
  logic                     issue_admittance;
  logic                     issue_coef;
  control_t                 issue_control;
  control_t                 issued;
  control_t                 stage_zero;
  control_t                 read_stage [1:2];
  word_t                    array_stage [3:6];

  // RUN STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      word <= '0;
      source <= '0;
      tap <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
      word <= word_next;
      source <= source_next;
      tap <= tap_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stop_pending <= 1'b0;
      committed <= 1'b0;
    end else begin
      if (state == IDLE && start) running <= 1'b1;
      else if (state_next == IDLE) running <= 1'b0;

      if (state_next == IDLE) stop_pending <= 1'b0;
      else if (stop) stop_pending <= 1'b1;

      if (tail_go) committed <= 1'b1;
      else if (delivered) committed <= 1'b0;
    end
  end

  assign stop_completing = running && state_next == IDLE;
  assign ingress_enable = running && !stop && !stop_pending;
  assign bulk_done = state == WAIT;

  // SCHEDULE
  // A stop abandons every phase but the tail, which completes its step.
  assign halt = stop_pending && state != IDLE && state != TAIL && state != FINISH && !(state == WAIT && tail_go);

  always_comb begin
    state_next = state;
    count_next = count;
    word_next = word;
    source_next = source;
    tap_next = tap;
    issue_clear = 1'b0;
    issue_propagation = 1'b0;
    issue_admittance = 1'b0;
    issue_coef = 1'b0;
    issue_control = '0;
    issue_control.source = source;
    issue_control.bank = word >= WORD_WIDTH'(MEMORY_DEPTH);

    if (halt) begin
      state_next = committed && !delivered ? FINISH : IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = CLEAR;
            count_next = '0;
          end
        end

        CLEAR: begin
          issue_clear = 1'b1;
          count_next = count + 1'b1;
          if (count == COUNT_WIDTH'(MEMORY_DEPTH - 1)) begin
            state_next = PROPAGATION;
            word_next = '0;
            source_next = '0;
            tap_next = '0;
          end
        end

        PROPAGATION: begin
          issue_propagation = 1'b1;
          issue_coef = 1'b1;
          issue_control.word.valid = 1'b1;
          issue_control.swap = 1'b1;
          issue_control.word.first = word == '0;
          issue_control.word.last = word == WORD_WIDTH'(PROPAGATION_WORDS - 1);
          word_next = word + 1'b1;
          tap_next = tap + 1'b1;
          if (tap == TAP_INDEX'(PROPAGATION_TAPS - 1)) begin
            tap_next = '0;
            source_next = source + 1'b1;
          end
          if (issue_control.word.last) begin
            state_next = SNAPSHOT;
            count_next = '0;
            source_next = '0;
            tap_next = TAP_INDEX'(1);
          end
        end

        SNAPSHOT, DRAIN: begin
          count_next = count + 1'b1;
          if (count == COUNT_WIDTH'(PIPELINE_DRAIN - 1)) begin
            state_next = state == SNAPSHOT ? ADMITTANCE : PROPAGATION;
            source_next = '0;
            tap_next = state == SNAPSHOT ? TAP_INDEX'(1) : '0;
            if (state == DRAIN) word_next = '0;
          end
        end

        ADMITTANCE: begin
          issue_admittance = 1'b1;
          issue_coef = 1'b1;
          issue_control.word.valid = 1'b1;
          word_next = word + 1'b1;
          tap_next = tap + 1'b1;
          if (tap == TAP_INDEX'(ADMITTANCE_TAPS - 1)) begin
            tap_next = TAP_INDEX'(1);
            source_next = source + 1'b1;
          end
          if (word == WORD_WIDTH'(BULK_WORDS - 1)) begin
            state_next = PRELOAD;
          end
        end

        // The first tail word is read ahead, and the capture register holds it
        // until beat 3 arrives, because no other read of that memory follows.
        PRELOAD: begin
          issue_coef = 1'b1;
          word_next = word + 1'b1;
          state_next = WAIT;
        end

        WAIT, TAIL: begin
          if (state == TAIL || tail_go) begin
            issue_coef = 1'b1;
            issue_control.word.valid = 1'b1;
            issue_control.word.tail = 1'b1;
            issue_control.source = state == WAIT ? SOURCE_INDEX'(1) : source;
            issue_control.word.last = issue_control.source == SOURCE_INDEX'(SOURCES - 1);
            source_next = issue_control.source + 1'b1;
            word_next = word + 1'b1;
            state_next = TAIL;
            if (issue_control.word.last) begin
              state_next = stop_pending ? FINISH : DRAIN;
              count_next = '0;
            end
          end
        end

        FINISH: begin
          if (!committed || delivered) state_next = IDLE;
        end

        default: state_next = IDLE;
      endcase
    end
  end

  // STAGE ZERO
  // The first tail word is on its way from the capture register in the cycle
  // after beat 3, so it enters the control pipeline here without an issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) issued <= '0;
    else issued <= issue_control;
  end

  always_comb begin
    stage_zero = issued;
    if (tail_go) begin
      stage_zero = '0;
      stage_zero.word.valid = 1'b1;
      stage_zero.word.tail = 1'b1;
      stage_zero.bank = TAIL_BANK;
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage[1] <= '0;
      read_stage[2] <= '0;
      for (int k = 3; k <= 6; k++) array_stage[k] <= '0;
      beat_select <= '0;
      beat_tail <= 1'b0;
    end else begin
      read_stage[1] <= stage_zero;
      read_stage[2] <= read_stage[1];
      array_stage[3] <= read_stage[2].word;
      for (int k = 4; k <= 6; k++) array_stage[k] <= array_stage[k-1];
      beat_select <= {beat_select[PARTIAL_BEATS-2:0], array_stage[6].valid & array_stage[6].last};
      if (array_stage[6].valid && array_stage[6].last) beat_tail <= array_stage[6].tail;
    end
  end

  assign select_source = read_stage[2].source;
  assign select_tail = read_stage[2].word.tail;
  assign select_swap = read_stage[2].swap;
  assign select_bank = read_stage[2].bank;
  assign accumulate_valid = array_stage[6].valid;
  assign accumulate_first = array_stage[6].first;

  // The group clock runs from the edge that loads the lane operands to the
  // one after the last partial beat.
  assign activity = read_stage[2].word.valid | array_stage[3].valid | array_stage[4].valid | array_stage[5].valid
                  | array_stage[6].valid | beat_select[0] | beat_select[1];

  // STEP POSITION
  // The position is the step number modulo the wave ring, and its low five
  // bits are the step number modulo the voltage ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_delayed <= 1'b0;
      position <= '0;
      parity <= 1'b0;
    end else begin
      tail_delayed <= tail_go;
      if (state == IDLE && start) begin
        position <= '0;
        parity <= 1'b0;
      end else if (tail_delayed) begin
        position <= position == ADDRESS_WIDTH'(WAVE_RING - 1) ? '0 : position + 1'b1;
        parity <= ~parity;
      end
    end
  end

  assign clear_history = issue_clear;
  assign load_wave = tail_go;
  assign load_voltage = tail_delayed;

  // HISTORY ADDRESSES
  // Memory j belongs to group j / SOURCES and is its source j % SOURCES.
  for (genvar j = 0; j < CONDUCTORS; j++) begin : gen_history
    logic                     wave_wrap;
    logic [ADDRESS_WIDTH-1:0] wave_start;
    logic [ADDRESS_WIDTH-1:0] wave_next;
    logic [4:0]               voltage_next;
    logic                     selected;

    // w(m) is at 32 + (m mod 480), and a negative m wraps by 512 in nine bits.
    assign wave_wrap = position + 1'b1 < tau[j];
    assign wave_start = position + 1'b1 - tau[j] + (wave_wrap ? '0 : ADDRESS_WIDTH'(VOLTAGE_RING));
    assign wave_next = history_address[j] == ADDRESS_WIDTH'(VOLTAGE_RING)
                     ? ADDRESS_WIDTH'(MEMORY_DEPTH - 1)
                     : history_address[j] - 1'b1;
    assign voltage_next = (tap == TAP_INDEX'(1) ? position[4:0] : history_address[j][4:0]) - 1'b1;
    assign selected = source == SOURCE_INDEX'(j % SOURCES);

    // Memory inputs are reset through D, so a reset edge never cuts an access.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history_address[j] <= '0;
        history_men[j] <= 1'b0;
        history_wen[j] <= 1'b0;
        history_ren[j] <= 1'b0;
      end else begin
        history_men[j] <= 1'b0;
        history_wen[j] <= 1'b0;
        history_ren[j] <= 1'b0;
        if (issue_clear || load_wave || load_voltage) begin
          history_men[j] <= 1'b1;
          history_wen[j] <= 1'b1;
          if (issue_clear) history_address[j] <= count;
          else if (load_wave) history_address[j] <= ADDRESS_WIDTH'(VOLTAGE_RING) + position;
          else history_address[j] <= {{(ADDRESS_WIDTH - 5){1'b0}}, position[4:0]};
        end else if ((issue_propagation || issue_admittance) && selected) begin
          history_men[j] <= 1'b1;
          history_ren[j] <= 1'b1;
          if (issue_admittance) history_address[j] <= {{(ADDRESS_WIDTH - 5){1'b0}}, voltage_next};
          else if (tap == '0) history_address[j] <= wave_start;
          else history_address[j] <= wave_next;
        end
      end
    end
  end

  // COEFFICIENT ADDRESSES
  // The array and the host never meet, since the host is refused while running.
  for (genvar b = 0; b < BANKS; b++) begin : gen_coef
    logic array_hit;
    logic host_hit;

    assign array_hit = issue_coef && (GROUPS > 1 || word[ADDRESS_WIDTH] == 1'(b));
    assign host_hit = coef_request && coef_request_bank == BANK_INDEX'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coef_address[b] <= '0;
        coef_men_low[b] <= 1'b0;
        coef_men_high[b] <= 1'b0;
        coef_wen[b] <= 1'b0;
        coef_ren[b] <= 1'b0;
      end else begin
        coef_men_low[b] <= 1'b0;
        coef_men_high[b] <= 1'b0;
        coef_wen[b] <= 1'b0;
        coef_ren[b] <= 1'b0;
        if (array_hit) begin
          coef_address[b] <= word[ADDRESS_WIDTH-1:0];
          coef_men_low[b] <= 1'b1;
          coef_men_high[b] <= 1'b1;
          coef_ren[b] <= 1'b1;
        end else if (host_hit) begin
          coef_address[b] <= coef_request_address;
          coef_men_low[b] <= ~coef_request_high;
          coef_men_high[b] <= coef_request_high;
          coef_wen[b] <= coef_request_write;
          coef_ren[b] <= ~coef_request_write;
        end
      end
    end
  end

  // ASSERTIONS
  history_write_before_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(issue_propagation || issue_admittance) || !(tail_go || tail_delayed || issue_clear));
  host_coef_stopped : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !coef_request || !running);
  host_coef_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !coef_request || !issue_coef);
  drain_before_resume : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !((state == ADMITTANCE || state == PROPAGATION) && $past(state) != state) || !(issued.word.valid
      || read_stage[1].word.valid || read_stage[2].word.valid || array_stage[3].valid || array_stage[4].valid
      || array_stage[5].valid || array_stage[6].valid));
  transfer_before_accumulate : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(|beat_select) || !array_stage[6].valid);
  tail_after_bulk : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !tail_go || state == WAIT);

endmodule
