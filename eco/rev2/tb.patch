--- a/tb/fdl_tb.sv
+++ b/tb/fdl_tb.sv
@@ -20,7 +20,9 @@
   localparam logic [15:0] STATUS = 16'h0008;
   localparam logic [15:0] STEPS = 16'h000C;
   localparam logic [15:0] TAU0 = 16'h0010;
+  localparam logic [15:0] DROPS = 16'h0028;
   localparam logic [15:0] COEF = 16'h8000;
+  localparam logic [23:0] ID_UPPER = 24'h4644_02;     // ID[31:8], revision 2
   localparam int CORE_READY = 0;
   localparam int RUNNING = 1;
   localparam int ACC_OVF = 8;
@@ -34,6 +36,7 @@
   localparam int CLEAR_CYCLES = 512;
   localparam int BUS_WAIT_LIMIT = 80;
   localparam int NEVER = 32'h3FFF_FFFF;
+  localparam int DROPS_MAX = 16'hFFFF;
 
   typedef enum int {STOPPED, ACTIVE, STOPPING} run_phase;
 
@@ -238,6 +241,7 @@
   int bulk_words = 504;
   int control_value = 0;                      // CTRL as last written since the core reset
   bit frame_error_expected = 1'b0;
+  int drops_expected = 0;                     // DROPS as counted at the ports
   logic [31:0] flags_maybe = '0;              // flags that an abandoned bulk may have set
   bit case_mode = 1'b0;                       // egress expectations come from a case file
   logic [143:0] case_expect [$];
@@ -329,6 +333,7 @@
     step_timer_armed = 1'b0;
     stalled_before = 1'b0;
     frame_error_expected = 1'b0;
+    drops_expected = 0;
     flags_maybe = '0;
     good_steps = 0;
     control_value = 0;
@@ -476,6 +481,7 @@
         if (sol_in_last === 1'b1) begin
           frame_error_expected = 1'b1;
           malformed_steps++;
+          if (drops_expected < DROPS_MAX) drops_expected++;
           beat_count = 0;
           frame_end_edge = upcoming;
           step_timer_armed = 1'b0;
@@ -488,6 +494,7 @@
         end else begin
           frame_error_expected = 1'b1;
           malformed_steps++;
+          if (drops_expected < DROPS_MAX) drops_expected++;
           step_timer_armed = 1'b0;
         end
         beat_count = 0;
@@ -907,9 +914,16 @@
       solver_queue.push_back('{beats[b], b == 3, b == 0 ? 0 : gap, b == 3 ? cadence : 0, b == 3 && hold});
   endtask
 
-  // Sends beats 0 to kind with sol_in_last on beat kind, or four beats with no sol_in_last for kind 3.
-  task automatic send_malformed(int kind, logic [143:0] beats [4]);
-    for (int b = 0; b <= kind; b++) solver_queue.push_back('{beats[b], b == kind && kind < 3, 0, 0, 1'b0});
+  // Sends beats 0 to kind with sol_in_last on beat kind, or four beats with no sol_in_last for kind 3, whose
+  // beat 3 can wait for solver_release.
+  task automatic send_malformed(int kind, logic [143:0] beats [4], bit hold = 1'b0);
+    for (int b = 0; b <= kind; b++) solver_queue.push_back('{beats[b], b == kind && kind < 3, 0, 0, b == 3 && hold});
+  endtask
+
+  // Single beats with sol_in_last, each a malformed step, which the link takes one a cycle.
+  task automatic send_drops(int count);
+    logic [143:0] beat = random_beat(TEST_STREAM);
+    repeat (count) solver_queue.push_back('{beat, 1'b1, 0, 0, 1'b0});
   endtask
 
   task automatic send_steps(int count, int style, int cadence = 0, int gap_limit = 0);
@@ -975,6 +989,7 @@
     run_ready_edge = NEVER;
     step_timer_armed = 1'b0;
     observed.delete();
+    drops_expected = 0;
     control_value = 1;
     write_okay(CTRL, 32'h1);
     run_ready_edge = clk_edges + 16;
@@ -1055,9 +1070,44 @@
     expect_word(STEPS, good_steps);
   endtask
 
+  task automatic check_drops_register();
+    expect_word(DROPS, drops_expected);
+  endtask
+
   task automatic check_core_registers();
     expect_word(CTRL, control_value);
     for (int j = 0; j < CONDUCTORS; j++) expect_word(TAU0 + 16'(4 * j), model.delay[j]);
+    check_drops_register();
+  endtask
+
+  // The core samples DROPS after the address phase is taken and before the read completes. The bench's counts at
+  // those two points therefore bound the value, whatever drops race the read.
+  task automatic check_drops_racing();
+    int tag = bus_post(1'b0, DROPS);
+    int low;
+    int response;
+    logic [31:0] value;
+    for (int waited = 0; waited < 20000 && !bus_started.exists(tag) && !bus_result.exists(tag); waited++) @(posedge clk);
+    low = drops_expected;
+    bus_wait(tag, response, value);
+    if (response == OKAY && (value[31:16] !== '0 || int'(value[15:0]) < low || int'(value[15:0]) > drops_expected))
+      bench_failure($sformatf("DROPS %h while the count went from %0d to %0d", value, low, drops_expected));
+  endtask
+
+  // Reads DROPS at random while the solver queue drains and the steps sent are done. The gaps come from the bus
+  // stream, so that the number of reads leaves the test stream as it was.
+  task automatic drops_reads_during_traffic(int gap_limit, int limit = 0);
+    bit reading = 1'b1;
+    fork
+      begin
+        wait_steps_done(limit);
+        reading = 1'b0;
+      end
+      while (reading) begin
+        wait_hclk(random_range(0, gap_limit, BUS_STREAM));
+        check_drops_racing();
+      end
+    join
   endtask
 
   // BRING-UP
@@ -1080,7 +1130,7 @@
     core_reset_settle();
     wait_core_ready();
     read_okay(ID, value);
-    if (value[31:8] !== 24'h4644_01) bench_failure($sformatf("ID %h, expected 464401 in bits 31 to 8", value));
+    if (value[31:8] !== ID_UPPER) bench_failure($sformatf("ID %h, expected %h in bits 31 to 8", value, ID_UPPER));
     groups = value[7:0];
     if (groups < 1 || groups > 3 || 6 % groups != 0) begin
       bench_failure($sformatf("ID gives GROUPS %0d", groups));
@@ -1094,6 +1144,7 @@
     expect_word(CTRL, 0);
     expect_word(STATUS, 32'h1);
     expect_word(STEPS, 0);
+    expect_word(DROPS, 0);
     for (int j = 0; j < CONDUCTORS; j++) expect_word(TAU0 + 16'(4 * j), 2);
   endtask
 
@@ -1552,6 +1603,7 @@
   task automatic test_resets();
     logic [31:0] value;
     int response;
+    logic [143:0] beats [4];
     bring_up();
     make_taps(REALISTIC);
     foreach (model.delay[j]) model.delay[j] = random_range(2, 40);
@@ -1563,6 +1615,8 @@
       out_ready_percent = round % 2 ? 100 : 70;
       send_steps(random_range(2, 3), REALISTIC, 0, 2);
       wait_steps_done();
+      step_samples(total_steps, REALISTIC, beats);
+      send_malformed(random_range(0, 3), beats);
       send_steps(2, REALISTIC);
       wait_clk(random_range(0, 620));
       if (kind == 0) begin
@@ -1581,6 +1635,7 @@
         wait_steps_done();
         check_status(1'b1);
         check_steps_register();
+        check_drops_register();
         run_stop();
       end else if (round < 6) begin
 
@@ -1599,7 +1654,7 @@
         write_error(CTRL, 32'h1);
         write_error(coefficient_address(random_range(0, WORDS - 1), random_range(0, 5)), 0);
         write_error(STATUS, STICKY);
-        expect_word(ID, {24'h4644_01, 8'(groups)});
+        expect_word(ID, {ID_UPPER, 8'(groups)});
         read_okay(STATUS, value);
         if (value !== '0) bench_failure($sformatf("STATUS %h while rst_n is low", value));
         @(posedge hclk);
@@ -1665,6 +1720,7 @@
     wait_clk(2);
     check_status(1'b0);
     check_steps_register();
+    check_drops_register();
     expect_word(CTRL, 0);
     write_okay(TAU0, model.delay[0]);
 
@@ -1694,6 +1750,7 @@
       wait_steps_done();
       check_status(1'b0);
       check_steps_register();
+      check_drops_register();
     end
 
     // STOP WITH THE EGRESS HELD
@@ -1818,6 +1875,7 @@
       wait_steps_done();
       check_status(1'b1);
       check_steps_register();
+      check_drops_register();
       clear_flags(32'h1 << FRAME_ERR);
       check_status(1'b1);
     end
@@ -1827,6 +1885,52 @@
     send_steps(2, REALISTIC, 0, 3);
     wait_steps_done();
     check_steps_register();
+    check_drops_register();
+    check_status(1'b1);
+    clear_flags(32'h1 << FRAME_ERR);
+
+    // WRITES TO DROPS
+    note("writes to DROPS");
+    write_error(DROPS, 32'h0);
+    write_error(DROPS, random_word() | 32'h1);
+    check_drops_register();
+
+    // DROPPED STEPS WHILE THE ARRAY WAITS
+    // The bulk is done and the group clocks are stopped, so a count behind a group's clock gate misses these.
+    note("dropped steps while the array waits for beat 3");
+    wait_clk(step_limit + 40);
+    for (int kind = 0; kind < 4; kind++) begin
+      step_samples(total_steps, REALISTIC, beats);
+      send_malformed(kind, beats, 1'b1);
+      if (kind == 3) begin
+        wait_beats_held(3);
+        wait_clk(random_range(1, 400));
+        solver_release = 1'b1;
+      end
+      wait_solver_idle();
+      check_drops_register();
+    end
+    send_steps(2, REALISTIC);
+    wait_steps_done();
+    check_steps_register();
+    check_drops_register();
+    clear_flags(32'h1 << FRAME_ERR);
+
+    // READS OF DROPS DURING TRAFFIC
+    note("reads of DROPS during traffic");
+    out_ready_percent = 70;
+    for (int n = 0; n < 40; n++) begin
+      if (random_range(0, 2) == 0) begin
+        step_samples(total_steps, REALISTIC, beats);
+        send_malformed(random_range(0, 3), beats);
+      end else begin
+        send_steps(1, REALISTIC, 0, 3);
+      end
+    end
+    drops_reads_during_traffic(30);
+    out_ready_percent = 100;
+    check_steps_register();
+    check_drops_register();
     check_status(1'b1);
     clear_flags(32'h1 << FRAME_ERR);
 
@@ -1846,19 +1950,23 @@
   task automatic test_registers();
     logic [31:0] value;
     int response;
-    logic [15:0] unmapped [8] = '{16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0100, 16'h1000, 16'h4000, 16'h7FFC};
+    logic [143:0] beats [4];
+    logic [15:0] unmapped [8] = '{16'h002C, 16'h0030, 16'h0034, 16'h0040, 16'h0100, 16'h1000, 16'h4000, 16'h7FFC};
     bring_up();
 
     // ERROR CASES
     note("error cases");
     write_error(ID, 32'hFFFF_FFFF);
     write_error(STEPS, 32'h1234);
-    expect_word(ID, {24'h4644_01, 8'(groups)});
+    write_error(DROPS, 32'hFFFF_FFFF);
+    expect_word(ID, {ID_UPPER, 8'(groups)});
     expect_word(STEPS, 0);
+    expect_word(DROPS, 0);
     for (int size = 0; size < 8; size++) begin
       if (size == WORD) continue;
       read_error(ID, 3'(size));
       read_error(TAU0, 3'(size));
+      read_error(DROPS, 3'(size));
       write_error(TAU0, 5, 3'(size));
       write_error(CTRL, 1, 3'(size));
       write_error(coefficient_address(3, 1), 7, 3'(size));
@@ -1866,6 +1974,7 @@
     for (int offset = 1; offset < 4; offset++) begin
       read_error(ID + 16'(offset));
       read_error(STATUS + 16'(offset));
+      read_error(DROPS + 16'(offset));
       write_error(TAU0 + 16'(offset), 7);
       write_error(CTRL + 16'(offset), 1);
       write_error(coefficient_address(5, 2) + 16'(offset), 9);
@@ -1924,7 +2033,7 @@
       int word = random_range(0, WORDS - 1);
       int d = random_range(0, 5);
       void'(bus_post_other(random_range(0, 5), random_word() % 2));
-      if (trial % 3 == 0) void'(bus_post(1'b0, ID, '0, OKAY, 1'b1, {24'h4644_01, 8'(groups)}));
+      if (trial % 3 == 0) void'(bus_post(1'b0, ID, '0, OKAY, 1'b1, {ID_UPPER, 8'(groups)}));
       else void'(bus_post(1'b0, coefficient_address(word, d), '0, OKAY, 1'b1, tap_read(model.tap_at(word, d)), WORD,
                           random_range(0, 1)));
     end
@@ -1940,9 +2049,13 @@
     write_error(STEPS, 0);
     write_error(ID, 0);
     write_okay(CTRL, 32'h1);
+    step_samples(0, MODERATE, beats);
+    send_malformed(random_range(0, 3), beats);
     send_steps(5, MODERATE);
     wait_steps_done();
+    write_error(DROPS, 32'h0);
     check_steps_register();
+    check_drops_register();
     check_status(1'b1);
     run_stop();
     expect_word(coefficient_address(7, 3), tap_read(model.tap_at(7, 3)));
@@ -2029,6 +2142,46 @@
     check_status(1'b0);
     check_core_registers();
 
+    // DROPPED-STEP COUNT AT ITS LIMIT
+    note("dropped-step count at its limit");
+    run_start();
+    send_drops(DROPS_MAX - 1);
+    drops_reads_during_traffic(20, 2 * DROPS_MAX);
+    check_drops_register();
+    send_drops(1);
+    wait_solver_idle();
+    check_drops_register();
+    for (int kind = 0; kind < 4; kind++) begin
+      step_samples(0, QUIET, beats);
+      send_malformed(kind, beats);
+      wait_solver_idle();
+    end
+    check_drops_register();
+    write_error(DROPS, 32'h0);
+    check_drops_register();
+    check_status(1'b1);
+    clear_flags(32'h1 << FRAME_ERR);
+    check_drops_register();
+
+    // CLEARS OF THE COUNT
+    note("DROPS through hresetn, a stop, a run start and rst_n");
+    pause(random_real(0.0, hclk_period));
+    bus_reset_pulse();
+    wait_hclk(12);
+    check_drops_register();
+    run_stop();
+    check_drops_register();
+    run_start();
+    check_drops_register();
+    send_drops(random_range(1, 9));
+    wait_solver_idle();
+    check_drops_register();
+    pause(random_real(0.0, clk_period));
+    core_reset_pulse();
+    core_reset_settle();
+    wait_core_ready();
+    check_core_registers();
+
     // FULL-RANGE SAMPLES ON RANDOM TAPS
     note("full-range samples on random taps");
     old = copy_taps();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -45,13 +45,19 @@
                                 two cycles, OKAY or ERROR as the register table says, read data
                                 against the register mirror, ``hrdata`` zero outside the cycle that
                                 completes an OKAY read, ``hreadyout`` high during ``hresetn``
-Registers                       ID, reset values, CTRL as last written, TAU mirror, STEPS against the
-                                steps taken, STATUS against the model's flags and FRAME_ERR
+Registers                       ID with revision 0x02, reset values, CTRL as last written, TAU mirror,
+                                STEPS against the steps taken, DROPS against the malformed steps taken,
+                                STATUS against the model's flags and FRAME_ERR
+Dropped steps                   DROPS counts each malformed step once, with FRAME_ERR set or not, holds
+                                at 0xFFFF, is cleared by a run start and by ``rst_n`` but not by
+                                ``hresetn``, a stop or a FRAME_ERR clear, and a write to it gets ERROR
 Unknown values                  no X or Z on any output but ``scan_out`` (four-state simulation)
 ==============================  ======================================================================
 
 A bench flag that the model cannot decide, because a stop abandoned a bulk that would have set it, is masked until it is cleared.
 
+The bench counts the malformed steps that it transfers, and DROPS is read against that count once the link is quiet. A read of DROPS that races dropped steps returns the count at some instant of its transfer. It is therefore checked to lie between the bench's count when its address phase is taken and its count when it completes, with bits [31:16] zero. The core samples the count more than one ``hclk`` cycle after the address phase, so a step dropped just before the address phase is already in the value.
+
 Two behaviours are out of the bench's reach, because it sees only the ports, and the sign-off command refuses a bench that reaches inside the design. The clock-gate enable of a MAC group changes power alone. Every register behind the gate loads only on an accumulate or a partial beat, is refilled before it is next used, or, like a lane's overflow flag, is already clear when the gate closes. A group clock left running while the group is idle therefore shows at no output. The Specification gives no rule for when a group's clock runs beyond the synchronous reset of its enable, so there is also nothing to check the enable against.
 
 A command that the core half of the crossing issues in the cycle in which it sees hresetn is dropped, while one issued a cycle earlier is applied. Section R3 asserts hresetn alone in each of 26 clk cycles after a write's address phase, so it meets that cycle, and the bridge's assertion ``no_command_in_reset`` fails there if the command is not dropped. A command that is not dropped is applied once with its own data, which the Interface document allows for a write cut off by hresetn, so R3 accepts the old or the new value. The sign-off mutants are simulated without assertions, so a lost reset of the command's valid flag goes uncaught there.
@@ -64,31 +70,39 @@
 ===========================  =======================================================================  ======
 Run                          Content                                                                   Time
 ===========================  =======================================================================  ======
-``test=workload``            520 steps at the 640-cycle cadence, beats 0 to 2 early, realistic taps     2.5 s
+``test=workload``            520 steps at the 640-cycle cadence, beats 0 to 2 early, realistic taps   1.9 s
                              and sinusoidal samples, delays from 2 to 320 (the wave ring wraps),
                              register reads while running
-``test=vectors``             the model cases ``random``, ``r1`` and ``saturate`` from tests/cases,      4.0 s
-                             egress against ``expect.hex`` and flags against ``flags.hex``; the bench
-                             model is cross-checked against the same files; a missing file fails
-``test=waves``               R1, R2 and R6 (sections ``r1``, ``r2``, ``r6``)                             0.6 s
-``test=crossing``            R4, R3 and R5 (sections ``r4``, ``r3``, ``r5``)                             1.3 s
-``test=crossing +seed=2``    the same at another hclk phase                                             2.5 s
-``test=resets``              hresetn alone, rst_n alone and both in mid-traffic, accesses while         0.6 s
-                             rst_n is low and in the first cycle after each reset
-``test=resets +seed=2``      the same at other positions in the step                                    0.6 s
-``test=stop``                stop with beats 0 to 2 held, around beat 3, with the egress held, during   0.7 s
-                             the clear and during a bulk, run writes that change nothing, a delay
-                             write racing a stop
-``test=flow``                back-pressure, malformed steps (sol_in_last on beat 0, 1 or 2, or          0.7 s
-                             missing on beat 3) and FRAME_ERR, early and late steps
-``test=registers``           every ERROR case of the register table, delays 2 and 320, the whole        1.9 s
+``test=vectors``             the model cases ``random``, ``r1`` and ``saturate`` from tests/cases,    3.1 s
+                             egress against ``expect.hex`` and flags against ``flags.hex``; the
+                             bench model is cross-checked against the same files; a missing file
+                             fails
+``test=waves``               R1, R2 and R6 (sections ``r1``, ``r2``, ``r6``)                          1.0 s
+``test=crossing``            R4, R3 and R5 (sections ``r4``, ``r3``, ``r5``)                          2.1 s
+``test=crossing +seed=2``    the same at another hclk phase                                           1.4 s
+``test=resets``              hresetn alone, rst_n alone and both in mid-traffic after a malformed     1.0 s
+                             step, accesses while rst_n is low and in the first cycle after each
+                             reset, DROPS kept by hresetn and cleared by rst_n
+``test=resets +seed=2``      the same at other positions in the step                                  0.8 s
+``test=stop``                stop with beats 0 to 2 held, around beat 3, with the egress held,        0.7 s
+                             during the clear and during a bulk, run writes that change nothing, a
+                             delay write racing a stop; beats dropped by a stop leave DROPS at zero
+``test=flow``                back-pressure, malformed steps (sol_in_last on beat 0, 1 or 2, or        0.8 s
+                             missing on beat 3), FRAME_ERR and DROPS after each, writes to DROPS,
+                             malformed steps while the array waits for beat 3, DROPS read while
+                             steps and malformed steps flow, early and late steps
+``test=registers``           every ERROR case of the register table, delays 2 and 320, the whole      2.2 s
                              coefficient window written and read back, bursts, a second slave,
-                             accesses while running, STEPS
-``test=limits``              SAT from h and from w, ACC_OVF from wrapping lanes, sticky flags and       1.5 s
-                             write-one-to-clear, flags through hresetn and rst_n, full-range samples
-``test=stop +seed=2``        the stop run at other offsets                                              1.4 s
+                             accesses while running, STEPS, DROPS and a write to it while running
+``test=limits``              SAT from h and from w, ACC_OVF from wrapping lanes, sticky flags and     2.1 s
+                             write-one-to-clear, flags through hresetn and rst_n, 65,539 malformed
+                             steps of one beat with DROPS read meanwhile and held at 0xFFFF, DROPS
+                             through hresetn, a stop, a run start and rst_n, full-range samples
+``test=stop +seed=2``        the stop run at other offsets                                            1.2 s
 ===========================  =======================================================================  ======
 
+The malformed steps of the limits run take one ``clk`` cycle each, so the count reaches its limit in about 66,000 cycles, 0.51 ms of simulated time.
+
 The design review findings map to sections as follows. Each section can also be run alone as ``+test=r1`` to ``+test=r6``.
 
 =======  =========================================================================================
@@ -108,6 +122,8 @@
 R6       a step queued before the run start, steps sent early, beat 3 held for up to 700 cycles
 =======  =========================================================================================
 
+Design-review findings R15 and R16 are covered in runs rather than sections. R15, a write to DROPS that must get ERROR and leave the count, is checked in the flow, registers and limits runs with a nonzero count. R16, drops that a count clocked behind a MAC group's clock gate would miss, is checked in the flow run by malformed steps of each kind sent once the bulk is done, the kind with beat 3 held back until the array has waited up to 400 cycles for it.
+
 Figures
 -------
 
