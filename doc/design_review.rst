Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Each finding below is kept with its failing case, its severity, the fix that went into the plan, and the test or run that covers it. Bench runs are named by their ``+test`` argument (see ``tb/README.rst``). Layout runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The incident wave was overwritten one step before use. With tau = 2, stored 2H[0][0][0] = 1.0 and i[A][0](0) = 1000, the plan gave w[B][0](1) = 500 where the equations give 0.
     - high
     - Two q banks selected by step parity.
     - Bench run ``test=waves`` (section r1), and the model case ``r1`` in ``test=vectors``.
   * - R2
     - The first read of the newest wave (tau = 2, k = 0) was named as k = 1, so an interlock built for k = 1 would read w(n-480).
     - low
     - Each group's first history read is issued after the step's wave write.
     - Bench run ``test=waves`` (section r2, tau = 2 on sources 0 and 3) and an RTL assertion in the sequencer.
   * - R3
     - A reset of one domain alone left the toggle pair of a crossing out of step, so the core saw a new request with reset data, or replayed the last command.
     - high
     - Every crossing register is reset by either reset, and the AHB side issues nothing until the core reports that it is out of reset.
     - Bench runs ``test=crossing`` (section r3) and ``test=resets``.
   * - R4
     - With hresetn behind a synchronizer, a write in the first cycle after release was lost while the bus saw OKAY.
     - medium
     - hresetn is used directly in the hclk domain and timed as an AHB input.
     - Bench run ``test=crossing`` (section r4).
   * - R5
     - rst_n asserted just before the edge that presents a coefficient write changed the address and enables inside the SRAM's setup window.
     - medium
     - Both edges of rst_n pass through the synchronizer.
     - Bench run ``test=crossing`` (section r5, reset in each of 60 cycles of a write sequence, then read-back).
   * - R6
     - The first step after a run start waited behind the clear and the first bulk, about 1,030 cycles, and missed the latency.
     - low
     - Beat 3 is accepted only once the bulk is done, so latency counts from acceptance.
     - Bench run ``test=waves`` (section r6).
   * - R7
     - Twelve lanes of about 31,000 um2 with their capture registers filled a 390 um band to 67 to 81%.
     - high
     - Taller lane bands, with the spine taking the overflow.
     - Placement density per band in run place-a (``runs/first_placement.rst``): a placed lane is about 45,000 um2, so the bands run at 44 to 50% and the spine takes about half of each group's registers.
   * - R8
     - Back-to-back SRAM rows put the macros' Metal2 0.05 um apart against 0.21 um, and abutted macros left 0.12 um Metal1 gaps.
     - medium
     - One blocked site row (3.78 um) between back-to-back rows and a gap between the macros of a row.
     - DRC of the GDS in the whole sign-off runs run15, run18, the clean rebuild of e60377b and the release build of 6b30b87, fdl and fdl_eco (no marker). The floorplan check holds the gaps on every placement and on the routed layout of fdl_eco.
   * - R9
     - Hold into the SRAMs binds at both corners, and the clock lead does not cover it at the fast corner.
     - medium
     - One delay cell budgeted on each driven SRAM input, and hold repair into the SRAMs with a 0.1 ns margin.
     - Hold at both corners after the tree, after routing and at sign-off. Release build of 6b30b87: +0.099 ns at 40 ps in every mode and corner with hold cells at 1.08% of cell area, and +0.094 ns at 60 ps in fdl_eco with 1.18%.
   * - R10
     - Metal5 straps over the pin band alone left VDDARRAY! open.
     - high
     - Metal5 strap pairs over the full macro height.
     - Sign-off grid and ir checks on run15, run18, the clean rebuild of e60377b and the release build of 6b30b87, fdl and fdl_eco (pass).
   * - R11
     - The block took the whole IR limit, while the drops of the levels add.
     - medium
     - The grid is sized for 2% from the chip's TopMetal2 feed points, against the 3% limit.
     - Sign-off ir with feed points on every TopMetal1 strap at a 200 um TopMetal2 pitch: 0.12% (1.48 mV) on run15, 0.101% (1.21 mV) on the clean rebuild of e60377b, 0.118% (1.41 mV) on the release build of 6b30b87.
   * - R12
     - Band B's west edge carried about 1,090 signals against about 1,150 usable tracks.
     - medium
     - Partials move to the combiner in three beats of 192 bits a group.
     - The band-mouth table of every global route (``runs/global_route_overflow.rst``): band B's Metal3 mouth at 82 to 90%, Metal5 at 70 to 80% (82% and 80% on the clean rebuild of e60377b). Band C's mouth is the fullest, at 98% on Metal3 and 102% on Metal5 of the tracks left after the layer adjustment on the clean rebuild (119% and 106% on run18), and it routes clean, as does every layout since, the release build of 6b30b87 included (0 router violations, 423 gcell edges over the adjusted capacity and none short of real tracks).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - hresetn alone clears the request toggle while the core still holds 1. If the core resolves the toggle before it sees the reset, it executes a false request with data that is being cleared. A core reset during a pending write clears the acknowledge, and the bus gets OKAY for a lost write. RTL simulation gives both synchronizers equal delay, so tests alone do not show it.
     - high
     - Each side holds its half of the crossing in reset while it sees either reset. The toggles pass through two more stages than the reset indication and are ignored while it is seen. The held data has no reset.
     - Bench runs ``test=resets`` and ``test=crossing``, and assertions in the bridge and the slave. A scratch simulation with a synchronizer model that resolves late at random passed 200 seeds, but it is not part of the project.
   * - S2
     - An asynchronous clear of the SRAM address and control registers, arriving late through the reset tree, moves A_ADDR inside the SRAM's hold window. Timing analysis does not follow reset-to-Q arcs, so nothing reports it.
     - high
     - Registers that drive SRAM inputs and clock-gate enables are reset synchronously, so ordinary setup and hold checks cover the reset.
     - Bench run ``test=crossing`` (section r5), and setup and hold on those registers' D inputs at both corners in every sign-off run.
   * - S3
     - The point at which a run stops was undefined. Completing the step could wait forever for beat 3, and stopping at once left beats 0 to 2 held, so the next run took its first beat as beat 3.
     - medium
     - A stop completes a step whose beat 3 was accepted, and otherwise drops held beats at once. RUNNING falls only then, and sol_in_ready stays low until the next run start.
     - Bench run ``test=stop``.

Revision 2
----------

The plan of revision 2 (level fdl_rev2, the DROPS count) was reviewed in the same way. The last column names the check or run that covers each finding, and the results are recorded with the runs of revision 2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The frozen table of fdl_eco keeps logic and clock_tree, and no functional change can pass it. Sign-off's clock_tree item compares the tree's cells, places and sinks, so new registers on existing leaves fail it. The logic item allows only sizes, buffers and swaps, so the counter and the new decode fail it.
     - high
     - fdl_rev2 keeps ports, placement, clock_tree, pins, pin_order and outline. It excepts the new registers (``u_core_regs.drops*``) from clock_tree, with the reason, and leaves logic out, because equivalence with the patched RTL proves the function. Since placement is kept, the repair may resize cells of fdl_eco only where they stand.
     - The frozen check in the sign-off of fdl_rev2, and the list of instances that the ECO changed (``changes.rpt`` of ``make rev2-changes``), recorded with the runs of revision 2. Release build of b82fc06: frozen passes with the 16 new sinks excepted, 206 added and 5 resized in place, none moved or removed.
   * - R14
     - With fdl_eco's design file and synthesized netlist, the sign-off rtl and equiv checks would compare the revision's netlist with the unpatched RTL, which differs in ID and at offset 0x0028. The gate-level bench would expect ERROR at 0x0028 and revision 0x01. Leaving out the common settings would also drop the crossing list and the scan hold (scan_en and test_mode at 0) that equivalence needs.
     - high
     - fdl_rev2 has a design file of its own (``eco/rev2/design.json``) that names the patched RTL and bench. Its synthesized netlist is a fresh synthesis of the patched RTL, and it includes the same files as fdl_eco (locked limits, feeds and common settings).
     - The whole sign-off of fdl_rev2 (``signoff/fdl_rev2.toml``). Release build of b82fc06: SIGNOFF PASS, and the release check passes.
   * - R15
     - The change as first stated said that a write to DROPS gets OKAY, as for STEPS. That contradicts itself, because a write to STEPS gets ERROR.
     - medium
     - A write to DROPS gets ERROR and changes nothing.
     - Bench run ``test=registers`` of the patched bench, in which a write to DROPS must get ERROR and leave the count unchanged. Passes on the patched RTL and the revision's netlists in the release build.
   * - R16
     - A DROPS register on a leaf behind the clock gate of a MAC group would lose counts. The clock of a group runs only during the bulk, the partial beats and the drain, but beats are also accepted while the array waits for beat 3.
     - medium
     - The new registers hang only on leaves of the ungated clk tree, at most 8 sinks a leaf. Every leaf that clocks u_core_regs already has 8 sinks and the tree keeps its buffers, so each register takes the nearest ungated leaf with a sink to spare, 300 to 730 um away.
     - Malformed steps sent while the array waits for beat 3, and counted, in the patched bench on the RTL and on the revision's netlist (sign-off's gate-level simulation). The patch step takes only a leaf that reaches the clk pin through buffers alone and has fewer than 8 sinks, and its report lists each register's leaf. Release build: the count is right on the RTL and the netlists, and every new register is on an ungated leaf of at most 8 sinks.
   * - R17
     - The nearest chain to the new registers could be chain 15, which holds hclk. The core registers sit near the bridge and the AHB slave, where chain 15 runs. A clk flop on it fails the floorplan check's rule of one clock a chain, and the chain would shift across two asynchronous clocks.
     - medium
     - The new registers join the nearest of chains 0 to 14.
     - The floorplan and scan check, and the scan shift simulation, of the revision's routed netlist. Release build: 70 of 70, and 16 chains with 8,846 flops shift; the new registers are on chains 2, 3 and 4.

Low-power stepping
------------------

The plan of the low-power stepping (level fdl_lp, revision 2 laid out again with inferred clock gates) was reviewed in the same way. The last column names the check or run that covers each finding, with its result on trial lp-7, the layout that the flow builds (runs/lp.rst and runs/signoff_lp.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - An inferred gate on a bank behind a MAC group's gate puts a second gate in series on the deepest branch of the clk tree, which is already 54% over its floor. The latest register of release 1.1 is a group partial-sum register at 2.125 ns at the slow corner, and a second gate adds 0.45 to 0.58 ns to it.
     - high
     - No gate stands in series behind a MAC group or SRAM gate. A bank whose clock is already gated in its module keeps its enable multiplexer.
     - The clock report of fdl_lp against that of fdl_rev2 (``make lp-clock-report``), and the netlist, in which the CLK pin of every inferred gate must be on the ungated tree. lp-7: every inferred gate hangs on the ungated tree. The latest register comes at 2.300 ns against fdl_rev2's 2.122 ns, because the gated branches are balanced to the groups' deepest one, not because of a gate in series.
   * - R19
     - The 871 port registers are among the first banks to gate. A slgcp_1 over a leaf of 8 flops takes 0.33 ns at the slow corner, against 0.18 ns for a buf_8 leaf, which moves their mean clock arrival by 0.15 ns. The link delays are timed from that mean, so fdl_lp would no longer drop in for fdl_rev2.
     - high
     - The registers on port paths keep their mean clock arrival within 50 ps of fdl_rev2's at the slow and the fast corner.
     - ``scripts/compare_port_arrival.py`` on the clock reports of both levels (``make lp-port-arrival``), which fails on a mean more than 50 ps from fdl_rev2's. lp-7: clk +38 ps slow and -12 ps fast, hclk -4 and 0 ps. The first layouts missed by 72 ps and more, and the fix that followed is in runs/lp.rst.
   * - R20
     - The slgcp_1 has drive 1. On eight flop clock pins and 70 um of wire it reaches 146 ps at the typical corner, against the 150 ps that sign-off allows at clock pins.
     - high
     - A gate drives leaf buffers or at most five flops.
     - Sign-off's clocks check, and the project's clock-slew check on the layout of fdl_lp (``make lp-check-clock-slew``). lp-7: 130.6 ps at the clock pins at the typical corner, and 0.483 ns at most at any tree pin at the slow corner.
   * - R21
     - The power goal named sign-off's power_mw, but the run that gives it (the workload, its window and the corner) was outside the lock, so the goal could be met on another run than the one it was set on.
     - high
     - The locked limits of fdl_lp name the power run, which is the bench's workload run on its steady window, in mode func at the typical corner.
     - The lock and power checks in the sign-off of fdl_lp. lp-7: both pass, 89.49 mW against 89.9 mW.
   * - R22
     - The plan carried "every other target of fdl_rev2". That included its ECO bars, the share of changed instances and the kept placement and clock tree, which a layout built anew cannot hold.
     - medium
     - The carried targets are named: setup and hold in every mode and corner, data and clock transition, hold cells under 2%, IR drop, step time and latency, outline, DRC, LVS, antennas, full scan in 16 chains, and equivalence. The SRAM read captures count among the gating candidates, since their enable is a registered flag.
     - The column of fdl_lp in the targets table of the README, section Status, which names no ECO bar.

Derivative fdl_g3
-----------------

The plan of the derivative fdl_g3 (revision 2 at GROUPS = 3 for 4 us steps) was reviewed in the same way. The last column names the check or run that covers each finding. Layout results are recorded in the run record Derivative fdl_g3.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The locked ceiling of 232,000 cells, twice the estimate, did not bound what sign-off can run. Sign-off fits about 150,000 synthesized cells at 130 nm on the machines that run it, so a netlist well under the ceiling could still fail to sign off.
     - medium
     - The figure of 150,000 is stated in the Specification, and the synthesized count after clock gating and revision 2 is reported against it.
     - The derivative's synthesis (``make g3-synth``), run record Derivative fdl_g3, section Synthesis: 109,876 standard cells, 73% of 150,000.
   * - R24
     - The plan sent every history word to all three bands. Each band then registered the four words of the other groups' sources, which it never selects: 576 bits and about 1,150 flops in all.
     - medium
     - Each band captures only its own pair of history memories. No history or coefficient word leaves its band.
     - The synthesized netlist and the placed layout, in which no band may hold a history stage for another band's sources (run record Derivative fdl_g3, sections Synthesis and Placement trials). In the RTL the history unit's source selection for group g takes only history memories 2g and 2g + 1.
   * - R25
     - Bands of about 325 x 1,575 um hold 512,000 um2, and twelve lanes of 31,000 um2 fill 73% of that before their registers are counted.
     - medium
     - Each band's content is budgeted against the base's measured fill before the outline is fixed. Whole lane columns go to the spine, chosen by their tap bits. A column whose tap fan-out fails placed timing gets a registered stage in a derivative RTL patch.
     - Placed timing at the slow corner, run record Derivative fdl_g3, sections Floorplan and band budget and Placement trials. Trial g3-t1 failed setup by 1.403 ns on the COEF read-back path, which the read-back patch registers, and g3-t2 then placed at +0.111 ns. Without constraints the placer scattered the columns and once put a lane across a back-to-back pair (-1.139 ns), so the first global placement fences columns 3 to 5 into each band, and columns 0 to 2 go to the spine (g3-t4 and g3-1: -0.133 ns, each band at 50% use). No tap fan-out to a column in the spine fails, so no tap stage was added. ``make g3-lanes`` lists where each column lies.
   * - R26
     - The workload's pace of 640 cycles is fixed in the locked bench, so the workload run could not send steps at the 512-cycle pace of fdl_g3.
     - medium
     - A derivative bench patch gives the bench a pace (``+pace=N``, 512 by default), at which the workload run steps, and takes the step limit from it (the pace less 40 cycles). The lock names the power run ``test=workload,pace=512``. The released bench is unchanged.
     - The derivative's bench through sign-off (``make g3-bench``), which passed with ``step_cycles`` 352 and ``latency_cycles`` 16 and a limit of 472 in each run, the record run of fdl_g3 (run record Derivative fdl_g3, section Closure), a run by hand at a pace of 380 cycles that failed on the limit, and the lock check in the sign-off of every level.
   * - R27
     - A spare scan flop with its clock, scan input and scan enable tied sits in no chain and is never clocked.
     - low
     - The spare flop's data input is tied, its clock comes from a nearby leaf of the ungated clk tree, and it is stitched into one of chains 0 to 14.
     - The scan shift simulation (``make g3-scan-shift``) and the floorplan and chain check (``make g3-check-floorplan``) of the derivative's routed netlist, and the count of unconstrained endpoints in sign-off's whole run.
