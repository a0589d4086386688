// Scan shift testbench: flush and pattern test of every chain of the netlist.

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int LIMIT = 1024;  // longest chain the bench looks for
  localparam int HALF = 20;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire sol_in_ready, sol_out_valid, sol_out_last, hreadyout, hresp;
  wire [143:0] sol_out_data;
  wire [31:0] hrdata;

  // DESIGN
  fdl dut (
    .clk(clk), .rst_n(1'b1), .hclk(hclk), .hresetn(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .sol_in_valid(1'b0), .sol_in_ready(sol_in_ready), .sol_in_data(144'd0), .sol_in_last(1'b0),
    .sol_out_valid(sol_out_valid), .sol_out_ready(1'b0), .sol_out_data(sol_out_data),
    .sol_out_last(sol_out_last),
    .hsel(1'b0), .hwrite(1'b0), .hready(1'b1), .haddr(16'd0), .htrans(2'd0), .hsize(3'd2),
    .hwdata(32'd0), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata));

  // CLOCKS
  // Chain 15 shifts on hclk and the others on clk, both at 40 ns in shift.
  always #HALF clk = ~clk;
  always #HALF hclk = ~hclk;

  // SHIFT
  // The input is set after the falling edge, and the output is read there too,
  // so the bit set before a rising edge leaves a chain of length L at the
  // falling edge L cycles later.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = data;
  endtask

  int length [CHAINS];
  bit flush_ok [CHAINS];
  bit pattern_ok [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] word;
  logic [CHAINS-1:0] past;
  int longest;
  int flops;
  int total;
  int failures;
  logic [31:0] lfsr;

  initial begin
    foreach (length[i]) begin
      length[i] = -1;
      flush_ok[i] = 1'b1;
      pattern_ok[i] = 1'b1;
      errors[i] = 0;
    end

    // FLUSH
    // Zeros fill every chain up to the limit, then a single one follows and
    // the cycles until it leaves each chain give the chain length.
    repeat (LIMIT) shift('0, seen);
    shift('1, seen);
    for (int cycle = 1; cycle <= LIMIT; cycle++) begin
      shift('0, seen);
      for (int i = 0; i < CHAINS; i++)
        if (length[i] < 0) begin
          if (seen[i] === 1'b1) length[i] = cycle;
          else if (seen[i] !== 1'b0) flush_ok[i] = 1'b0;
        end else if (seen[i] !== 1'b0) flush_ok[i] = 1'b0;
      longest = 0;
      foreach (length[i])
        if (length[i] < 0) longest = LIMIT;
        else if (length[i] > longest) longest = length[i];
      if (cycle > longest + 8) break;
    end

    longest = 0;
    foreach (length[i]) begin
      if (length[i] < 0) flush_ok[i] = 1'b0;
      if (length[i] > longest) longest = length[i];
    end

    // PATTERN
    sent = new[2 * longest + 32];
    lfsr = 32'hACE1_2468;
    for (int cycle = 0; cycle < sent.size(); cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        word[i] = lfsr[0];
      end
      sent[cycle] = word;
      shift(word, seen);
      for (int i = 0; i < CHAINS; i++)
        if (length[i] > 0 && cycle >= length[i]) begin
          past = sent[cycle - length[i]];
          if (seen[i] !== past[i]) begin
            pattern_ok[i] = 1'b0;
            errors[i]++;
          end
        end
    end

    // REPORT
    // Every scan flop of the netlist must sit on exactly one chain.
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    total = 0;
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) pattern_ok[i] = 1'b0;
      $display("chain %2d  clock %-4s  length %4d  flush %-4s  pattern %-4s  (%0d bit errors)",
               i, i == CHAINS - 1 ? "hclk" : "clk", length[i], flush_ok[i] ? "ok" : "FAIL",
               pattern_ok[i] ? "ok" : "FAIL", errors[i]);
      if (!flush_ok[i] || !pattern_ok[i]) failures++;
    end
    foreach (length[i]) if (length[i] > 0) total += length[i];
    $display("chains hold %0d flops, the netlist has %0d", total, flops);
    if (total != flops) failures++;
    if (failures != 0) $fatal(1, "SCAN SHIFT FAIL: %0d failures", failures);
    $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end
endmodule
