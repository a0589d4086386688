// Combiner: sums the groups' partials, rounds and saturates, and keeps both incident-wave banks.
module fdl_combiner
  import fdl_pkg::*;
#(
  parameter int GROUPS = GROUPS_DEFAULT
) (
  input  logic                                             clk,
  input  logic                                             rst_n,

  // PARTIALS
  input  logic [GROUPS-1:0][BEAT_LANES-1:0][ACC_WIDTH-1:0] partials,
  input  logic [PARTIAL_BEATS-1:0]                         beat_select,
  input  logic                                             beat_tail,

  // INCIDENT WAVES
  input  logic                                             clear_banks,
  input  logic                                             parity,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0]               incident,

  // HISTORY CURRENTS
  output logic [BEAT_LANES-1:0][SAMPLE_WIDTH-1:0]          result,
  output logic [PARTIAL_BEATS-1:0]                         result_load,
  output logic                                             delivered,
  output logic                                             saturated
);

  localparam int ROUND_WIDTH = SUM_WIDTH - 16;

  logic [PARTIAL_BEATS-1:0]                         arriving;
  logic [PARTIAL_BEATS-1:0]                         summing;
  logic [PARTIAL_BEATS-1:0]                         rounding;
  logic [GROUPS-1:0][BEAT_LANES-1:0][ACC_WIDTH-1:0] inputs;
  logic [BEAT_LANES-1:0][SUM_WIDTH-1:0]             totals;
  logic [BEAT_LANES-1:0][SUM_WIDTH-1:0]             sums;
  logic [BEAT_LANES-1:0]                            clamped;
  logic [1:0][LANES-1:0][SAMPLE_WIDTH-1:0]          wave_banks;

  // BEAT CONTROL
  // Each flag follows its beat of data through the three registers below.
  // The tail flag needs no such copies, since it holds until the next
  // transfer, hundreds of cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= '0;
      summing <= '0;
      rounding <= '0;
    end else begin
      arriving <= beat_select;
      summing <= arriving;
      rounding <= summing;
    end
  end

  // INPUT REGISTERS
  // These and the sums load every cycle, because the beat registers hold
  // their data and the flags above mark the cycle in which it counts.
  always_ff @(posedge clk) begin
    inputs <= partials;
  end

  // GROUP SUM
  always_comb begin
    totals = '0;
    for (int i = 0; i < BEAT_LANES; i++) begin
      for (int g = 0; g < GROUPS; g++) totals[i] = totals[i] + SUM_WIDTH'(signed'(inputs[g][i]));
    end
  end

  always_ff @(posedge clk) begin
    sums <= totals;
  end

  // ROUNDING AND SATURATION
  // round17(x) equals round16(x >>> 1), so both share one rounder.
  for (genvar i = 0; i < BEAT_LANES; i++) begin : gen_round
    logic signed [SUM_WIDTH-1:0]   scaled;
    logic signed [ROUND_WIDTH-1:0] rounded;

    assign scaled = beat_tail ? signed'(sums[i]) : signed'(sums[i]) >>> 1;
    assign rounded = ROUND_WIDTH'((scaled + SUM_WIDTH'(1 << 15)) >>> 16);
    assign clamped[i] = rounded[ROUND_WIDTH-1:SAMPLE_WIDTH-1] != {(ROUND_WIDTH - SAMPLE_WIDTH + 1){rounded[ROUND_WIDTH-1]}};
    assign result[i] = clamped[i] ? {rounded[ROUND_WIDTH-1], {(SAMPLE_WIDTH - 1){~rounded[ROUND_WIDTH-1]}}}
                                  : rounded[SAMPLE_WIDTH-1:0];
  end

  assign result_load = beat_tail ? rounding : '0;
  assign delivered = beat_tail && rounding[PARTIAL_BEATS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) saturated <= 1'b0;
    else saturated <= |rounding && |clamped;
  end

  // INCIDENT-WAVE BANKS
  // The snapshot of step n's bulk writes q(n+1) into the bank that the wave
  // former does not read until step n+1.
  always_ff @(posedge clk) begin
    if (clear_banks) wave_banks <= '0;
    else begin
      for (int b = 0; b < PARTIAL_BEATS; b++) begin
        if (rounding[b] && !beat_tail) wave_banks[~parity][b*BEAT_LANES +: BEAT_LANES] <= result;
      end
    end
  end

  assign incident = wave_banks[parity];

endmodule
