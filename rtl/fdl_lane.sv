// One multiply-accumulate lane: two-stage 24 x 18 multiply and a 48-bit accumulator.
module fdl_lane
  import fdl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [SAMPLE_WIDTH-1:0] sample,
  input  logic signed [TAP_WIDTH-1:0]    tap,
  input  logic                           accumulate_valid,
  input  logic                           accumulate_first,
  output logic signed [ACC_WIDTH-1:0]    accumulator,
  output logic                           overflow
);

  localparam int LOW_WIDTH = TAP_WIDTH / 2;
  localparam int HIGH_WIDTH = TAP_WIDTH - LOW_WIDTH;
  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + HIGH_WIDTH;

  logic signed [SAMPLE_WIDTH-1:0]  sample_operand;
  logic signed [TAP_WIDTH-1:0]     tap_operand;
  logic signed [PARTIAL_WIDTH-1:0] partial_low;
  logic signed [PARTIAL_WIDTH-1:0] partial_high;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [ACC_WIDTH-1:0]     addend;
  logic signed [ACC_WIDTH-1:0]     sum;
  logic                            sum_overflow;

  // OPERANDS
  always_ff @(posedge clk) begin
    sample_operand <= sample;
    tap_operand <= tap;
  end

  // MULTIPLY
  // The tap is split into a signed high half and an unsigned low half, so each
  // stage carries a 24 x 9 product and the second stage adds the two.
  always_ff @(posedge clk) begin
    partial_low <= PARTIAL_WIDTH'(sample_operand * $signed({1'b0, tap_operand[LOW_WIDTH-1:0]}));
    partial_high <= PARTIAL_WIDTH'(sample_operand * $signed(tap_operand[TAP_WIDTH-1:LOW_WIDTH]));
  end

  always_ff @(posedge clk) begin
    product <= (PRODUCT_WIDTH'(partial_high) <<< LOW_WIDTH) + PRODUCT_WIDTH'(partial_low);
  end

  // ACCUMULATE
  assign addend = ACC_WIDTH'(product);
  assign sum = accumulator + addend;
  assign sum_overflow = (accumulator[ACC_WIDTH-1] == addend[ACC_WIDTH-1]) && (sum[ACC_WIDTH-1] != accumulator[ACC_WIDTH-1]);

  always_ff @(posedge clk) begin
    if (accumulate_valid) accumulator <= accumulate_first ? addend : sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) overflow <= 1'b0;
    else overflow <= accumulate_valid & ~accumulate_first & sum_overflow;
  end

endmodule
