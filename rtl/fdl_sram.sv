// One single-port SRAM with its clock gate and read capture register.
module fdl_sram
  import fdl_pkg::*;
#(
  parameter int WIDTH = HISTORY_WIDTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [WIDTH-1:0]         write_mask,
  output logic [WIDTH-1:0]         read_data
);

  logic                    ram_clk;
  logic [MEMORY_WIDTH-1:0] ram_din;
  logic [MEMORY_WIDTH-1:0] ram_mask;
  logic [MEMORY_WIDTH-1:0] ram_dout;
  logic                    capture;

  // CLOCK GATE
  // The enable comes straight from the memory enable register, so the macro
  // sees an edge only in the cycle after an access was set up.
  fdl_clock_gate u_gate (
    .clk       (clk),
    .enable    (men),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  // MACRO
  assign ram_din = {{(MEMORY_WIDTH - WIDTH){1'b0}}, write_data};
  assign ram_mask = {{(MEMORY_WIDTH - WIDTH){1'b0}}, write_mask};

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (ram_clk),
    .A_MEN       (men & ~scan_en),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (address),
    .A_DIN       (ram_din),
    .A_DLY       (1'b1),
    .A_DOUT      (ram_dout),
    .A_BM        (ram_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({ADDRESS_WIDTH{1'b0}}),
    .A_BIST_DIN  ({MEMORY_WIDTH{1'b0}}),
    .A_BIST_BM   ({MEMORY_WIDTH{1'b0}})
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) capture <= 1'b0;
    else capture <= men & ren;
  end

  always_ff @(posedge clk) begin
    if (capture) read_data <= ram_dout[WIDTH-1:0];
  end

  // ASSERTIONS
  single_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !men || (wen ^ ren));

endmodule
