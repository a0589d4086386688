// Solver egress: holds h(n+1) and sends it in two beats.
module fdl_egress
  import fdl_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // RESULTS
  input  logic [BEAT_LANES-1:0][SAMPLE_WIDTH-1:0]  result,
  input  logic [PARTIAL_BEATS-1:0]                 result_load,
  output logic                                     empty,

  // SOLVER LINK
  output logic                                     sol_out_valid,
  input  logic                                     sol_out_ready,
  output logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0]  sol_out_data,
  output logic                                     sol_out_last
);

  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] held_a;
  logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] held_b;
  logic                                    taken;

  assign taken = sol_out_valid && sol_out_ready;
  assign empty = !sol_out_valid;

  // BEATS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_out_valid <= 1'b0;
      sol_out_last <= 1'b0;
    end else begin
      if (result_load[PARTIAL_BEATS-1]) sol_out_valid <= 1'b1;
      else if (taken && sol_out_last) sol_out_valid <= 1'b0;
      if (taken) sol_out_last <= ~sol_out_last;
    end
  end

  // DATA
  // Result lanes 4b to 4b+3 are destinations 2b and 2b+1, ends A and B in turn.
  always_ff @(posedge clk) begin
    for (int b = 0; b < PARTIAL_BEATS; b++) begin
      if (result_load[b]) begin
        held_a[2*b] <= result[0];
        held_b[2*b] <= result[1];
        held_a[2*b+1] <= result[2];
        held_b[2*b+1] <= result[3];
      end
    end
  end

  // The link shows zeros while no beat is valid.
  assign sol_out_data = !sol_out_valid ? '0 : sol_out_last ? held_b : held_a;

  // ASSERTIONS
  load_when_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|result_load) || empty);

endmodule
