// Solver ingress: accepts the four beats of a step, holds them and checks the framing.
module fdl_ingress
  import fdl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // SOLVER LINK
  input  logic                                    sol_in_valid,
  output logic                                    sol_in_ready,
  input  logic [CONDUCTORS*SAMPLE_WIDTH-1:0]      sol_in_data,
  input  logic                                    sol_in_last,

  // CONTROL
  input  logic                                    enable,
  input  logic                                    bulk_done,
  input  logic                                    egress_empty,
  output logic                                    tail_go,
  output logic                                    frame_error,

  // HELD BEATS
  output logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] voltage_a,
  output logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] current_a,
  output logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] voltage_b,
  output logic [CONDUCTORS-1:0][SAMPLE_WIDTH-1:0] current_b
);

  logic [1:0] beat;
  logic [1:0] beat_next;
  logic       accept;
  logic       final_beat;
  logic       malformed;

  // BEAT COUNT
  assign accept = sol_in_valid && sol_in_ready;
  assign final_beat = beat == 2'd3;
  assign malformed = sol_in_last != final_beat;

  always_comb begin
    beat_next = beat;
    if (accept) beat_next = malformed || final_beat ? 2'd0 : beat + 1'b1;
    if (!enable) beat_next = 2'd0;
  end

  // READY
  // Ready drops for one cycle after beat 3, because the wave former still
  // reads the held voltages in the next cycle. Beat 3 waits for the bulk and
  // for an empty egress register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
      sol_in_ready <= 1'b0;
      tail_go <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      beat <= beat_next;
      sol_in_ready <= enable && !(accept && final_beat) && (beat_next != 2'd3 || (bulk_done && egress_empty));
      tail_go <= accept && final_beat && !malformed;
      frame_error <= accept && malformed;
    end
  end

  // HOLDING REGISTERS
  always_ff @(posedge clk) begin
    if (accept && beat == 2'd0) voltage_a <= sol_in_data;
    if (accept && beat == 2'd1) current_a <= sol_in_data;
    if (accept && beat == 2'd2) voltage_b <= sol_in_data;
    if (accept && beat == 2'd3) current_b <= sol_in_data;
  end

endmodule
