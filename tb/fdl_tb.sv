`timescale 1ns/1ps
// Self-checking top-level testbench of the line unit.
module fdl_tb;
  import fdl_reference_pkg::*;

  // BUS CODES
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;
  localparam int ABORTED = 3;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STEPS = 16'h000C;
  localparam logic [15:0] TAU0 = 16'h0010;
  localparam logic [15:0] COEF = 16'h8000;
  localparam int CORE_READY = 0;
  localparam int RUNNING = 1;
  localparam int ACC_OVF = 8;
  localparam int SAT = 9;
  localparam int FRAME_ERR = 10;
  localparam logic [31:0] STICKY = 32'h0000_0700;

  // LIMITS
  localparam int LATENCY_LIMIT = 24;
  localparam int FREE_LIMIT = 8;             // holding registers free after a beat 3
  localparam int CLEAR_CYCLES = 512;
  localparam int BUS_WAIT_LIMIT = 80;
  localparam int NEVER = 32'h3FFF_FFFF;

  typedef enum int {STOPPED, ACTIVE, STOPPING} run_phase;

  // SETTINGS
  string test_name = "workload";
  int seed = 1;
  int error_limit = 1;
  int step_limit = 600;                       // +step_limit=N for another GROUPS
  string case_root = "tests/cases";
  int case_groups = 2;                        // GROUPS that the case files are laid out for
  int trace_from = NEVER;                     // clk cycles printed by +trace_from and +trace_to
  int trace_to = 0;
  real clk_period = 7.8125;
  real hclk_period = 20.0;
  real hclk_phase = 0.0;
  real clk_drive = 2.0;
  real hclk_drive = 4.0;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sol_in_valid = 1'b0;
  logic sol_in_ready;
  logic [143:0] sol_in_data = '0;
  logic sol_in_last = 1'b0;
  logic sol_out_valid;
  logic sol_out_ready = 1'b0;
  logic [143:0] sol_out_data;
  logic sol_out_last;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = '0;
  wire hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  fdl dut (
    .clk(clk),
    .rst_n(rst_n),
    .sol_in_valid(sol_in_valid),
    .sol_in_ready(sol_in_ready),
    .sol_in_data(sol_in_data),
    .sol_in_last(sol_in_last),
    .sol_out_valid(sol_out_valid),
    .sol_out_ready(sol_out_ready),
    .sol_out_data(sol_out_data),
    .sol_out_last(sol_out_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  localparam int TEST_STREAM = 0;
  localparam int SOLVER_STREAM = 1;
  localparam int BUS_STREAM = 2;
  random_source streams [3];
  sample_source stimulus;

  function automatic bit [31:0] random_word(int stream = TEST_STREAM);
    return streams[stream].word();
  endfunction

  function automatic int random_range(int low, int high, int stream = TEST_STREAM);
    return streams[stream].range(low, high);
  endfunction

  function automatic real random_real(real low, real high);
    return streams[TEST_STREAM].between(low, high);
  endfunction

  function automatic logic [143:0] random_beat(int stream);
    return streams[stream].beat();
  endfunction

  // VERDICT
  int errors = 0;
  bit concluding = 1'b0;
  bit finishing = 1'b0;
  int clk_edges = 0;
  int worst_latency = -1;
  int worst_step = -1;
  int latency_count = 0;
  int step_time_count = 0;
  int total_steps = 0;
  int malformed_steps = 0;
  real activity_from_ns = -1.0;
  real activity_to_ns = -1.0;
  int clk_falls_made = 0;
  int clk_falls_seen = 0;
  int hclk_falls_made = 0;
  int hclk_falls_seen = 0;

  error_log error_record = new();

  function automatic void record_error(string message);
    if (finishing) return;
    errors = error_record.add(message, clk_edges);
  endfunction

  // The verdict process ends the run, so that the body of conclude is not repeated at every check.
  bit halt = 1'b0;

  function automatic void bench_failure(string message);
    record_error(message);
    if (errors >= error_limit) halt = 1'b1;
  endfunction

  initial begin : verdict
    wait (halt);
    conclude();
  end

  function automatic void note(string message);
    $display("INFO at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void conclude();
    if (concluding) return;
    concluding = 1'b1;
    if (errors == 0 && total_steps > 0 && latency_count == 0) record_error("no step latency was measured");
    if (errors == 0 && total_steps > 1 && step_time_count == 0) record_error("no step time was measured");
    if (clk_falls_seen != clk_falls_made || hclk_falls_seen != hclk_falls_made)
      record_error($sformatf("the simulator delivered %0d of %0d clk and %0d of %0d hclk falling edges", clk_falls_seen,
                              clk_falls_made, hclk_falls_seen, hclk_falls_made));
    finishing = 1'b1;
    if (errors > 0) begin
      $display("BENCH FAIL test %s: %0d errors, the first is printed above", test_name, errors);
      $fatal(1, "test %s failed", test_name);
    end else begin
      $display("INFO test %s: %0d steps and %0d malformed, %0d latencies and %0d step times measured", test_name,
               total_steps, malformed_steps, latency_count, step_time_count);
      if (total_steps > 0) begin
        $display("FIGURE step_cycles %0d", worst_step);
        $display("FIGURE latency_cycles %0d", worst_latency);
      end
      if (activity_to_ns > activity_from_ns && activity_from_ns >= 0.0) begin
        $display("FIGURE activity_from_ns %0.1f", activity_from_ns);
        $display("FIGURE activity_to_ns %0.1f", activity_to_ns);
      end
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  // EDGE COUNTERS
  int core_low_edges = 0;                     // clk edges with rst_n low, in a row
  int core_high_edges = 0;                    // clk edges since rst_n rose
  bit core_reset_seen = 1'b0;
  int hclk_edges = 0;
  int bus_low_edges = 0;
  bit bus_reset_seen = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 3) core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (hresetn !== 1'b1) begin
      bus_low_edges++;
      bus_reset_seen = 1'b1;
    end else begin
      bus_low_edges = 0;
    end
  end

  // REFERENCE STATE
  line_model model;
  int groups = 2;
  int bulk_words = 504;
  int control_value = 0;                      // CTRL as last written since the core reset
  bit frame_error_expected = 1'b0;
  logic [31:0] flags_maybe = '0;              // flags that an abandoned bulk may have set
  bit case_mode = 1'b0;                       // egress expectations come from a case file
  logic [143:0] case_expect [$];
  logic [143:0] observed [$];                 // egress beats of the current run

  // SOLVER SIDE STATE
  typedef struct {
    logic [143:0] data;
    bit last;
    int step;
  } egress_beat;

  typedef struct {
    int accepted;
    bit clean;
    int step;
  } step_record;

  egress_beat egress_expected [$];
  step_record steps_in_flight [$];
  run_phase run_state = STOPPED;
  bit stop_requested = 1'b0;
  int run_ready_edge = NEVER;                 // from here beats 0 to 2 must be taken
  int start_edge = 0;
  int beat_count = 0;
  logic [143:0] held_beats [4];
  int good_steps = 0;                         // well-formed steps since the run start
  int last_step_edge = 0;
  int frame_end_edge = 0;
  int last_egress_edge = 0;
  bit step_timer_armed = 1'b0;
  bit step_timer_low = 1'b0;
  bit stalled_before = 1'b0;
  logic [143:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  bit core_flushed = 1'b0;
  bit solver_taken = 1'b0;

  // SOLVER DRIVER STATE
  typedef struct {
    logic [143:0] data;
    bit last;
    int gap;                                  // idle cycles ahead of the beat
    int cadence;                              // earliest transfer, in cycles after the last step's beat 3
    bit hold;                                 // waits for solver_release
  } solver_beat;

  solver_beat solver_queue [$];
  bit solver_presenting = 1'b0;
  bit solver_head_started = 1'b0;
  int solver_gap_left = 0;
  bit solver_release = 1'b0;
  bit solver_flush = 1'b0;
  int out_ready_percent = 100;
  bit out_ready_low = 1'b0;

  // BUS MASTER STATE

  bus_item bus_queue [$];
  bus_requests requests = new();
  int bus_result [int];
  logic [31:0] bus_data [int];
  int bus_started [int];                      // clk edge at which the address phase was taken
  bus_item address_item;
  bus_item data_item;
  bus_item staged_item;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  bit data_fresh = 1'b0;
  bit staged = 1'b0;
  int staged_idle = 0;
  int staged_busy = 0;
  bit error_first = 1'b0;
  int wait_cycles = 0;
  bit other_phase = 1'b0;
  logic other_ready = 1'b1;
  int other_waits = 0;

  assign hready = other_phase ? other_ready : hreadyout;

  // SOLVER MONITOR
  function automatic void core_reset_acted();
    egress_expected.delete();
    steps_in_flight.delete();
    beat_count = 0;
    run_state = STOPPED;
    stop_requested = 1'b0;
    run_ready_edge = NEVER;
    step_timer_armed = 1'b0;
    stalled_before = 1'b0;
    frame_error_expected = 1'b0;
    flags_maybe = '0;
    good_steps = 0;
    control_value = 0;
    model.clear_flags();
    foreach (model.delay[j]) model.delay[j] = 2;
    core_flushed = 1'b1;
  endfunction

  function automatic void accept_step(int upcoming);
    logic [143:0] currents [2];
    model.take_step(held_beats, currents);
    if (case_mode) begin
      logic [143:0] from_file [2];
      for (int b = 0; b < 2; b++) begin
        if (case_expect.size() == 0) begin
          bench_failure("the case file holds fewer egress beats than steps sent");
          from_file[b] = currents[b];
        end else begin
          from_file[b] = case_expect.pop_front();
        end
        if (from_file[b] !== currents[b])
          bench_failure($sformatf("the bench model and the case file disagree at step %0d beat %0d: model %h, file %h",
                         model.step - 1, b, currents[b], from_file[b]));
      end
      currents = from_file;
    end
    egress_expected.push_back('{currents[0], 1'b0, model.step - 1});
    egress_expected.push_back('{currents[1], 1'b1, model.step - 1});
    steps_in_flight.push_back('{upcoming, 1'b1, model.step - 1});
    good_steps++;
    total_steps++;
    last_step_edge = upcoming;
    step_timer_armed = run_state == ACTIVE && !stop_requested;
    step_timer_low = 1'b0;
  endfunction

  function automatic void solver_sample();
    int upcoming = clk_edges + 1;
    bit quiet;
    if (upcoming >= trace_from && upcoming <= trace_to)
      $display("TRACE cycle %0d rst_n %b in %b%b%b beat %0d data %h out %b%b%b data %h", upcoming, rst_n, sol_in_valid,
               sol_in_ready, sol_in_last, beat_count, sol_in_data, sol_out_valid, sol_out_ready, sol_out_last, sol_out_data);
    if (!core_reset_seen) return;

    // UNKNOWN VALUES
    if ($isunknown({sol_in_ready, sol_out_valid, sol_out_last}) || $isunknown(sol_out_data))
      bench_failure("unknown value on a solver output");

    // RESET WINDOWS
    quiet = (rst_n !== 1'b1 && core_low_edges >= 3) || (rst_n === 1'b1 && core_high_edges <= 2);
    if (quiet && (sol_in_ready !== 1'b0 || sol_out_valid !== 1'b0))
      bench_failure($sformatf("sol_in_ready %b and sol_out_valid %b during or within 3 cycles after rst_n", sol_in_ready, sol_out_valid));
    if (rst_n !== 1'b1 && core_low_edges >= 3 && !core_flushed) core_reset_acted();
    if (rst_n === 1'b1) core_flushed = 1'b0;

    // EGRESS
    foreach (steps_in_flight[s]) if (sol_out_ready !== 1'b1) steps_in_flight[s].clean = 1'b0;
    if (sol_out_valid !== 1'b1) begin
      if (sol_out_data !== '0 || sol_out_last !== 1'b0)
        bench_failure($sformatf("sol_out_data %h or sol_out_last %b not zero while sol_out_valid is low", sol_out_data, sol_out_last));
      if (stalled_before && rst_n === 1'b1) bench_failure("sol_out_valid fell before the egress beat was taken");
      stalled_before = 1'b0;
    end else begin
      if (stalled_before && rst_n === 1'b1 && (sol_out_data !== stalled_data || sol_out_last !== stalled_last))
        bench_failure($sformatf("egress beat changed before it was taken: %h last %b, then %h last %b", stalled_data, stalled_last,
                       sol_out_data, sol_out_last));
      if (egress_expected.size() == 0) begin
        bench_failure($sformatf("egress beat %h last %b with no step outstanding", sol_out_data, sol_out_last));
      end else if (sol_out_data !== egress_expected[0].data || sol_out_last !== egress_expected[0].last) begin
        bench_failure($sformatf("step %0d egress beat %0d: expected %h last %b, got %h last %b", egress_expected[0].step,
                       egress_expected[0].last, egress_expected[0].data, egress_expected[0].last, sol_out_data, sol_out_last));
      end
      if (sol_out_ready === 1'b1) begin
        stalled_before = 1'b0;
        observed.push_back(sol_out_data);
        if (egress_expected.size() > 0) begin
          if (egress_expected[0].last) begin
            if (steps_in_flight.size() > 0) begin
              step_record record = steps_in_flight.pop_front();
              int latency = upcoming - record.accepted;
              if (record.clean) begin
                latency_count++;
                if (latency > worst_latency) worst_latency = latency;
                if (latency > LATENCY_LIMIT)
                  bench_failure($sformatf("step %0d: sol_out_last taken at cycle %0d after beat 3, over %0d", record.step, latency,
                                 LATENCY_LIMIT));
              end
            end
            last_egress_edge = upcoming;
          end
          void'(egress_expected.pop_front());
        end
      end else begin
        stalled_before = 1'b1;
        stalled_data = sol_out_data;
        stalled_last = sol_out_last;
      end
    end

    // STEP TIME
    if (step_timer_armed) begin
      if (steps_in_flight.size() > 0 && sol_out_ready !== 1'b1) begin
        step_timer_armed = 1'b0;
      end else if (beat_count == 3) begin
        if (sol_in_ready !== 1'b1) begin
          step_timer_low = 1'b1;
        end else begin
          if (step_timer_low) begin
            int cycles = upcoming - last_step_edge;
            step_time_count++;
            if (cycles > worst_step) worst_step = cycles;
            if (cycles > step_limit) bench_failure($sformatf("sol_in_ready rose for beat 3 at cycle %0d, over %0d", cycles, step_limit));
          end
          step_timer_armed = 1'b0;
        end
      end
    end

    // INGRESS READY
    if (sol_in_ready === 1'b1) begin
      if (run_state != ACTIVE) bench_failure("sol_in_ready high while the run is stopped or stopping");
      if (beat_count == 3) begin
        if (steps_in_flight.size() > 0)
          bench_failure("sol_in_ready high for beat 3 before the previous step's egress beats were taken");
        if (good_steps > 0 && upcoming - last_step_edge < bulk_words)
          bench_failure($sformatf("sol_in_ready high for beat 3 %0d cycles after the last step, before the bulk can finish",
                         upcoming - last_step_edge));
        if (good_steps == 0 && upcoming - start_edge < CLEAR_CYCLES + bulk_words)
          bench_failure($sformatf("sol_in_ready high for beat 3 of step 0 %0d cycles after the run start", upcoming - start_edge));
      end
    end else if (run_state == ACTIVE && !stop_requested && rst_n === 1'b1 && core_high_edges > 3) begin
      if (beat_count < 3 && upcoming >= run_ready_edge && upcoming - frame_end_edge > FREE_LIMIT)
        bench_failure($sformatf("sol_in_ready low for beat %0d with the holding registers free", beat_count));
      if (beat_count == 3 && steps_in_flight.size() == 0 && good_steps > 0 && upcoming - last_step_edge > step_limit
          && upcoming - last_egress_edge > 4)
        bench_failure($sformatf("sol_in_ready low for beat 3 at cycle %0d after the last step, with its egress taken",
                       upcoming - last_step_edge));
    end

    // INGRESS TRANSFER
    if (sol_in_valid === 1'b1 && sol_in_ready === 1'b1) begin
      solver_taken = 1'b1;
      held_beats[beat_count] = sol_in_data;
      if (beat_count < 3) begin
        if (sol_in_last === 1'b1) begin
          frame_error_expected = 1'b1;
          malformed_steps++;
          beat_count = 0;
          frame_end_edge = upcoming;
          step_timer_armed = 1'b0;
        end else begin
          beat_count++;
        end
      end else begin
        if (sol_in_last === 1'b1) begin
          accept_step(upcoming);
        end else begin
          frame_error_expected = 1'b1;
          malformed_steps++;
          step_timer_armed = 1'b0;
        end
        beat_count = 0;
        frame_end_edge = upcoming;
      end
    end
  endfunction

  always @(negedge clk) begin
    clk_falls_seen++;
    solver_sample();
  end

  // SOLVER DRIVER
  function automatic void solver_drive();
    bit present = 1'b0;
    if (solver_taken) begin
      if (solver_queue.size() > 0) void'(solver_queue.pop_front());
      solver_taken = 1'b0;
      solver_presenting = 1'b0;
      solver_head_started = 1'b0;
    end
    if (solver_flush) begin
      solver_queue.delete();
      solver_flush = 1'b0;
      solver_presenting = 1'b0;
      solver_head_started = 1'b0;
    end
    if (solver_queue.size() > 0) begin
      if (solver_presenting) begin
        present = 1'b1;
      end else begin
        if (!solver_head_started) begin
          solver_head_started = 1'b1;
          solver_gap_left = solver_queue[0].gap;
        end
        if (solver_gap_left > 0) begin
          solver_gap_left--;
        end else if (solver_queue[0].hold && !solver_release) begin
          present = 1'b0;
        end else if (solver_queue[0].cadence > 0 && good_steps > 0 && clk_edges + 1 < last_step_edge + solver_queue[0].cadence) begin
          present = 1'b0;
        end else begin
          present = 1'b1;
          if (solver_queue[0].hold) solver_release = 1'b0;
        end
      end
    end
    solver_presenting = present;
    if (present) begin
      sol_in_valid = 1'b1;
      sol_in_data = solver_queue[0].data;
      sol_in_last = solver_queue[0].last;
    end else begin
      sol_in_valid = 1'b0;
      sol_in_data = random_beat(SOLVER_STREAM);
      sol_in_last = random_word(SOLVER_STREAM) % 2;
    end
    sol_out_ready = !out_ready_low && random_range(0, 99, SOLVER_STREAM) < out_ready_percent;
  endfunction

  always @(posedge clk) begin
    pause(clk_drive);
    solver_drive();
  end

  // BUS MASTER
  function automatic void bus_complete(bus_item item, int response, logic [31:0] data);
    bus_result[item.tag] = response;
    bus_data[item.tag] = data;
    if (item.other) return;
    if (response == ABORTED) return;
    if (item.expect_response == OKAY && response != OKAY)
      bench_failure($sformatf("%s of %h: expected OKAY, got ERROR", item.write ? "write" : "read", item.address));
    if (item.expect_response == ERROR && response != ERROR)
      bench_failure($sformatf("%s of %h: expected ERROR, got OKAY", item.write ? "write" : "read", item.address));
    if (!item.write && response == OKAY && item.compare && data !== item.expected)
      bench_failure($sformatf("read of %h: expected %h, got %h", item.address, item.expected, data));
  endfunction

  function automatic void bus_abort();
    if (data_busy) bus_complete(data_item, ABORTED, '0);
    if (address_busy) bus_complete(address_item, ABORTED, '0);
    data_busy = 1'b0;
    address_busy = 1'b0;
    error_first = 1'b0;
    wait_cycles = 0;
  endfunction

  function automatic void bus_sample();
    bit ours;
    if (clk_edges >= trace_from && clk_edges <= trace_to)
      $display("TRACE hclk %0d hresetn %b rst_n %b sel %b addr %h trans %b write %b size %0d wdata %h ready %b out %b resp %b rdata %h",
               hclk_edges + 1, hresetn, rst_n, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);
    if (!bus_reset_seen) return;
    if ($isunknown({hreadyout, hresp}) || $isunknown(hrdata)) bench_failure("unknown value on an AHB output");
    if (hresetn !== 1'b1) begin
      if (bus_low_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0))
        bench_failure($sformatf("hreadyout %b, hresp %b, hrdata %h during hresetn", hreadyout, hresp, hrdata));
      bus_abort();
      return;
    end
    ours = data_busy && !data_item.other;
    if (!ours) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        bench_failure($sformatf("hreadyout %b and hresp %b with no transfer in its data phase", hreadyout, hresp));
      if (hrdata !== '0) bench_failure($sformatf("hrdata %h with no read in its data phase", hrdata));
    end else begin
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        bench_failure($sformatf("ERROR response to %h not completed in its second cycle", data_item.address));
      if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
        bench_failure($sformatf("ERROR response to %h of a single cycle", data_item.address));
      if (hrdata !== '0 && !(!data_item.write && hreadyout === 1'b1 && hresp === 1'b0))
        bench_failure($sformatf("hrdata %h outside the cycle that completes an OKAY read", hrdata));
      error_first = hresp === 1'b1 && hreadyout === 1'b0;
      if (hreadyout !== 1'b1) wait_cycles++;
      if (wait_cycles == BUS_WAIT_LIMIT) bench_failure($sformatf("transfer to %h waited %0d hclk cycles", data_item.address, wait_cycles));
    end
    if (hready === 1'b1) begin
      if (data_busy) bus_complete(data_item, data_item.other ? OKAY : (hresp === 1'b1 ? ERROR : OKAY), hrdata);
      data_busy = address_busy;
      data_item = address_item;
      data_fresh = address_busy;
      if (address_busy) bus_started[address_item.tag] = clk_edges;
      address_busy = 1'b0;
      error_first = 1'b0;
      wait_cycles = 0;
    end
  endfunction

  function automatic void bus_present(bus_item item, logic [1:0] kind);
    hsel = !item.other;
    haddr = item.address;
    htrans = kind;
    hwrite = item.write;
    hsize = item.size;
  endfunction

  function automatic void bus_idle();
    hsel = random_word(BUS_STREAM) % 2;
    haddr = random_word(BUS_STREAM);
    htrans = IDLE;
    hwrite = random_word(BUS_STREAM) % 2;
    hsize = random_word(BUS_STREAM);
  endfunction

  function automatic void bus_drive();
    if (hresetn !== 1'b1) begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      haddr = random_word(BUS_STREAM);
      hwdata = random_word(BUS_STREAM);
      other_phase = 1'b0;
      other_ready = 1'b1;
      return;
    end

    // DATA PHASE
    if (data_fresh) begin
      other_waits = data_item.other ? data_item.wait_states : 0;
      data_fresh = 1'b0;
    end
    other_phase = data_busy && data_item.other;
    other_ready = !other_phase || other_waits == 0;
    if (other_phase && other_waits > 0) other_waits--;
    hwdata = data_busy && data_item.write ? data_item.data : random_word(BUS_STREAM);

    // ADDRESS PHASE
    if (address_busy) return;
    if (!staged && bus_queue.size() > 0) begin
      staged_item = bus_queue.pop_front();
      staged = 1'b1;
      staged_idle = staged_item.idle_before;
      staged_busy = staged_item.busy_before;
    end
    if (staged && staged_idle > 0) begin
      staged_idle--;
      bus_idle();
    end else if (staged && staged_busy > 0) begin
      staged_busy--;
      bus_present(staged_item, BUSY);
    end else if (staged) begin
      address_item = staged_item;
      address_busy = 1'b1;
      staged = 1'b0;
      bus_present(address_item, address_item.kind);
    end else begin
      bus_idle();
    end
  endfunction

  always @(negedge hclk) begin
    hclk_falls_seen++;
    bus_sample();
  end

  always @(posedge hclk) begin
    pause(hclk_drive + 0.5);
    bus_drive();
  end

  // BUS TASKS
  function automatic int bus_post(bit write, logic [15:0] address, logic [31:0] data = '0, int expect_response = OKAY,
                                  bit compare = 1'b0, logic [31:0] expected = '0, logic [2:0] size = WORD,
                                  int idle_before = 0, logic [1:0] kind = NONSEQ, int busy_before = 0);
    bus_item item = requests.make(write, address, data, expect_response, compare, expected, size, idle_before, kind,
                                  busy_before, 1'b0, 0);
    bus_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic int bus_post_other(int wait_states, bit write = 1'b0);
    bus_item item = requests.make(write, random_word(BUS_STREAM), random_word(BUS_STREAM), EITHER, 1'b0, '0, WORD, 0,
                                  NONSEQ, 0, 1'b1, wait_states);
    bus_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic bus_wait(int tag, output int response, output logic [31:0] data);
    int waited = 0;
    while (!bus_result.exists(tag)) begin
      @(posedge hclk);
      waited++;
      if (waited > 20000) begin
        bench_failure($sformatf("bus transfer %0d never completed", tag));
        response = ABORTED;
        data = '0;
        return;
      end
    end
    pause(hclk_drive);
    response = bus_result[tag];
    data = bus_data[tag];
    bus_result.delete(tag);
    bus_data.delete(tag);
    if (bus_started.exists(tag)) bus_started.delete(tag);
  endtask

  task automatic bus_drain();
    int waited = 0;
    while (bus_queue.size() > 0 || staged || address_busy || data_busy) begin
      @(posedge hclk);
      waited++;
      if (waited > 200000) begin
        bench_failure("the bus queue never drained");
        return;
      end
    end
    pause(hclk_drive);
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data, int expect_response = OKAY, output int response);
    logic [31:0] ignored;
    bus_wait(bus_post(1'b1, address, data, expect_response), response, ignored);
  endtask

  task automatic write_okay(logic [15:0] address, logic [31:0] data);
    int response;
    write_word(address, data, OKAY, response);
  endtask

  task automatic write_error(logic [15:0] address, logic [31:0] data, logic [2:0] size = WORD);
    int response;
    logic [31:0] ignored;
    bus_wait(bus_post(1'b1, address, data, ERROR, 1'b0, '0, size), response, ignored);
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data, input int expect_response = OKAY,
                           output int response);
    bus_wait(bus_post(1'b0, address, '0, expect_response), response, data);
  endtask

  task automatic read_okay(logic [15:0] address, output logic [31:0] data);
    int response;
    read_word(address, data, OKAY, response);
  endtask

  task automatic read_error(logic [15:0] address, logic [2:0] size = WORD);
    int response;
    logic [31:0] ignored;
    bus_wait(bus_post(1'b0, address, '0, ERROR, 1'b0, '0, size), response, ignored);
  endtask

  task automatic expect_word(logic [15:0] address, logic [31:0] expected);
    int response;
    logic [31:0] ignored;
    bus_wait(bus_post(1'b0, address, '0, OKAY, 1'b1, expected), response, ignored);
  endtask

  // TIME
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
    pause(clk_drive);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
    pause(hclk_drive);
  endtask

  // RESETS
  function automatic real core_reset_length();
    return 16.0 * clk_period > 100.0 ? 16.0 * clk_period : 100.0;
  endfunction

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    pause(core_reset_length() + 0.01);
    rst_n = 1'b1;
  endtask

  // Asserts hresetn now and releases it synchronously after the given number of hclk edges.
  task automatic bus_reset_pulse(int cycles = 4);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    pause(hclk_drive);
    hresetn = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse();
      bus_reset_pulse();
    join
  endtask

  // Waits until rst_n has acted, so that the bench state is flushed.
  task automatic core_reset_settle();
    int waited = 0;
    while (!(rst_n === 1'b1 && core_high_edges > 3)) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        bench_failure("rst_n never released");
        return;
      end
    end
    pause(clk_drive);
    solver_flush = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    int response;
    for (int poll = 0; poll < 200; poll++) begin
      read_word(STATUS, value, OKAY, response);
      if (value[CORE_READY] === 1'b1) return;
    end
    bench_failure("STATUS.CORE_READY never rose");
  endtask

  // COEFFICIENTS AND DELAYS
  function automatic logic [15:0] coefficient_address(int word, int destination);
    return COEF + 16'(32 * word + 4 * destination);
  endfunction

  function automatic logic [31:0] tap_word(int value);
    return (random_word(BUS_STREAM) & 32'hFFFC_0000) | (value & 32'h3FFFF);
  endfunction

  function automatic logic [31:0] tap_read(int value);
    return 32'(value);
  endfunction

  bit taps_loaded = 1'b0;

  task automatic load_coefficients();
    taps_loaded = 1'b1;
    for (int word = 0; word < WORDS; word++)
      for (int d = 0; d < CONDUCTORS; d++)
        void'(bus_post(1'b1, coefficient_address(word, d), tap_word(model.tap_at(word, d)), OKAY));
    bus_drain();
  endtask

  // Writes only the taps that differ from the old set.
  task automatic update_coefficients(line_model old);
    if (!taps_loaded) begin
      load_coefficients();
      return;
    end
    for (int word = 0; word < WORDS; word++)
      for (int d = 0; d < CONDUCTORS; d++)
        if (model.tap_at(word, d) != old.tap_at(word, d))
          void'(bus_post(1'b1, coefficient_address(word, d), tap_word(model.tap_at(word, d)), OKAY));
    bus_drain();
  endtask

  task automatic verify_coefficients();
    for (int word = 0; word < WORDS; word++)
      for (int d = 0; d < CONDUCTORS; d++)
        void'(bus_post(1'b0, coefficient_address(word, d), '0, OKAY, 1'b1, tap_read(model.tap_at(word, d))));
    bus_drain();
  endtask

  task automatic load_delays();
    for (int j = 0; j < CONDUCTORS; j++) void'(bus_post(1'b1, TAU0 + 16'(4 * j), model.delay[j], OKAY));
    for (int j = 0; j < CONDUCTORS; j++) void'(bus_post(1'b0, TAU0 + 16'(4 * j), '0, OKAY, 1'b1, model.delay[j]));
    bus_drain();
  endtask

  function automatic line_model copy_taps();
    return model.copy_taps();
  endfunction

  function automatic void make_taps(int style);
    model.make_taps(style, streams[TEST_STREAM]);
  endfunction

  // STIMULUS
  function automatic void step_samples(int n, int style, output logic [143:0] beats [4]);
    stimulus.samples(n, style, beats);
  endfunction

  task automatic send_step(logic [143:0] beats [4], int cadence = 0, int gap = 0, bit hold = 1'b0);
    for (int b = 0; b < 4; b++)
      solver_queue.push_back('{beats[b], b == 3, b == 0 ? 0 : gap, b == 3 ? cadence : 0, b == 3 && hold});
  endtask

  // Sends beats 0 to kind with sol_in_last on beat kind, or four beats with no sol_in_last for kind 3.
  task automatic send_malformed(int kind, logic [143:0] beats [4]);
    for (int b = 0; b <= kind; b++) solver_queue.push_back('{beats[b], b == kind && kind < 3, 0, 0, 1'b0});
  endtask

  task automatic send_steps(int count, int style, int cadence = 0, int gap_limit = 0);
    logic [143:0] beats [4];
    for (int n = 0; n < count; n++) begin
      step_samples(total_steps + n, style, beats);
      send_step(beats, cadence, gap_limit > 0 ? random_range(0, gap_limit) : 0);
    end
  endtask

  task automatic wait_solver_idle(int limit = 100000);
    int waited = 0;
    while (solver_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_failure($sformatf("the solver queue never drained, %0d beats left, beat count %0d", solver_queue.size(), beat_count));
        return;
      end
    end
    pause(clk_drive);
  endtask

  // Waits until the steps sent so far are taken and their egress beats returned.
  task automatic wait_steps_done(int limit = 0);
    int waited = 0;
    if (limit == 0) limit = 1200 * (solver_queue.size() / 4 + 2) + 4000;
    while (solver_queue.size() > 0 || steps_in_flight.size() > 0 || egress_expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_failure($sformatf("steps not done after %0d cycles: %0d beats unsent, %0d steps outstanding, beat count %0d", waited,
                       solver_queue.size(), steps_in_flight.size(), beat_count));
        return;
      end
    end
    pause(clk_drive);
  endtask

  task automatic wait_beats_held(int count, int limit = 5000);
    int waited = 0;
    while (beat_count != count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_failure($sformatf("beat count %0d never reached %0d", beat_count, count));
        return;
      end
    end
    pause(clk_drive);
  endtask

  // RUN CONTROL
  task automatic run_start();
    if (run_state != STOPPED) bench_failure("bench: run start while not stopped");
    model.start();
    beat_count = 0;
    good_steps = 0;
    run_state = ACTIVE;
    stop_requested = 1'b0;
    start_edge = clk_edges;
    frame_end_edge = clk_edges;
    run_ready_edge = NEVER;
    step_timer_armed = 1'b0;
    observed.delete();
    control_value = 1;
    write_okay(CTRL, 32'h1);
    run_ready_edge = clk_edges + 16;
  endtask

  function automatic bit bulk_finished();
    if (run_state != ACTIVE || stop_requested) return 1'b0;
    if (steps_in_flight.size() > 0) return 1'b0;
    if (good_steps > 0) return clk_edges - last_step_edge > step_limit + 20;
    return clk_edges - start_edge > 2 * (CLEAR_CYCLES + bulk_words) + 200;
  endfunction

  task automatic run_stop(bit wait_stopped = 1'b1);
    int response;
    if (bulk_finished()) model.bulk_done();
    if (model.bulk_saturated) flags_maybe[SAT] = 1'b1;
    if (model.bulk_overflowed) flags_maybe[ACC_OVF] = 1'b1;
    stop_requested = 1'b1;
    step_timer_armed = 1'b0;
    control_value = 0;
    write_word(CTRL, 32'h0, OKAY, response);
    if (run_state == ACTIVE) run_state = STOPPING;
    if (wait_stopped) wait_stopped_state();
  endtask

  task automatic wait_stopped_state();
    logic [31:0] value;
    int response;
    for (int poll = 0; poll < 100; poll++) begin
      read_word(STATUS, value, OKAY, response);
      if (value[RUNNING] === 1'b0) begin
        run_state = STOPPED;
        stop_requested = 1'b0;
        return;
      end
    end
    bench_failure("STATUS.RUNNING never fell after the stop");
  endtask

  // STATUS
  task automatic check_status(bit running);
    logic [31:0] expected;
    logic [31:0] mask;
    wait_hclk(6);
    if (bulk_finished()) model.bulk_done();
    expected = '0;
    expected[CORE_READY] = 1'b1;
    expected[RUNNING] = running;
    expected[ACC_OVF] = model.overflowed;
    expected[SAT] = model.saturated;
    expected[FRAME_ERR] = frame_error_expected;
    mask = ~flags_maybe;
    if (running && !bulk_finished()) begin
      if (model.bulk_saturated) mask[SAT] = model.saturated;
      if (model.bulk_overflowed) mask[ACC_OVF] = model.overflowed;
    end
    begin
      logic [31:0] value;
      int response;
      read_word(STATUS, value, OKAY, response);
      if ((value & mask) !== (expected & mask))
        bench_failure($sformatf("STATUS %h, expected %h under mask %h", value, expected, mask));
    end
  endtask

  task automatic clear_flags(logic [31:0] bits);
    if (run_state == ACTIVE && !stop_requested && solver_queue.size() == 0)
      for (int waited = 0; waited < 2 * (CLEAR_CYCLES + bulk_words) + 400 && !bulk_finished(); waited++) wait_clk(1);
    if (bulk_finished()) model.bulk_done();
    write_okay(STATUS, bits);
    if (bits[SAT]) model.saturated = 1'b0;
    if (bits[ACC_OVF]) model.overflowed = 1'b0;
    if (bits[FRAME_ERR]) frame_error_expected = 1'b0;
    flags_maybe &= ~bits;
  endtask

  task automatic check_steps_register();
    expect_word(STEPS, good_steps);
  endtask

  task automatic check_core_registers();
    expect_word(CTRL, control_value);
    for (int j = 0; j < CONDUCTORS; j++) expect_word(TAU0 + 16'(4 * j), model.delay[j]);
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] value;
    int response;
    rst_n = 1'b0;
    hresetn = 1'b0;
    pause(core_reset_length() + 8.0 * hclk_period + random_real(0.0, 20.0));
    if (random_word() % 2) begin
      rst_n = 1'b1;
      wait_hclk(random_range(1, 6));
      hresetn = 1'b1;
    end else begin
      wait_hclk(1);
      hresetn = 1'b1;
      pause(random_real(0.0, 60.0));
      rst_n = 1'b1;
    end
    core_reset_settle();
    wait_core_ready();
    read_okay(ID, value);
    if (value[31:8] !== 24'h4644_01) bench_failure($sformatf("ID %h, expected 464401 in bits 31 to 8", value));
    groups = value[7:0];
    if (groups < 1 || groups > 3 || 6 % groups != 0) begin
      bench_failure($sformatf("ID gives GROUPS %0d", groups));
      groups = 2;
    end
    model.set_groups(groups);
    bulk_words = 168 * model.sources;
    $display("INFO test %s, seed %0d, GROUPS %0d, clk %0.4f ns, hclk phase %0.2f ns", test_name, seed, groups, clk_period,
             hclk_phase);
    expect_word(ID, value);
    expect_word(CTRL, 0);
    expect_word(STATUS, 32'h1);
    expect_word(STEPS, 0);
    for (int j = 0; j < CONDUCTORS; j++) expect_word(TAU0 + 16'(4 * j), 2);
  endtask

  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;

  task automatic background_reads();
    while (traffic_on) begin
      int steps_before;
      int response;
      int j;
      logic [31:0] value;
      wait_hclk(random_range(40, 400));
      if (!traffic_on) break;
      steps_before = good_steps;
      j = random_range(0, 5);
      case (random_range(0, 5))
        0: begin
          read_word(STEPS, value, OKAY, response);
          if (response == OKAY && (int'(value) < steps_before - 1 || int'(value) > good_steps))
            bench_failure($sformatf("STEPS %0d while %0d to %0d steps were taken", value, steps_before, good_steps));
        end
        1: expect_word(TAU0 + 16'(4 * j), model.delay[j]);
        2: begin
          read_word(STATUS, value, OKAY, response);
          if (value[CORE_READY] !== 1'b1 || value[RUNNING] !== 1'b1) bench_failure($sformatf("STATUS %h while running", value));
        end
        3: read_error(coefficient_address(random_range(0, WORDS - 1), random_range(0, 5)));
        4: write_error(TAU0 + 16'(4 * j), random_range(2, 320));
        default: read_okay(ID, value);
      endcase
    end
  endtask

  task automatic delay_reads_while_running();
    for (int j = 0; j < CONDUCTORS; j++) expect_word(TAU0 + 16'(4 * j), model.delay[j]);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int count = 520;
    int cadence = 640;
    bring_up();
    make_taps(REALISTIC);
    foreach (model.delay[j]) model.delay[j] = random_range(2, 320);
    model.delay[random_range(0, 2)] = 2;
    model.delay[random_range(3, 5)] = 320;
    load_coefficients();
    load_delays();
    run_start();
    send_steps(count, REALISTIC, cadence);
    traffic_on = 1'b1;
    fork
      background_reads();
    join_none
    delay_reads_while_running();
    while (good_steps == 0 && clk_edges - start_edge < 4000) wait_clk(1);
    activity_from_ns = $realtime;
    wait_steps_done(count * ((step_limit > cadence ? step_limit : cadence) + 60) + 4000);
    traffic_on = 1'b0;
    activity_to_ns = $realtime;
    wait_clk(step_limit + 40);
    check_status(1'b1);
    check_steps_register();
    if (model.saturated || model.overflowed) $display("INFO the workload saturated or overflowed");
    run_stop();
    check_status(1'b0);
    check_steps_register();
  endtask

  // TEST: VECTORS
  logic [17:0] case_taps [WORDS * CONDUCTORS];
  logic [8:0] case_delays [CONDUCTORS];
  logic [143:0] case_steps [4096];
  logic [143:0] case_beats [2048];
  logic [31:0] case_count [1];
  logic [3:0] case_flags [1];

  function automatic bit file_present(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    string folder = {case_root, "/", name, "/"};
    string files [6] = '{"tau.hex", "coef.hex", "steps.hex", "expect.hex", "count.hex", "flags.hex"};
    logic [143:0] beats [4];
    int count;
    foreach (files[f])
      if (!file_present({folder, files[f]})) begin
        bench_failure($sformatf("case file %s%s is missing", folder, files[f]));
        return;
      end
    case_count[0] = '0;
    case_flags[0] = '0;
    $readmemh({folder, "tau.hex"}, case_delays);
    $readmemh({folder, "coef.hex"}, case_taps);
    $readmemh({folder, "count.hex"}, case_count);
    $readmemh({folder, "flags.hex"}, case_flags);
    count = case_count[0];
    if (count < 1 || count > 1024) begin
      bench_failure($sformatf("case %s: step count %0d", name, count));
      return;
    end
    $readmemh({folder, "steps.hex"}, case_steps, 0, 4 * count - 1);
    $readmemh({folder, "expect.hex"}, case_beats, 0, 2 * count - 1);
    $display("INFO case %s: %0d steps", name, count);
    if (groups != case_groups)
      bench_failure($sformatf("case %s is laid out for GROUPS %0d, the design has %0d", name, case_groups, groups));
    for (int word = 0; word < WORDS; word++)
      for (int d = 0; d < CONDUCTORS; d++) model.set_tap_at(word, d, tap_of(case_taps[CONDUCTORS * word + d]));
    foreach (model.delay[j]) model.delay[j] = case_delays[j];
    load_coefficients();
    load_delays();
    if (frame_error_expected || model.saturated || model.overflowed) clear_flags(STICKY);
    case_expect.delete();
    for (int b = 0; b < 2 * count; b++) case_expect.push_back(case_beats[b]);
    case_mode = 1'b1;
    run_start();
    for (int n = 0; n < count; n++) begin
      for (int b = 0; b < 4; b++) beats[b] = case_steps[4 * n + b];
      send_step(beats);
    end
    wait_steps_done(count * 1200 + 4000);
    wait_clk(step_limit + 40);
    check_status(1'b1);
    check_steps_register();
    if (model.overflowed !== case_flags[0][1] || model.saturated !== case_flags[0][0])
      bench_failure($sformatf("case %s: the bench model gives ACC_OVF %b SAT %b, the case file %h", name, model.overflowed,
                     model.saturated, case_flags[0]));
    run_stop();
    case_mode = 1'b0;
  endtask

  task automatic test_vectors();
    bring_up();
    run_case("random");
    run_case("r1");
    run_case("saturate");
  endtask

  // TEST: WAVES
  task automatic section_r1();
    logic [143:0] beats [4];
    line_model old = copy_taps();
    note("R1, two incident-wave banks");
    make_taps(QUIET);
    model.propagation[0][0][0] = 32'h10000;
    foreach (model.delay[j]) model.delay[j] = 2;
    update_coefficients(old);
    load_delays();
    foreach (beats[b]) beats[b] = '0;
    beats[1][23:0] = 24'd1000;
    send_step(beats);
    run_start();
    foreach (beats[b]) beats[b] = '0;
    for (int n = 1; n < 10; n++) send_step(beats);
    wait_steps_done();
    begin
      int hand [10][2] = '{'{0, 0}, '{0, 1000}, '{0, 0}, '{500, 0}, '{0, 0}, '{0, 250}, '{0, 0}, '{125, 0}, '{0, 0}, '{0, 63}};
      if (observed.size() != 20) bench_failure($sformatf("R1: %0d egress beats, expected 20", observed.size()));
      else
        for (int n = 0; n < 10; n++)
          for (int e = 0; e < 2; e++) begin
            logic [143:0] want = '0;
            want[23:0] = 24'(hand[n][e]);
            if (observed[2 * n + e] !== want)
              bench_failure($sformatf("R1: h[%s](%0d) is %h, expected %h", e ? "B" : "A", n + 1, observed[2 * n + e], want));
          end
    end
    run_stop();
    check_steps_register();
  endtask

  task automatic section_r2();
    logic [143:0] beats [4];
    line_model old = copy_taps();
    note("R2, tau = 2 on the first source of each group");
    make_taps(QUIET);
    for (int d = 0; d < CONDUCTORS; d++) begin
      foreach (model.delay[j]) begin
        int first = j % model.sources == 0;
        for (int k = 0; k < (first ? 4 : 2); k++)
          model.propagation[d][j][k] = random_range(first ? 16384 : 2000, first ? 32768 : 8000) * (random_word() % 2 ? 1 : -1);
        for (int k = 0; k < 24; k++) model.admittance[d][j][k] = random_range(-3000, 3000);
      end
    end
    foreach (model.delay[j]) model.delay[j] = j % model.sources == 0 ? 2 : random_range(3, 9);
    update_coefficients(old);
    load_delays();
    step_samples(0, MODERATE, beats);
    send_step(beats);
    run_start();
    send_steps(23, MODERATE);
    wait_steps_done();
    check_status(1'b1);
    check_steps_register();
    run_stop();
  endtask

  // A step queued ahead of the run start, steps sent early, and held or late beats 3.
  task automatic section_r6();
    logic [143:0] beats [4];
    note("R6, steps sent early and late");
    if (!taps_loaded) begin
      make_taps(REALISTIC);
      load_coefficients();
    end
    step_samples(0, MODERATE, beats);
    send_step(beats);
    run_start();
    send_steps(6, MODERATE, 0, 3);
    wait_steps_done();
    for (int n = 0; n < 4; n++) begin
      step_samples(n, MODERATE, beats);
      send_step(beats, 0, 0, 1'b1);
      wait_beats_held(3);
      wait_clk(random_range(0, 700));
      solver_release = 1'b1;
      wait_steps_done();
    end
    run_stop();
    check_status(1'b0);
    check_steps_register();
  endtask

  task automatic test_waves();
    bring_up();
    section_r1();
    section_r2();
    section_r6();
  endtask

  // TEST: CROSSING
  function automatic logic [31:0] fresh_tap(int old_value);
    int value;
    do value = random_range(-131072, 131071); while (value == old_value || value == 0);
    return value;
  endfunction

  // Starts a write, waits until its address phase is taken, then asserts a reset after the given clk cycles.
  task automatic reset_during(int kind, int tag, int cycles, real fraction);
    int waited = 0;
    while (!bus_started.exists(tag) && !bus_result.exists(tag)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        bench_failure("transfer never started");
        return;
      end
    end
    repeat (cycles) @(posedge clk);
    pause(fraction);
    case (kind)
      0: bus_reset_pulse();
      1: core_reset_pulse();
      default: both_reset_pulse();
    endcase
  endtask

  task automatic recover(int kind);
    if (kind != 0) core_reset_settle();
    wait_core_ready();
    bus_drain();
  endtask

  task automatic prepare_crossing();
    if (taps_loaded) return;
    make_taps(FULL);
    load_coefficients();
  endtask

  task automatic section_r4();
    note("R4, an access in the first cycle after hresetn");
    prepare_crossing();
    for (int trial = 0; trial < 6; trial++) begin
      int j = random_range(0, 5);
      int delay = random_range(2, 320);
      int word = random_range(0, WORDS - 1);
      int d = random_range(0, 5);
      int tap = fresh_tap(model.tap_at(word, d));
      wait_hclk(random_range(0, 5));
      pause(random_real(0.0, hclk_period));
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      pause(hclk_drive);
      case (trial % 3)
        0: begin
          void'(bus_post(1'b1, TAU0 + 16'(4 * j), delay, OKAY));
          void'(bus_post(1'b0, TAU0 + 16'(4 * j), '0, OKAY, 1'b1, delay));
          model.delay[j] = delay;
        end
        1: begin
          void'(bus_post(1'b0, STATUS, '0, OKAY));
          void'(bus_post(1'b1, coefficient_address(word, d), tap_word(tap), OKAY));
          void'(bus_post(1'b0, coefficient_address(word, d), '0, OKAY, 1'b1, tap));
          model.set_tap_at(word, d, tap);
        end
        default: begin
          void'(bus_post(1'b0, TAU0 + 16'(4 * j), '0, OKAY, 1'b1, model.delay[j]));
          void'(bus_post(1'b1, CTRL, 32'h0, OKAY));
          void'(bus_post(1'b0, CTRL, '0, OKAY, 1'b1, 32'h0));
        end
      endcase
      hresetn = 1'b1;
      bus_drain();
    end
    check_core_registers();
  endtask

  task automatic section_r3();
    logic [31:0] value;
    logic [143:0] beats [4];
    note("R3, resets in every cycle of a write crossing");
    prepare_crossing();
    for (int kind = 0; kind < 3; kind++)
      for (int cycles = 0; cycles < 26; cycles++) begin
        int word = random_range(0, WORDS - 1);
        int d = random_range(0, 5);
        int old_tap = model.tap_at(word, d);
        int new_tap = fresh_tap(old_tap);
        int other_word = (word + random_range(1, WORDS - 1)) % WORDS;
        int j = random_range(0, 5);
        int old_delay = model.delay[j];
        int new_delay;
        int tag;
        do new_delay = random_range(2, 320); while (new_delay == old_delay);
        if (model.tap_at(other_word, d) == old_tap || model.tap_at(other_word, d) == new_tap) other_word = word;
        if (cycles % 2 == 0) begin
          tag = bus_post(1'b1, coefficient_address(word, d), tap_word(new_tap), EITHER);
        end else begin
          tag = bus_post(1'b1, TAU0 + 16'(4 * j), new_delay, EITHER);
          void'(bus_post(1'b0, coefficient_address(other_word, d), '0, EITHER, 1'b1, model.tap_at(other_word, d)));
        end
        reset_during(kind, tag, cycles, random_real(0.0, clk_period));
        recover(kind);
        if (cycles % 2 == 0) begin
          read_okay(coefficient_address(word, d), value);
          if (value !== tap_read(old_tap) && value !== tap_read(new_tap))
            bench_failure($sformatf("R3 reset %0d at cycle %0d: tap %0d.%0d reads %h, neither old %h nor new %h", kind, cycles, word, d,
                           value, tap_read(old_tap), tap_read(new_tap)));
          model.set_tap_at(word, d, tap_of(value[17:0]));
          new_tap = fresh_tap(model.tap_at(word, d));
          write_okay(coefficient_address(word, d), tap_word(new_tap));
          model.set_tap_at(word, d, new_tap);
          wait_hclk(30);
          expect_word(coefficient_address(word, d), tap_read(new_tap));
        end else begin
          read_okay(TAU0 + 16'(4 * j), value);
          if (kind != 0) begin
            if (value !== 2) bench_failure($sformatf("R3 reset %0d at cycle %0d: TAU%0d reads %0d after rst_n", kind, cycles, j, value));
          end else if (value !== old_delay && value !== new_delay) begin
            bench_failure($sformatf("R3 hresetn at cycle %0d: TAU%0d reads %0d, neither %0d nor %0d", cycles, j, value, old_delay,
                           new_delay));
          end
          model.delay[j] = value;
          do new_delay = random_range(2, 320); while (new_delay == model.delay[j]);
          write_okay(TAU0 + 16'(4 * j), new_delay);
          model.delay[j] = new_delay;
          wait_hclk(30);
          expect_word(TAU0 + 16'(4 * j), new_delay);
          expect_word(coefficient_address(other_word, d), tap_read(model.tap_at(other_word, d)));
        end
        check_core_registers();
      end

    // R3, no replay of the last command after a reset of one domain
    note("R3, no replay after a reset of one domain");
    for (int parity = 0; parity < 2; parity++) begin
      if (parity) read_okay(TAU0, value);
      run_start();
      wait_hclk(random_range(1, 10));
      pause(random_real(0.0, hclk_period));
      core_reset_pulse();
      core_reset_settle();
      wait_core_ready();
      wait_hclk(40);
      expect_word(STATUS, 32'h1);
      expect_word(CTRL, 0);
      check_core_registers();

      run_start();
      if (parity) read_okay(TAU0, value);
      clear_flags(32'h1 << FRAME_ERR);
      foreach (beats[b]) beats[b] = '0;
      send_malformed(0, beats);
      wait_solver_idle();
      check_status(1'b1);
      wait_hclk(random_range(0, 3));
      pause(random_real(0.0, hclk_period));
      bus_reset_pulse();
      wait_hclk(20);
      expect_word(STATUS, 32'h1 | 32'h1 << RUNNING | 32'h1 << FRAME_ERR);
      clear_flags(32'h1 << FRAME_ERR);
      run_stop();
    end
  endtask

  task automatic section_r5();
    logic [31:0] value;
    note("R5, rst_n in every cycle of a coefficient write sequence");
    prepare_crossing();
    for (int cycles = 0; cycles < 120; cycles++) begin
      int word [4];
      int d [4];
      int old_tap [4];
      int new_tap [4];
      int start;
      word[0] = random_range(0, 503);
      word[1] = random_range(504, WORDS - 1);
      word[2] = random_range(1, WORDS - 1);
      word[3] = random_range(1, WORDS - 1);
      for (int w = 0; w < 4; w++) begin
        d[w] = random_range(0, 5);
        if (w > 0 && word[w] == word[0] && d[w] == d[0]) word[w] = (word[w] + 1) % WORDS;
      end
      if (word[3] == word[2] && d[3] == d[2]) word[3] = (word[3] + 1) % WORDS;
      for (int w = 0; w < 4; w++) begin
        old_tap[w] = model.tap_at(word[w], d[w]);
        new_tap[w] = fresh_tap(old_tap[w]);
      end
      wait_hclk(random_range(0, 2));
      start = clk_edges;
      for (int w = 0; w < 4; w++) void'(bus_post(1'b1, coefficient_address(word[w], d[w]), tap_word(new_tap[w]), EITHER));
      while (clk_edges < start + cycles / 2) @(posedge clk);
      if (cycles % 2 == 0) pause(clk_period - 0.1);
      else pause(clk_period * 0.5);
      core_reset_pulse();
      recover(1);
      for (int w = 0; w < 4; w++) begin
        read_okay(coefficient_address(word[w], d[w]), value);
        if (value !== tap_read(old_tap[w]) && value !== tap_read(new_tap[w]))
          bench_failure($sformatf("R5 rst_n at cycle %0d: tap %0d.%0d reads %h, neither old %h nor new %h", cycles / 2, word[w], d[w],
                         value, tap_read(old_tap[w]), tap_read(new_tap[w])));
        model.set_tap_at(word[w], d[w], tap_of(value[17:0]));
      end
      for (int d0 = 0; d0 < CONDUCTORS; d0++) begin
        expect_word(coefficient_address(0, d0), tap_read(model.tap_at(0, d0)));
        expect_word(coefficient_address(504, d0), tap_read(model.tap_at(504, d0)));
      end
    end
    verify_coefficients();
    check_core_registers();
  endtask

  task automatic test_crossing();
    bring_up();
    section_r4();
    section_r3();
    section_r5();
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] value;
    int response;
    bring_up();
    make_taps(REALISTIC);
    foreach (model.delay[j]) model.delay[j] = random_range(2, 40);
    load_coefficients();
    for (int round = 0; round < 12; round++) begin
      int kind = round % 3;
      load_delays();
      run_start();
      out_ready_percent = round % 2 ? 100 : 70;
      send_steps(random_range(2, 3), REALISTIC, 0, 2);
      wait_steps_done();
      send_steps(2, REALISTIC);
      wait_clk(random_range(0, 620));
      if (kind == 0) begin

        // hresetn alone, with a read in flight and an access in the first cycle after it
        void'(bus_post(1'b0, STEPS, '0, EITHER));
        wait_hclk(random_range(0, 4));
        pause(random_real(0.0, hclk_period));
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        pause(hclk_drive);
        void'(bus_post(1'b0, TAU0, '0, OKAY, 1'b1, model.delay[0]));
        void'(bus_post(1'b0, STATUS, '0, OKAY));
        hresetn = 1'b1;
        bus_drain();
        wait_steps_done();
        check_status(1'b1);
        check_steps_register();
        run_stop();
      end else if (round < 6) begin

        // rst_n held while the accesses that need the core are refused
        void'(bus_post(1'b0, STEPS, '0, EITHER));
        pause(random_real(0.0, clk_period));
        rst_n = 1'b0;
        if (kind == 2) begin
          fork
            bus_reset_pulse();
          join_none
        end
        pause(core_reset_length());
        wait_hclk(4);
        read_error(TAU0 + 16'(4 * random_range(0, 5)));
        write_error(CTRL, 32'h1);
        write_error(coefficient_address(random_range(0, WORDS - 1), random_range(0, 5)), 0);
        write_error(STATUS, STICKY);
        expect_word(ID, {24'h4644_01, 8'(groups)});
        read_okay(STATUS, value);
        if (value !== '0) bench_failure($sformatf("STATUS %h while rst_n is low", value));
        @(posedge hclk);
        pause(hclk_drive + 0.3);
        rst_n = 1'b1;
        void'(bus_post(1'b0, STEPS, '0, ERROR));
        bus_drain();
        core_reset_settle();
        wait_core_ready();
        read_okay(STEPS, value);
        if (value !== 0) bench_failure($sformatf("STEPS %0d after rst_n", value));
        check_core_registers();
        check_status(1'b0);
        foreach (model.delay[j]) model.delay[j] = random_range(2, 40);
      end else begin

        // rst_n alone or with hresetn, each at its minimum length
        void'(bus_post(1'b0, coefficient_address(random_range(0, WORDS - 1), 0), '0, EITHER));
        pause(random_real(0.0, clk_period));
        if (kind == 2) both_reset_pulse();
        else core_reset_pulse();
        core_reset_settle();
        wait_core_ready();
        bus_drain();
        check_core_registers();
        check_status(1'b0);
        check_steps_register();
        foreach (model.delay[j]) model.delay[j] = random_range(2, 40);
      end
    end
    out_ready_percent = 100;
    load_delays();
    run_start();
    send_steps(3, REALISTIC);
    wait_steps_done();
    check_status(1'b1);
    check_steps_register();
    run_stop();
  endtask

  // TEST: STOP
  task automatic test_stop();
    logic [31:0] value;
    int response;
    logic [143:0] beats [4];
    bring_up();
    make_taps(REALISTIC);
    foreach (model.delay[j]) model.delay[j] = random_range(2, 12);
    load_coefficients();
    load_delays();

    // BEATS 0 TO 2 HELD
    note("stop with beats 0 to 2 held");
    run_start();
    send_steps(3, REALISTIC);
    wait_steps_done();
    step_samples(3, REALISTIC, beats);
    send_step(beats, 0, 0, 1'b1);
    wait_beats_held(3);
    wait_clk(random_range(0, 500));
    run_stop();
    solver_flush = 1'b1;
    wait_clk(2);
    check_status(1'b0);
    check_steps_register();
    expect_word(CTRL, 0);
    write_okay(TAU0, model.delay[0]);

    // STOP AROUND A BEAT 3
    note("stop around a beat 3");
    for (int offset = -4; offset < 24; offset += 2) begin
      run_start();
      send_steps(2, REALISTIC);
      wait_steps_done();
      step_samples(2, REALISTIC, beats);
      send_step(beats, 0, 0, 1'b1);
      wait_beats_held(3);
      wait_clk(random_range(0, 100));
      solver_release = 1'b1;
      if (offset < 0) begin
        wait_clk(-offset);
      end else begin
        int limit = 0;
        while (good_steps < 3 && limit < 2000) begin
          wait_clk(1);
          limit++;
        end
        wait_clk(offset);
      end
      run_stop();
      solver_flush = 1'b1;
      wait_steps_done();
      check_status(1'b0);
      check_steps_register();
    end

    // STOP WITH THE EGRESS HELD
    note("stop with the egress held");
    run_start();
    send_steps(2, REALISTIC);
    wait_steps_done();
    out_ready_low = 1'b1;
    send_steps(1, REALISTIC);
    wait_solver_idle();
    for (int waited = 0; sol_out_valid !== 1'b1; waited++) begin
      if (waited > 2000) begin
        bench_failure("no egress beat after the step");
        break;
      end
      wait_clk(1);
    end
    wait_clk(random_range(1, 40));
    run_stop();
    wait_clk(random_range(10, 300));
    if (egress_expected.size() != 2) bench_failure("the egress register lost the step that the solver had not taken");
    out_ready_low = 1'b0;
    wait_steps_done();
    check_steps_register();

    // STOP DURING THE CLEAR AND DURING A BULK
    note("stop during the clear and during a bulk");
    for (int trial = 0; trial < 6; trial++) begin
      run_start();
      if (trial % 2 == 0) begin
        wait_clk(random_range(0, CLEAR_CYCLES));
      end else begin
        send_steps(random_range(1, 3), REALISTIC);
        wait_steps_done();
        wait_clk(random_range(1, 480));
      end
      run_stop();
      check_steps_register();
      run_start();
      send_steps(4, REALISTIC);
      wait_steps_done();
      check_steps_register();
      run_stop();
    end

    // RUN WRITES THAT CHANGE NOTHING
    note("run writes that change nothing");
    run_start();
    send_steps(2, REALISTIC);
    wait_steps_done();
    write_okay(CTRL, 32'h1);
    send_steps(2, REALISTIC);
    wait_steps_done();
    check_steps_register();
    run_stop();
    write_okay(CTRL, 32'h0);
    wait_hclk(10);
    check_status(1'b0);
    expect_word(CTRL, 0);

    // DELAY WRITES RACING A STOP
    note("delay writes racing a stop");
    run_start();
    send_steps(1, REALISTIC);
    wait_steps_done();
    write_error(TAU0 + 16'(4 * random_range(0, 5)), random_range(2, 320));
    begin
      int j = random_range(0, 5);
      int delay = random_range(2, 320);
      int tag;
      if (bulk_finished()) model.bulk_done();
      if (model.bulk_saturated) flags_maybe[SAT] = 1'b1;
      if (model.bulk_overflowed) flags_maybe[ACC_OVF] = 1'b1;
      stop_requested = 1'b1;
      step_timer_armed = 1'b0;
      control_value = 0;
      void'(bus_post(1'b1, CTRL, 32'h0, OKAY));
      tag = bus_post(1'b1, TAU0 + 16'(4 * j), delay, EITHER);
      bus_wait(tag, response, value);
      run_state = STOPPING;
      if (response == OKAY) model.delay[j] = delay;
      wait_stopped_state();
      expect_word(TAU0 + 16'(4 * j), model.delay[j]);
    end
    check_steps_register();
  endtask

  // TEST: FLOW
  task automatic test_flow();
    logic [143:0] beats [4];
    bring_up();
    make_taps(REALISTIC);
    foreach (model.delay[j]) model.delay[j] = random_range(2, 30);
    load_coefficients();
    load_delays();
    run_start();
    send_steps(3, REALISTIC);
    wait_steps_done();

    // BACK-PRESSURE
    note("back-pressure");
    for (int trial = 0; trial < 3; trial++) begin
      out_ready_low = 1'b1;
      send_steps(3, REALISTIC);
      wait_clk(random_range(200, 3000));
      out_ready_low = 1'b0;
      wait_steps_done();
    end
    out_ready_percent = 40;
    send_steps(8, REALISTIC, 0, 4);
    wait_steps_done();
    out_ready_percent = 100;
    check_steps_register();

    // MALFORMED STEPS
    note("malformed steps");
    for (int kind = 0; kind < 4; kind++) begin
      step_samples(total_steps, REALISTIC, beats);
      send_malformed(kind, beats);
      if (kind == 3) send_malformed(random_range(0, 3), beats);
      send_steps(2, REALISTIC);
      wait_steps_done();
      check_status(1'b1);
      check_steps_register();
      clear_flags(32'h1 << FRAME_ERR);
      check_status(1'b1);
    end
    send_steps(1, REALISTIC);
    step_samples(total_steps, REALISTIC, beats);
    send_malformed(random_range(0, 2), beats);
    send_steps(2, REALISTIC, 0, 3);
    wait_steps_done();
    check_steps_register();
    check_status(1'b1);
    clear_flags(32'h1 << FRAME_ERR);

    // EARLY AND LATE STEPS
    note("early and late steps");
    send_steps(4, REALISTIC, 0, 6);
    wait_steps_done();
    send_steps(3, REALISTIC, 700);
    wait_steps_done();
    check_status(1'b1);
    check_steps_register();
    run_stop();
    check_status(1'b0);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    int response;
    logic [15:0] unmapped [8] = '{16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0100, 16'h1000, 16'h4000, 16'h7FFC};
    bring_up();

    // ERROR CASES
    note("error cases");
    write_error(ID, 32'hFFFF_FFFF);
    write_error(STEPS, 32'h1234);
    expect_word(ID, {24'h4644_01, 8'(groups)});
    expect_word(STEPS, 0);
    for (int size = 0; size < 8; size++) begin
      if (size == WORD) continue;
      read_error(ID, 3'(size));
      read_error(TAU0, 3'(size));
      write_error(TAU0, 5, 3'(size));
      write_error(CTRL, 1, 3'(size));
      write_error(coefficient_address(3, 1), 7, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_error(ID + 16'(offset));
      read_error(STATUS + 16'(offset));
      write_error(TAU0 + 16'(offset), 7);
      write_error(CTRL + 16'(offset), 1);
      write_error(coefficient_address(5, 2) + 16'(offset), 9);
    end
    foreach (unmapped[u]) begin
      read_error(unmapped[u]);
      write_error(unmapped[u], 32'h5);
    end
    for (int j = 0; j < CONDUCTORS; j++) begin
      write_error(TAU0 + 16'(4 * j), 0);
      write_error(TAU0 + 16'(4 * j), 1);
      write_error(TAU0 + 16'(4 * j), 321);
      write_error(TAU0 + 16'(4 * j), 511);
    end
    expect_word(STATUS, 32'h1);
    check_core_registers();

    // DELAYS
    note("delays");
    for (int j = 0; j < CONDUCTORS; j++) begin
      write_okay(TAU0 + 16'(4 * j), 320);
      expect_word(TAU0 + 16'(4 * j), 320);
      write_okay(TAU0 + 16'(4 * j), 32'hFFFF_FE00 | (5 + j));
      model.delay[j] = 5 + j;
    end
    write_okay(TAU0 + 16'(4 * 2), 2);
    model.delay[2] = 2;
    check_core_registers();
    write_okay(CTRL, 32'hFFFF_FFFE);
    write_okay(STATUS, 32'hFFFF_FFFF);
    expect_word(CTRL, 0);
    expect_word(STATUS, 32'h1);

    // WHOLE COEFFICIENT WINDOW
    note("whole coefficient window");
    make_taps(FULL);
    load_coefficients();
    for (int word = 0; word < WORDS; word++)
      for (int d = 6; d < 8; d++) begin
        void'(bus_post(1'b0, coefficient_address(word, d), '0, ERROR));
        if (word % 16 == 0) void'(bus_post(1'b1, coefficient_address(word, d), random_word(), ERROR));
      end
    for (int word = WORDS; word < 1024; word++)
      for (int d = 0; d < 8; d++) begin
        void'(bus_post(1'b0, coefficient_address(word, d), '0, ERROR));
        void'(bus_post(1'b1, coefficient_address(word, d), random_word(), ERROR));
      end
    bus_drain();
    verify_coefficients();

    // BURSTS AND OTHER SLAVES
    note("bursts and other slaves");
    for (int j = 0; j < CONDUCTORS; j++)
      void'(bus_post(1'b0, TAU0 + 16'(4 * j), '0, OKAY, 1'b1, model.delay[j], WORD, 0, j == 0 ? NONSEQ : SEQ, j % 2));
    for (int trial = 0; trial < 24; trial++) begin
      int word = random_range(0, WORDS - 1);
      int d = random_range(0, 5);
      void'(bus_post_other(random_range(0, 5), random_word() % 2));
      if (trial % 3 == 0) void'(bus_post(1'b0, ID, '0, OKAY, 1'b1, {24'h4644_01, 8'(groups)}));
      else void'(bus_post(1'b0, coefficient_address(word, d), '0, OKAY, 1'b1, tap_read(model.tap_at(word, d)), WORD,
                          random_range(0, 1)));
    end
    bus_drain();

    // WHILE RUNNING
    note("accesses while running");
    run_start();
    write_error(TAU0 + 16'(4 * random_range(0, 5)), 100);
    delay_reads_while_running();
    read_error(coefficient_address(random_range(0, WORDS - 1), random_range(0, 5)));
    write_error(coefficient_address(7, 3), fresh_tap(model.tap_at(7, 3)));
    write_error(STEPS, 0);
    write_error(ID, 0);
    write_okay(CTRL, 32'h1);
    send_steps(5, MODERATE);
    wait_steps_done();
    check_steps_register();
    check_status(1'b1);
    run_stop();
    expect_word(coefficient_address(7, 3), tap_read(model.tap_at(7, 3)));
    check_core_registers();
    check_steps_register();
  endtask

  // TEST: LIMITS
  task automatic test_limits();
    logic [143:0] beats [4];
    int values [CONDUCTORS];
    line_model old;
    bring_up();

    // ADMITTANCE DRIVES h TO BOTH RAILS
    note("h saturated by admittance");
    make_taps(QUIET);
    for (int d = 0; d < CONDUCTORS; d++) model.admittance[d][d][0] = d % 2 ? -131072 : 131071;
    load_coefficients();
    run_start();
    send_steps(3, FULL);
    wait_steps_done();
    check_status(1'b1);
    if (!model.saturated) bench_failure("bench: the admittance case did not saturate");
    clear_flags(32'h1 << SAT);
    check_status(1'b1);
    run_stop();

    // REFLECTED WAVE PAST THE RAIL
    note("w saturated");
    old = copy_taps();
    make_taps(QUIET);
    for (int d = 0; d < CONDUCTORS; d++) model.propagation[d][d][0] = 655;
    update_coefficients(old);
    run_start();
    for (int n = 0; n < 6; n++) begin
      foreach (values[c]) values[c] = 8388607 - random_range(0, 2000);
      for (int b = 0; b < 4; b++) beats[b] = b % 2 ? beat_of(values) : '0;
      send_step(beats);
    end
    wait_steps_done();
    check_status(1'b1);
    if (!model.saturated) bench_failure("bench: the wave case did not saturate");
    run_stop();
    clear_flags(STICKY);
    check_status(1'b0);

    // ACCUMULATOR OVERFLOW
    note("accumulator overflow");
    old = copy_taps();
    foreach (model.propagation[d, j, k]) model.propagation[d][j][k] = 131071;
    foreach (model.admittance[d, j, k]) model.admittance[d][j][k] = random_range(-131072, 131071);
    update_coefficients(old);
    run_start();
    for (int n = 0; n < 48; n++) begin
      foreach (values[c]) values[c] = -8388608;
      for (int b = 0; b < 4; b++) beats[b] = b % 2 ? beat_of(values) : random_beat(TEST_STREAM);
      send_step(beats);
    end
    wait_steps_done();
    wait_clk(step_limit + 40);
    check_status(1'b1);
    if (!model.overflowed) bench_failure("bench: the overflow case did not wrap");
    clear_flags(32'h1 << ACC_OVF);
    check_status(1'b1);
    clear_flags(32'h1 << SAT);
    check_status(1'b1);
    send_steps(2, FULL);
    wait_steps_done();
    wait_clk(step_limit + 40);
    check_status(1'b1);

    // FLAGS THROUGH hresetn AND rst_n
    note("flags through hresetn and rst_n");
    pause(random_real(0.0, hclk_period));
    bus_reset_pulse();
    wait_hclk(12);
    check_status(1'b1);
    check_steps_register();
    run_stop();
    core_reset_pulse();
    core_reset_settle();
    wait_core_ready();
    check_status(1'b0);
    check_core_registers();

    // FULL-RANGE SAMPLES ON RANDOM TAPS
    note("full-range samples on random taps");
    old = copy_taps();
    make_taps(FULL);
    foreach (model.delay[j]) model.delay[j] = random_range(2, 6);
    update_coefficients(old);
    load_delays();
    run_start();
    send_steps(12, FULL, 0, 2);
    wait_steps_done();
    wait_clk(step_limit + 40);
    check_status(1'b1);
    run_stop();
  endtask

  // CLOCKS
  // clk edges fall on picoseconds 1 modulo 4 and hclk edges on 3 modulo 4, and every other delay of the bench ends
  // on an even picosecond. No process then starts waiting on a clock in the time step of an edge, where one
  // simulator loses that edge for the processes already waiting on it.
  bit settings_read = 1'b0;
  longint clk_half_ps = 3908;
  longint hclk_start_ps = 3;

  initial begin : core_clock
    wait (settings_read);
    #0.001;
    forever begin
      #(real'(clk_half_ps) / 1000.0);
      clk = ~clk;
      if (!clk) clk_falls_made++;
    end
  end

  initial begin : fabric_clock
    wait (settings_read);
    #(real'(hclk_start_ps) / 1000.0);
    forever begin
      #(hclk_period * 0.5);
      hclk = ~hclk;
      if (!hclk) hclk_falls_made++;
    end
  end

  time_grid grid = new();

  task automatic pause(real delay);
    #(grid.after($realtime, delay));
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("step_limit=%d", step_limit));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case_groups=%d", case_groups));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    foreach (streams[s]) streams[s] = new(64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 4 + 64'(s) + 1));
    stimulus = new(streams[TEST_STREAM]);
    hclk_phase = random_real(0.0, hclk_period);
    clk_half_ps = 4 * ((longint'(clk_period * 1000.0) + 4) / 8);
    clk_period = real'(2 * clk_half_ps) / 1000.0;
    hclk_start_ps = 4 * (longint'(hclk_phase * 1000.0) / 4) + 3;
    hclk_phase = real'(hclk_start_ps) / 1000.0;
    clk_drive = clk_period * 0.25;
    model = new(2);
    settings_read = 1'b1;
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "waves": test_waves();
      "crossing": test_crossing();
      "r1", "r2", "r3", "r4", "r5", "r6": begin
        bring_up();
        case (test_name)
          "r1": section_r1();
          "r2": section_r2();
          "r3": section_r3();
          "r4": section_r4();
          "r5": section_r5();
          default: section_r6();
        endcase
      end
      "resets": test_resets();
      "stop": test_stop();
      "flow": test_flow();
      "registers": test_registers();
      "limits": test_limits();
      default: bench_failure($sformatf("unknown test %s", test_name));
    endcase
    wait_hclk(4);
    conclude();
  end

  // WATCHDOG
  real limit_ns = 8.0e6;

  initial begin : watchdog
    void'($value$plusargs("limit_ns=%f", limit_ns));
    pause(limit_ns);
    bench_failure($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    conclude();
  end

endmodule
