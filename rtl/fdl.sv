// Frequency-dependent line unit of the real-time grid simulator.
module fdl
  import fdl_pkg::*;
#(
  parameter int GROUPS = GROUPS_DEFAULT
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // SOLVER INGRESS
  input  logic         sol_in_valid,
  output logic         sol_in_ready,
  input  logic [143:0] sol_in_data,
  input  logic         sol_in_last,

  // SOLVER EGRESS
  output logic         sol_out_valid,
  input  logic         sol_out_ready,
  output logic [143:0] sol_out_data,
  output logic         sol_out_last,

  // AHB-LITE SLAVE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SOURCES = sources(GROUPS);
  localparam int BANKS = banks(GROUPS);
  localparam int SOURCE_INDEX = index_width(SOURCES);
  localparam int BANK_INDEX = index_width(BANKS);

  // chains are stitched to these ports after placement
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  fdl_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // CROSSINGS
  logic        cmd_toggle;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        ack_toggle;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        core_ready;
  logic        host_valid;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_rdata;
  logic        running;
  logic        status_acc_ovf;
  logic        status_sat;
  logic        status_frame_err;

  fdl_ahb_slave #(
    .GROUPS (GROUPS)
  ) u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .test_mode        (test_mode),
    .cmd_toggle       (cmd_toggle),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_wdata        (cmd_wdata),
    .ack_toggle       (ack_toggle),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata),
    .core_ready       (core_ready),
    .status_running   (running),
    .status_acc_ovf   (status_acc_ovf),
    .status_sat       (status_sat),
    .status_frame_err (status_frame_err)
  );

  fdl_bridge u_bridge (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn),
    .test_mode  (test_mode),
    .cmd_toggle (cmd_toggle),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .ack_toggle (ack_toggle),
    .ack_error  (ack_error),
    .ack_rdata  (ack_rdata),
    .core_ready (core_ready),
    .host_valid (host_valid),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_error (host_error),
    .host_rdata (host_rdata)
  );

  // HOST REGISTERS
  logic                                 start;
  logic                                 stop;
  logic                                 stop_completing;
  logic [CONDUCTORS-1:0][TAU_WIDTH-1:0] tau;
  logic                                 acc_overflow;
  logic                                 saturated;
  logic                                 wave_saturated;
  logic                                 current_saturated;
  logic                                 frame_error;
  logic                                 delivered;
  logic                                 coef_request;
  logic                                 coef_request_write;
  logic [BANK_INDEX-1:0]                coef_request_bank;
  logic [ADDRESS_WIDTH-1:0]             coef_request_address;
  logic [FIELD_WIDTH-1:0]               coef_request_field;
  logic [TAP_WIDTH-1:0]                 coef_request_data;
  logic [TAP_WIDTH-1:0]                 coef_read_tap;

  assign saturated = wave_saturated | current_saturated;

  fdl_core_regs #(
    .GROUPS (GROUPS)
  ) u_core_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .host_valid           (host_valid),
    .host_write           (host_write),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .host_done            (host_done),
    .host_error           (host_error),
    .host_rdata           (host_rdata),
    .running              (running),
    .stop_completing      (stop_completing),
    .start                (start),
    .stop                 (stop),
    .tau                  (tau),
    .acc_overflow         (acc_overflow),
    .saturated            (saturated),
    .frame_error          (frame_error),
    .delivered            (delivered),
    .status_acc_ovf       (status_acc_ovf),
    .status_sat           (status_sat),
    .status_frame_err     (status_frame_err),
    .coef_request         (coef_request),
    .coef_request_write   (coef_request_write),
    .coef_request_bank    (coef_request_bank),
    .coef_request_address (coef_request_address),
    .coef_request_field   (coef_request_field),
    .coef_request_data    (coef_request_data),
    .coef_read_tap        (coef_read_tap)
  );

  // INGRESS
  logic                                    ingress_enable;
  logic                                    bulk_done;
  logic                                    egress_empty;
  logic                                    tail_go;
  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] voltage_a;
  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] current_a;
  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] voltage_b;
  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] current_b;

  fdl_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sol_in_valid (sol_in_valid),
    .sol_in_ready (sol_in_ready),
    .sol_in_data  (sol_in_data),
    .sol_in_last  (sol_in_last),
    .enable       (ingress_enable),
    .bulk_done    (bulk_done),
    .egress_empty (egress_empty),
    .tail_go      (tail_go),
    .frame_error  (frame_error),
    .voltage_a    (voltage_a),
    .current_a    (current_a),
    .voltage_b    (voltage_b),
    .current_b    (current_b)
  );

  // SEQUENCER
  logic [CONDUCTORS-1:0][ADDRESS_WIDTH-1:0] history_address;
  logic [CONDUCTORS-1:0]                    history_men;
  logic [CONDUCTORS-1:0]                    history_wen;
  logic [CONDUCTORS-1:0]                    history_ren;
  logic                                     clear_history;
  logic                                     load_wave;
  logic                                     load_voltage;
  logic                                     parity;
  logic [BANKS-1:0][ADDRESS_WIDTH-1:0]      coef_address;
  logic [BANKS-1:0]                         coef_men_low;
  logic [BANKS-1:0]                         coef_men_high;
  logic [BANKS-1:0]                         coef_wen;
  logic [BANKS-1:0]                         coef_ren;
  logic [SOURCE_INDEX-1:0]                  select_source;
  logic                                     select_tail;
  logic                                     select_swap;
  logic                                     select_bank;
  logic                                     accumulate_valid;
  logic                                     accumulate_first;
  logic [PARTIAL_BEATS-1:0]                 beat_select;
  logic                                     beat_tail;
  logic                                     activity;

  fdl_sequencer #(
    .GROUPS (GROUPS)
  ) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .start                (start),
    .stop                 (stop),
    .tau                  (tau),
    .tail_go              (tail_go),
    .delivered            (delivered),
    .running              (running),
    .stop_completing      (stop_completing),
    .ingress_enable       (ingress_enable),
    .bulk_done            (bulk_done),
    .history_address      (history_address),
    .history_men          (history_men),
    .history_wen          (history_wen),
    .history_ren          (history_ren),
    .clear_history        (clear_history),
    .load_wave            (load_wave),
    .load_voltage         (load_voltage),
    .parity               (parity),
    .coef_request         (coef_request),
    .coef_request_write   (coef_request_write),
    .coef_request_bank    (coef_request_bank),
    .coef_request_address (coef_request_address),
    .coef_request_high    (coef_request_field >= FIELD_WIDTH'(COEF_FIELDS)),
    .coef_address         (coef_address),
    .coef_men_low         (coef_men_low),
    .coef_men_high        (coef_men_high),
    .coef_wen             (coef_wen),
    .coef_ren             (coef_ren),
    .select_source        (select_source),
    .select_tail          (select_tail),
    .select_swap          (select_swap),
    .select_bank          (select_bank),
    .accumulate_valid     (accumulate_valid),
    .accumulate_first     (accumulate_first),
    .beat_select          (beat_select),
    .beat_tail            (beat_tail),
    .activity             (activity)
  );

  // WAVE FORMER
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]       incident;
  logic [CONDUCTORS-1:0][HISTORY_WIDTH-1:0] history_write_data;

  fdl_wave_former u_wave_former (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear_history (clear_history),
    .load_wave     (load_wave),
    .load_voltage  (load_voltage),
    .voltage_a     (voltage_a),
    .current_a     (current_a),
    .voltage_b     (voltage_b),
    .current_b     (current_b),
    .incident      (incident),
    .write_data    (history_write_data),
    .saturated     (wave_saturated)
  );

  // HISTORY
  logic [GROUPS-1:0][ENDS-1:0][SAMPLE_WIDTH-1:0] samples;

  fdl_history #(
    .GROUPS (GROUPS)
  ) u_history (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .address       (history_address),
    .men           (history_men),
    .wen           (history_wen),
    .ren           (history_ren),
    .write_data    (history_write_data),
    .select_source (select_source),
    .select_tail   (select_tail),
    .select_swap   (select_swap),
    .samples       (samples)
  );

  // COEFFICIENTS
  logic [GROUPS-1:0][CONDUCTORS-1:0][TAP_WIDTH-1:0] taps;

  fdl_coef_mem #(
    .GROUPS (GROUPS)
  ) u_coef (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .address       (coef_address),
    .men_low       (coef_men_low),
    .men_high      (coef_men_high),
    .wen           (coef_wen),
    .ren           (coef_ren),
    .request       (coef_request),
    .request_write (coef_request_write),
    .request_bank  (coef_request_bank),
    .request_field (coef_request_field),
    .request_data  (coef_request_data),
    .read_tap      (coef_read_tap),
    .select_bank   (select_bank),
    .taps          (taps)
  );

  // MAC GROUPS
  logic [GROUPS-1:0][BEAT_LANES-1:0][ACC_WIDTH-1:0] partials;
  logic [GROUPS-1:0]                                group_overflow;

  assign acc_overflow = |group_overflow;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    fdl_mac_group u_group (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .activity         (activity),
      .samples          (samples[g]),
      .taps             (taps[g]),
      .accumulate_valid (accumulate_valid),
      .accumulate_first (accumulate_first),
      .beat_select      (beat_select),
      .partial          (partials[g]),
      .overflow         (group_overflow[g])
    );
  end

  // COMBINER
  logic [BEAT_LANES-1:0][SAMPLE_WIDTH-1:0] result;
  logic [PARTIAL_BEATS-1:0]                result_load;

  fdl_combiner #(
    .GROUPS (GROUPS)
  ) u_combiner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .partials    (partials),
    .beat_select (beat_select),
    .beat_tail   (beat_tail),
    .clear_banks (clear_history),
    .parity      (parity),
    .incident    (incident),
    .result      (result),
    .result_load (result_load),
    .delivered   (delivered),
    .saturated   (current_saturated)
  );

  // EGRESS
  fdl_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .result        (result),
    .result_load   (result_load),
    .empty         (egress_empty),
    .sol_out_valid (sol_out_valid),
    .sol_out_ready (sol_out_ready),
    .sol_out_data  (sol_out_data),
    .sol_out_last  (sol_out_last)
  );

endmodule
