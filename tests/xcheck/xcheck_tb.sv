// Four-state check that no control output of fdl is unknown after reset.

`timescale 1ns/1ps

module xcheck_tb;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STEPS = 16'h000C;
  localparam logic [15:0] TAU0 = 16'h0010;
  localparam int BUS_LIMIT = 100;  // hclk cycles a transfer may wait
  localparam int STEP_LIMIT = 3000;  // clk cycles from run start to the last egress beat

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic sol_in_valid = 1'b0;
  logic [143:0] sol_in_data = '0;
  logic sol_in_last = 1'b0;
  logic sol_out_ready = 1'b1;
  wire sol_in_ready, sol_out_valid, sol_out_last;
  wire [143:0] sol_out_data;

  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout, hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;

  assign hready = hreadyout;

  fdl dut (
    .clk(clk), .rst_n(rst_n),
    .sol_in_valid(sol_in_valid), .sol_in_ready(sol_in_ready), .sol_in_data(sol_in_data), .sol_in_last(sol_in_last),
    .sol_out_valid(sol_out_valid), .sol_out_ready(sol_out_ready), .sol_out_data(sol_out_data),
    .sol_out_last(sol_out_last),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hready(hready), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(scan_out));

  // CLOCKS
  always #3.90625 clk = ~clk;
  always #10 hclk = ~hclk;

  // OUTPUT CHECK
  // Outputs are read at the falling edges, once both resets have been low
  // for a few cycles of each clock.
  bit checking = 1'b0;
  int unknowns = 0;
  int clk_cycles = 0;
  int hclk_cycles = 0;

  function automatic void judge(string name, logic value, int cycle);
    if (checking && value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= 20) $display("X CHECK: %s is %b at %0t (cycle %0d)", name, value, $time, cycle);
    end
  endfunction

  always @(negedge clk) begin
    clk_cycles++;
    judge("sol_in_ready", sol_in_ready, clk_cycles);
    judge("sol_out_valid", sol_out_valid, clk_cycles);
    judge("sol_out_last", sol_out_last, clk_cycles);
  end

  always @(negedge hclk) begin
    hclk_cycles++;
    judge("hreadyout", hreadyout, hclk_cycles);
    judge("hresp", hresp, hclk_cycles);
  end

  // BUS
  int bus_failures = 0;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waited;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < BUS_LIMIT);
    #1;
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? data : '0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < BUS_LIMIT);
    read_data = hrdata;
    response = hresp;
    if (waited >= BUS_LIMIT) begin
      bus_failures++;
      $display("X CHECK: transfer at %h never completed", address);
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    transfer(1'b1, address, data, ignored, response);
    $display("write %h = %h, response %b", address, data, response);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, '0, data, response);
    $display("read  %h = %h, response %b", address, data, response);
  endtask

  // SOLVER BEATS
  task automatic send_step();
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge clk);
      #0.5;
      sol_in_valid = 1'b1;
      sol_in_last = beat == 3;
      sol_in_data = {9{16'(16'h1111 * beat + 16'h0101)}};
      do @(posedge clk); while (sol_in_ready !== 1'b1 && clk_cycles < STEP_LIMIT + 400);
      #0.5;
      sol_in_valid = 1'b0;
      sol_in_last = 1'b0;
    end
  endtask

  bit step_done = 1'b0;

  always @(posedge clk)
    if (sol_out_valid === 1'b1 && sol_out_ready === 1'b1 && sol_out_last === 1'b1) step_done = 1'b1;

  // SEQUENCE
  logic [31:0] value;
  int start_cycle;

  initial begin
    repeat (8) @(posedge hclk);
    checking = 1'b1;

    // RESET RELEASE
    @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // REGISTER ACCESSES
    read(ID, value);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read(STATUS, value);
      if (value[0] === 1'b1) break;
    end
    if (value[0] !== 1'b1) begin
      bus_failures++;
      $display("X CHECK: CORE_READY never rose");
    end
    write(TAU0, 32'd5);
    read(TAU0, value);

    // ONE STEP
    write(CTRL, 32'h1);
    start_cycle = clk_cycles;
    fork
      send_step();
      begin
        read(STATUS, value);
        read(STEPS, value);
      end
    join
    while (!step_done && clk_cycles - start_cycle < STEP_LIMIT) @(posedge clk);
    if (!step_done) begin
      bus_failures++;
      $display("X CHECK: no step came out within %0d cycles", STEP_LIMIT);
    end else $display("step out after %0d clk cycles", clk_cycles - start_cycle);
    read(STEPS, value);
    write(CTRL, 32'h0);
    read(STATUS, value);
    repeat (20) @(posedge hclk);

    // VERDICT
    $display("X CHECK: %0d clk and %0d hclk cycles, %0d unknown samples", clk_cycles, hclk_cycles, unknowns);
    if (unknowns != 0 || bus_failures != 0) $fatal(1, "X CHECK FAIL");
    $display("X CHECK PASS");
    $finish;
  end
endmodule
