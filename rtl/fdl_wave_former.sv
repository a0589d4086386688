// Wave former: forms w = sat24(i + q) and drives the write data of the six history memories.
module fdl_wave_former
  import fdl_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     clear_history,
  input  logic                                     load_wave,
  input  logic                                     load_voltage,
  input  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0]  voltage_a,
  input  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0]  current_a,
  input  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0]  voltage_b,
  input  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0]  current_b,
  input  logic [LANES-1:0][SAMPLE_WIDTH-1:0]       incident,
  output logic [CONDUCTORS-1:0][HISTORY_WIDTH-1:0] write_data,
  output logic                                     saturated
);

  logic [CONDUCTORS-1:0][ENDS-1:0][SAMPLE_WIDTH-1:0] wave;
  logic [CONDUCTORS-1:0][ENDS-1:0]                   clamped;

  // REFLECTED WAVE
  for (genvar j = 0; j < CONDUCTORS; j++) begin : gen_conductor
    for (genvar e = 0; e < ENDS; e++) begin : gen_end
      logic signed [SAMPLE_WIDTH-1:0] current;
      logic signed [SAMPLE_WIDTH:0]   total;

      assign current = e == 0 ? current_a[j] : current_b[j];
      assign total = (SAMPLE_WIDTH + 1)'(current) + (SAMPLE_WIDTH + 1)'(signed'(incident[ENDS * j + e]));
      assign clamped[j][e] = total[SAMPLE_WIDTH] != total[SAMPLE_WIDTH-1];
      assign wave[j][e] = clamped[j][e] ? {total[SAMPLE_WIDTH], {(SAMPLE_WIDTH - 1){~total[SAMPLE_WIDTH]}}}
                                        : total[SAMPLE_WIDTH-1:0];
    end
  end

  // HISTORY WRITE DATA
  // The wave is written first, and the voltages stay in these registers after
  // their write, because the tail takes its samples from here.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_history) write_data <= '0;
    else if (load_wave) write_data <= wave;
    else if (load_voltage) begin
      for (int j = 0; j < CONDUCTORS; j++) write_data[j] <= {voltage_b[j], voltage_a[j]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) saturated <= 1'b0;
    else saturated <= load_wave && |clamped;
  end

endmodule
