// Core reset synchronizer with a test-mode bypass.
module fdl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  // Both edges of the reset go through the data side, so the core sees
  // assertion and release just after a clock edge and neither cuts an SRAM
  // access or a clock-gate enable.
  fdl_sync #(.STAGES(2)) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n_in),
    .q(rst_n_sync)
  );

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
