// One MAC group: twelve lanes behind their own clock gate and the partial transfer register.
module fdl_mac_group
  import fdl_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      activity,
  input  logic [ENDS-1:0][SAMPLE_WIDTH-1:0]         samples,
  input  logic [CONDUCTORS-1:0][TAP_WIDTH-1:0]      taps,
  input  logic                                      accumulate_valid,
  input  logic                                      accumulate_first,
  input  logic [PARTIAL_BEATS-1:0]                  beat_select,
  output logic [BEAT_LANES-1:0][ACC_WIDTH-1:0]      partial,
  output logic                                      overflow
);

  logic                            clock_enable;
  logic                            group_clk;
  logic [LANES-1:0][ACC_WIDTH-1:0] accumulators;
  logic [LANES-1:0]                lane_overflow;
  logic [BEAT_LANES-1:0][ACC_WIDTH-1:0] beat_data;

  // CLOCK GATE
  // The enable register feeds a gate, so its reset is synchronous.
  always_ff @(posedge clk) begin
    if (!rst_n) clock_enable <= 1'b0;
    else clock_enable <= activity;
  end

  fdl_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  // LANES
  // Lane 2d+e takes tap d and the sample for end e.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    fdl_lane u_lane (
      .clk              (group_clk),
      .rst_n            (rst_n),
      .sample           (samples[l % ENDS]),
      .tap              (taps[l / ENDS]),
      .accumulate_valid (accumulate_valid),
      .accumulate_first (accumulate_first),
      .accumulator      (accumulators[l]),
      .overflow         (lane_overflow[l])
    );
  end

  // PARTIAL TRANSFER
  always_comb begin
    beat_data = accumulators[BEAT_LANES-1:0];
    for (int b = 1; b < PARTIAL_BEATS; b++) begin
      if (beat_select[b]) beat_data = accumulators[b*BEAT_LANES +: BEAT_LANES];
    end
  end

  always_ff @(posedge group_clk) begin
    if (|beat_select) partial <= beat_data;
  end

  // OVERFLOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) overflow <= 1'b0;
    else overflow <= |lane_overflow;
  end

endmodule
