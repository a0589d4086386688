Derivative fdl_g3
=================

fdl_g3 is revision 2 at GROUPS = 3, with twelve SRAMs, for a second chip whose solver steps every 4 us (512 cycles of clk). This record takes it from its sources to a first whole sign-off (sections Synthesis to Not run in the first pass) and then to closure (section Closure). Every run below was made on 27 December in the build folders of the working tree (``build/g3``), with the flow and settings of the commit named at each run. The layout of the first full pass, g3-1, is what ``make g3`` builds at commit 1a61760.

Synthesis
---------

``make g3-synth`` synthesizes the derivative's copy of the sources (``build/g3/src``: the released RTL, revision 2's patches and the derivative's patches) at GROUPS = 3 with fdl_lp's clock gating: banks of 2 to 5 bits on one load enable get an sg13g2_slgcp_1 with scan_en on its test enable, and no gate stands behind a group or SRAM gate. The layout joins the gates of one enable later, in the tree stage.

===============  ==========================  =====================  =====================
Kind             fdl_g3 (commit 2279930)     fdl_lp, GROUPS = 2     GROUPS = 3, ungated,
                                                                    revision 1
===============  ==========================  =====================  =====================
Flops            11,994                      8,846
Clock gates      564                         532
Buffers          3,466                       1,950
Inverters        9,703                       7,183
Logic            84,147                      57,494
Standard cells   109,876 (1,540,887 um2)     76,007 (1,087,997)     115,864 (1,572,220)
SRAMs            12 (1,801,229 um2)          10 (1,501,024)         12
===============  ==========================  =====================  =====================

The count stands at 73% of the about 150,000 synthesized cells that sign-off fits at 130 nm on these machines (Design review, R23), and at 47% of the locked ceiling of 232,000. Sign-off's own count of the design (check size) was 106,408. The synthesized netlist is proved equal to the derivative's RTL with the synthesis's hints in 35 s (``make g3-equiv-synth``).

No history word is carried to a band that does not read it (R24). u_history holds the 48 read-data and one capture flop of each of its six SRAMs and 144 sample flops, which are three groups of two ends of 24 bits. Group g selects among history SRAMs 2g and 2g + 1 alone, so there is no stage for a foreign band's words.

Floorplan and band budget
-------------------------

The floorplan is the released one, extended by settings (``g3/settings.tcl``): six SRAM rows flush with the east edge, in the order of the plan, and the spine on the west. The floorplan stage printed:

======  ======================  ======  =================  ==========
Row     SRAMs (west, east)      Orient  Lower edge (um)    Pins face
======  ======================  ======  =================  ==========
C0      coef bank 0 lo, hi      R0      1969.38            band A
H01     history 0, 1            MX      1442.52            band A
H23     history 2, 3            R0      1247.40            band B
C1      coef bank 1 lo, hi      MX      724.32             band B
C2      coef bank 2 lo, hi      R0      529.20             band C
H45     history 4, 5            MX      7.56               band C
======  ======================  ======  =================  ==========

The rows take 2 x 51 + 2 x 103 = 308 of the 570 placement rows and leave 262 for the bands, which share them by their content. Each band's content is the fan-in cone of its group's registers and its SRAMs' captures, scaled by the growth factor of 1.18 for tree and repair:

=====  ==========================  ===========  ======================  ==================  ============================
Band   Content, placed (um2)       Rows         Band area (um2)         Content over area   At the base's fill of 52.3%
=====  ==========================  ===========  ======================  ==================  ============================
A      558,548                     88           528,028                 106%                holds 276,159, 49.4%
B      554,419                     87           522,079                 106%                holds 273,047, 49.2%
C      552,331                     87           519,813                 106%                holds 271,862, 49.2%
=====  ==========================  ===========  ======================  ==================  ============================

A band's area is its box between the macro rows (1,573.76 um wide, 335.52, 331.74 and 330.30 um high). The base's measured fill is the mean use of its bands A and B after placement, 48.7% and 55.9%, in the release 1.2 build. At that fill a band holds about half its group. Each band therefore keeps three of its six lane columns, and the three others go to the spine. They are chosen by their tap bits. Columns 0 to 2 take their taps from the low SRAM, the west macro of the bank, whose DOUT bits lie 1,232 to 1,692 um from the west edge, nearest the spine. Columns 3 to 5 take them from the high SRAM, 2,021 to 2,481 um. Columns 0 to 2 go to the spine, and 3 to 5 stay in the band. The wires of each band are 413 signal nets of its two facing rows, which need 216.8 um of the band's height at 40% of Metal3 and Metal5, under its 330 um.

The pins are the base's, on the same edges and in the same order (``lp/pins.tcl`` with ``PINS_SCALE``), each moved along its edge in proportion to the die and set on its layer's track: 147 ingress pins on the upper half of the west edge, 147 egress pins on its lower half, and 128 on the south edge west of x = 786 um. The grid keeps the base's layers, widths and pitches, laid by query over the new core: 27 TopMetal1 straps of each net. The feed points follow the chip's 200 um TopMetal2 pitch, 297 a net (``signoff/fdl_g3.feeds.toml``, ``make g3-feeds``).

Spare cells are placed with the floorplan on a 220 um pitch, away from the core edge, the macros and their halos, and the west ends of the macro rows. Each of the 71 islands holds two sg13g2_inv_1, an sg13g2_nand2_1, an sg13g2_nor2_1, an sg13g2_mux2_1, an sg13g2_buf_1 and a flop, with two low ties and one high tie, 710 cells in all. Their places are listed in ``runs/g3_spares.txt``, a copy of the floorplan stage's list. 49 grid points fell on a macro, a halo or a row end and were skipped. On the routed layout they take 10,048 um2, 0.51% of the cell area (``make g3-check-spares``). The spare flops are swapped to scan flops with the rest, keep their places, are stitched into chains 0 to 14, and hang on leaves of the ungated clk tree (R27).

Placement trials
----------------

======  ================================================  ================  =========================  ========================
Run     Change                                            Setup, placed     Bands A, B, C use          Own registers inside
======  ================================================  ================  =========================  ========================
g3-t1   first placement, outline sized from the netlist   -1.403 ns         48.3%, 56.4%, 49.7%        1,346, 1,430, 1,144
g3-t2   read-back registered in two stages (RTL patch)    +0.111 ns         46.8%, 58.8%, 45.8%        492, 1,491, 590
g3-1a   spares, the base's pins scaled, outline fixed     -1.139 ns         52.3%, 57.3%, 43.8%        208, 1,452, 833
g3-t4   band fences on columns 3 to 5                     -0.133 ns         50.0%, 50.2%, 50.3%        1,398, 1,371, 1,391
======  ================================================  ================  =========================  ========================

Setup is the worst at the slow corner in mode func, with scan flops, clock gates, 5% derate and 0.25 ns uncertainty in, and ideal clocks. Each band owns 2,814 registers. g3-t1 and g3-t2 had neither spares nor the base's pins. g3-1a was the first attempt of the full pass in ``build/g3/pnr``, stopped in the tree stage once its placement had been read, and g3-t4 placed g3-1a's floorplan again with fences. g3-1 is g3-t4 carried on to GDS, with the same placement.

g3-t1. The worst path ran from ``u_core_regs.coef_request_field[2]`` to ``u_core_regs.host_rdata[20]``, the host read of the COEF window, at -1.403 ns (TNS -18.9 ns, all of it on that path's endpoints). At three banks the read-back mux spans the core's height: the field select leaves the spine for all six coefficient SRAMs' captures, and the tap comes back. A nor3_2 of the mux drove 164 fF at a slew of 1.61 ns::

    0.164    1.610    1.444    5.233 ^ _168888_/Y (sg13g2_nor3_2)
    0.165    0.524    0.941    6.175 ^ load_slew37741/X (sg13g2_buf_2)
                                     8.601   data arrival time
                                    -1.403   slack (VIOLATED)

The next paths were the SRAM reads and the lanes at +0.20 ns and more. The fix was made in the RTL while it was cheap (``g3/rtl_readback.patch``): each bank registers the requested field beside its memories and the bank is picked into a second register, and the completion waits two clk cycles more, which the bench and the Specification follow.

g3-t2. The worst path was the reset synchronizer's output to a history capture flag at +0.111 ns, then the SRAM reads into their captures at +0.33 ns. This netlist and this placement sized and fixed the outline (section Outline). The lanes, however, had not gone where the budget puts them: most of groups 0 and 2 lay in the spine (0 to 45% of each column's registers in band A, 0 to 47% in band C), while band B held its group. g3-t2 was carried on to a routed layout (+0.407 ns setup, +0.093 ns hold at the fast corner, no router violation), and its whole sign-off was stopped during DRC, before power and IR. Of the checks that had ended, only electrical failed: the root of the SRAM clock branches drove all twelve SRAM gates, over the fanout limit of 8, because every gate lies east of the core's middle. The SRAM gates are now split by their column of macros (``SRAM_CLOCK_SIDES = column``), six on each root.

g3-1a. With spares and the scaled pins the placer put group 1's lane 11 across the back-to-back pair H01 and H23. Its tap operand register stood in band B at (2335, 1240) um and its multiplier in band A at (2528, 1697) um. No signal layer crosses a macro upright, so the wire ran round through the spine, and the path missed by 1.139 ns::

    0.224    0.698    0.795    0.795 ^ ...gen_lane[11].u_lane.tap_operand[11]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.046    0.176    0.660    1.455 ^ load_slew40983/X (sg13g2_buf_2)       at x = 1138 um, in the spine
    0.184    0.277    0.394    1.849 ^ load_slew40984/X (sg13g2_buf_4)

The placer weighs wire length only and does not see the macro rows as walls, so a group's logic can land in a neighbour's band. The placement was stopped.

g3-t4. The first global placement now fences each band (``band_columns``): columns 3 to 5 of its group, the captures of its SRAMs and their fan-in cones, 15,749 to 15,963 cells a band, with every other cell kept out. The fences come down before the repairs, whose buffers belong to no band. Every band came to 50% use, 92 to 99% of each fenced column's registers in their band, and the columns 0 to 2 in the spine. The worst path is the reset synchronizer's output into ``u_coef.gen_bank[2].u_ram_hi.capture`` at -0.133 ns, 1.7% of the period and within the 5% that the outline needed, and the next ones are the SRAM reads at +0.33 ns. No tap fan-out to a column in the spine fails (R25), so no registered stage on a tap path was added. ``make g3-lanes`` prints where each column landed (``runs/g3_lanes.rpt`` for g3-1).

Outline
-------

The outline is sized by the base's rule on the derivative's gated netlist of commit 2279930: 1,541,375 um2 of standard cells, the exact scan swap of 11,994 flops (+174,095 um2), 18% for tree and repair (2,024,254 um2 placed), and 1,801,229 um2 of SRAMs, over 66% of the core. At 5:4 and rounded to sites and rows this gives a core of 2691.84 x 2154.60 um (5,608 sites by 570 rows, 5,799,838 um2, aspect 1.2493, 65.96%) and a die of 2707.20 x 2169.72 um (5,873,866 um2). It was declared once g3-t2 had placed that netlist at +0.111 ns, and is fixed in ``g3/settings.tcl`` at commit 67c8e17. It joins the locked limits as a goal on the die area in a later step. The spares' 0.5% comes out of the 18% for tree and repair.

First full pass
---------------

g3-1 (``make g3`` at commit 1a61760, ``build/g3/pnr``, 12 minutes on 8 threads) went from synthesis to GDS:

===================================  ===============================================
Stage                                Result
===================================  ===============================================
Placement                            -0.133 ns, as g3-t4
Clock tree, placement estimate       +0.530 ns setup, +0.039 ns hold (func, fast)
Global route                         12 gcell edges over the adjusted capacity by 13 tracks, all with free tracks
Detailed route                       0 router violations, 0 antenna violations
Routed repair, two rounds            58 cells added; SRAM lead 0.413 to 0.508 ns
Final, extracted                     +0.420 ns setup (func, slow), +0.066 ns hold (shift, fast), +0.068 ns (func, fast), worst data transition 0.672 ns
===================================  ===============================================

The project's checks on the layout all passed (``make g3-check``):

==========================================  =================================================
Check                                       Result
==========================================  =================================================
Floorplan and scan (check-floorplan)        77 passed, 0 failed
Clock slew at every tree pin                16,603 pins, worst 0.297 ns slow, 0.157 ns fast, limit 0.5 ns
Hold cells                                  2,203 cells, 19,383 um2, 0.98% of 1,973,258 um2
Scan shift of the routed netlist            16 chains, 12,065 flops, chain 15 of 89 on hclk
Four-state check                            pass, no unknown control output after reset
TopMetal2                                   no shape
Spare cells                                 71 islands, 71 complete, 710 cells, 0.51%
==========================================  =================================================

The routed netlist is proved equal to the derivative's RTL in two steps (``make g3-equiv``): the synthesized netlist against the RTL with the hints (35 s), and the routed netlist against the synthesized one with registers free (8 s), since the spare flops have no partner (tools notes). A direct proof of g3-t2's routed netlist against the RTL had 2,067 compare points undecided when its 1,200 s ran out.

Whole sign-off
--------------

The configuration ``signoff/fdl_g3.toml`` includes the locked limits, the derivative's feed points and the common settings, and times both modes with fdl_lp's constraints. One whole run was made on g3-1 (``signoff run signoff/fdl_g3.toml -D layout=build/g3/pnr/final --out build/signoff/fdl_g3``, 85 minutes, DRC with the kit's extra rules taking 5,097 s of it). It ended::

    SIGNOFF FAIL fdl_g3 (not signed off): 27 passed; failed: power, ir, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size (106,408 cells counted), placement, bench (16 of 16, step 352, latency 16), structure, antenna, grid, macros, equiv, coverage (lines 99.45%, branches 96.89%), crossings, parasitics, electrical (19 of 19), slack (42 of 42), corners, gatesim, constrained, exceptions, clocks, sdc, routing, mutants, rtl, lvs, drc and goals. Its figures:

==================================  ====================================================
Figure                              Value
==================================  ====================================================
Setup, func slow                    +0.420 ns (``runs/g3_worst_setup.rpt``: group 2, lane 0, the 48-bit accumulate)
Setup, func typical and fast        +2.527 ns, +3.254 ns
Hold, func fast                     +0.069 ns at 60 ps
Hold, shift fast                    +0.066 ns, scan_in[15] into u_ahb.settle_count[2]
Clock latency and skew (clk)        2.118 ns mean at the slow corner, 0.510 ns skew
Port skew                           0.364 ns
Utilization, routed                 65.08%
Cells placed                        139,353
Router violations, DRC              0, 0
==================================  ====================================================

The three misses, each listed in ``signoff/pending``:

- power: the locked limits give the power run as ``workload = "test=workload"``, a run's name. The plan has the derivative's bench patch give the workload its 512-cycle pace by a plusarg, so the run is named ``test=workload,pace=512`` and the locked name matches none::

      error run: power.workload is plusargs, or one of the bench's runs: test=workload,pace=512, test=vectors,cases=g3,case_groups=3, ...

  The locked limit misstates what the derivative needs, and the lock cannot be changed here, so no power figure was made.
- ir: the static drop takes its currents from that power run and stopped on the same message. No drop figure was made.
- record: ``runs/signoff.csv has no row for fdl_g3: run once with --record, and commit it``. No record run has been made.

Three mutants survived, and the mutant check passed (93.3% and 95.0%). Survivor 12 holds group 0's clock-gate enable on and survivor 96 leaves the bridge's host_valid without reset, as in the released levels. Survivor 7 is new: ``u_sequencer.source`` stuck at 0 in the selection of history 4, which then also reads while source 5 is issued. Writes take precedence in that logic and each read sequence starts from a fresh address, so the extra reads change only power, and no test at the ports can see them.

A partial run with the pending list in place (``--only power,ir,record``) showed the three as open.

CI
--

CI runs the derivative beside the other levels once the base's floorplan has given the pins: its bench through sign-off, its gated synthesis and the proof against its RTL, its placement, the floorplan and scan check, the proof of the placed netlist against the synthesized one, and early sign-off on the placed DEF. On commit 4c4d749, in a clean clone with an empty HOME, ``.ci/run`` passed in 1,543 s, 24 steps, while one DRC process of g3-1's sign-off still ran beside it. On commit 211bef5, with nothing else running, it passed in 1,427 s. The derivative's job took 639 s on three cores in a clean clone of commit 1a61760 and placed the same DEF as g3-1.

A clean build of commit 4c4d749 (``make build/pnr/final.odb build/eco/final.odb build/rev2/layout/final.odb lp``) gave the final DEFs of fdl, fdl_eco, fdl_rev2 and fdl_lp byte for byte as the release 1.2 build of commit 4debabb, so the flow's new settings leave the released levels as they were.


Closure
-------

Closure changed no RTL, floorplan or layout setting. The layout of g3-1 is the closed layout: the flow at 8 threads rebuilt it from placement on a new checkout, and CI rebuilt it from synthesis in a clean clone, each time to the same final DEF byte for byte (sha256 dca86c2d...). What changed is the lock, the bench patch's step limit, the flow's checks and the hand-off.

=========  ==========================================================  ==================================================================
Run        What                                                        Result
=========  ==========================================================  ==================================================================
g3-p1      ``--only power,ir`` on g3-1 with the changed lock            power 105.83 mW, drop 0.092% VDD, 0.097% VSS; both failed only on
                                                                        their pending rows, which were then removed
g3-r1      whole run with ``--record`` on g3-1, lock compared            SIGNOFF PASS fdl_g3, 29 passed, 64 minutes; 17 figures recorded
ci-22      CI in a clean clone of 409b66a with 6216a71's CI script,     passed in 1,750 s, 41 steps; the five final DEFs as released
           beside g3-r1
ci-23      CI in a clean clone of 3c843ec, idle machine                 passed in 1,055 s, 41 steps; the same five final DEFs
=========  ==========================================================  ==================================================================

Lock and limits
~~~~~~~~~~~~~~~

The changed ``signoff/fdl_g3.limits.toml`` (commit f6c01cd) names the power run ``test=workload,pace=512`` and holds the declared outline as the goal ``die_area_um2`` of 5,872,500 to 5,875,000 um2. ``signoff lock`` passes (27 locked files), and a lock-only run of each of the five levels passes. The shared settings named the base's power run as well, which sign-off refuses as a second value, so the base, the ECO revision and revision 2 take theirs from ``signoff/fdl.workload.toml`` (commit 4619849).

Step limit
~~~~~~~~~~

The derivative's bench patch now has a pace, 512 cycles by default and ``+pace=N`` for another, at which the workload run sends its steps, and each run's step limit is the pace less 40 cycles unless ``+step_limit`` is given (commit df3bd2b). The run names are unchanged. Every one of the 12 runs in sign-off printed ``INFO pace 512 cycles, step limit 472 cycles`` and passed. Run by hand in the simulator (tools notes, section Step limit of the derivative's bench), the workload run passed at ``+pace=640`` with a limit of 600, and failed at ``+pace=380``, whose limit of 340 is under the 352-cycle step::

    INFO pace 380 cycles, step limit 340 cycles
    ERROR at 1110911.529 ns, clk cycle 142133: sol_in_ready low for beat 3 at cycle 341 after the last step, with its egress taken
    BENCH FAIL test workload: 1 errors, the first is printed above

Power and IR
~~~~~~~~~~~~

With the run named, power and IR passed on g3-1 (run g3-p1, then g3-r1 with the same figures). The breakdown by part, unit and clock beside fdl_lp's is in runs/power.rst, section Derivative fdl_g3. The static drop from the 297 feed points a net is 0.092% on VDD and 0.097% on VSS, both at an SRAM clock tap by the south edge, under the specification's 3% and under the block's 2% share that the Integration notes give the chip. The grid was therefore left as it is.

==========================  ===============  ============
Figure                      fdl_g3           fdl_lp
==========================  ===============  ============
Power, typical              105.83 mW        89.49 mW
Clock tree and gates        25.26 mW         19.81 mW
Flops                       45.42 mW         36.40 mW
Other logic                 18.13 mW         14.96 mW
SRAMs                       17.02 mW         18.32 mW
Per MAC group               20.1 to 21.2 mW  24.4 to 24.6 mW
Static drop, VDD / VSS      0.092% / 0.097%  0.097%
==========================  ===============  ============

Clock tree
~~~~~~~~~~

The clk floor of the new die is 1.44 ns (Floorplan document, section Derivative fdl_g3, Clock floor): 4.08 mm to the farthest group register, its group gate and four fanout levels, against fdl's 1.38 ns. g3-1's latest clk register arrives at 2.482 ns at the slow corner, 72% over it, against 54% in fdl. The latest register lies only 1,982 um from the pin, so the tree's balance and not the distance sets it. No check failed on the tree (clock slew 0.297 ns, port skew 0.349 ns in func and 0.364 ns in shift against 0.5 ns), so no new tree was built. The skew of 0.510 ns and the port skew of 0.364 ns are in the Integration notes.

Flow check and CI
~~~~~~~~~~~~~~~~~

The flow's own check of a routed layout (``make flow-check``, ``lp-flow-check``, ``g3-flow-check``) now also counts unconstrained endpoints, mode by mode, and reads the level's last routed stage. On g3-1 it gives 0 router violations, 0 antennas, 0 unrouted nets, 0 unconstrained endpoints in func and shift, and non-negative slack in all four scenes. With the AHB output delays taken out of the func constraints it counted 34 unconstrained endpoints (hrdata, hready, hresp) and failed.

CI routes all five levels at full size (commit 6216a71). The base, the ECO revision and revision 2 run on cores 0 to 5, fdl_g3 on cores 6 to 13 at its 8 threads, and fdl_lp on cores 0 to 5 once revision 2's layout is there, with the function checks and the proofs beside them. The run ci-22 passed in 1,750 s, 41 steps, while g3-r1 ran beside it. On an idle machine, in a clean clone of commit 3c843ec with an empty HOME, CI passed in 1,055 s (run ci-23), its lanes ending with fdl_lp at 1,051 s. Its final DEFs were release 1.2's for the four released levels and g3-1's for fdl_g3, byte for byte. The lanes took, beside g3-r1:

===========  ======================================================================  ==============
Lane         Steps                                                                   Last step (s)
===========  ======================================================================  ==============
base         placement, floorplan check, routing, flow check, ECO, revision 2        1,170
fdl_g3       bench, synthesis and proof, routing, checks, early sign-off, proof      1,031
function     bench, coverage, mutants, other GROUPS, revision 2 bench, fdl_lp synth  671
proofs       early sign-off, four proofs                                             1,346
fdl_lp       routing, checks, early sign-off, two-step proof                         1,746
===========  ======================================================================  ==============

The last step's start is given, since a lane is waited for only after the lanes before it. The whole run ended at 1,750 s.

fdl_lp cannot start before revision 2's layout, whose pins it takes, so the base lane and fdl_lp's routing are the critical path.

Hand-off
~~~~~~~~

``make views`` now builds the views of the five levels. ``make g3-views-check`` (``scripts/check_views.py``) holds fdl_g3's abstract and both timing views to its die and to fdl_lp's ports, sides, layers and pin order, obstructions on Metal1 to Metal5 over the core, supply pins on TopMetal1 alone and nothing on TopMetal2, and checks each view's cell, pins, clocks, arcs and corner. It passes 25 checks on g3-1 with the 16 scan outputs allowed by name, which carry no arc in a view written in mode func, as in fdl_lp's. It failed on each bad copy tried: a pin on another edge, a TopMetal2 obstruction, the slow view given as the fast one, a pin left out of a view, a wrong die, a cut obstruction, a strap on Metal5, a clock mark removed, a setup arc removed, a short table and a truncated view. ``doc/pins_g3.csv`` is generated from the routed DEF (``make g3-pins``) and compared with the LEF: the same 422 pins, 294 on the west edge and 128 on the south edge. The Integration notes have a section for the chip that carries fdl_g3.

Record run
~~~~~~~~~~

g3-r1 (``signoff run signoff/fdl_g3.toml -D layout=build/g3/pnr/final --record``, working build of commit 1f53f05, lock compared, no pending row) ended::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl_g3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC, with the kit's extra rules, took 3,857 s of the 64 minutes. Its figures are those of the first whole run on the same layout, now with power 105.83 mW and the die area goal: setup +0.420 ns (func, slow), hold +0.066 ns at 60 ps (shift, fast), step 352 and latency 16 cycles, die 5,873,866 um2, 139,353 cells placed, 65.08% utilization, clock skew 0.510 ns, port skew 0.364 ns, mutants 28 of 30 and 19 of 20, lines 99.45% and branches 96.89%. The rows were committed in c322a70.

Open after closure
~~~~~~~~~~~~~~~~~~

- Mutant 7 (history 4 read also while source 5 is issued) still survives in g3-r1. It changes only reads that no output uses, which sign-off sets aside when its analysis finishes, and on fdl_g3 that analysis did not finish. The bench may not reach inside the unit, so no test at the ports can see it.
- The band fences still hold columns by cone and not under their tap bits, and the columns spread within a band and in the spine as the first pass found. Closure built no new placement, since g3-1 met timing with +0.420 ns.
- The outline stays the one sized on g3-t2. g3-1 on it routed with 65.08% utilization and +0.420 ns, and the outline is now the locked goal.
- A changed gate still ends the second proof step in exit 2 rather than exit 1; it fails in either case, and closure did not try the proof again on a broken copy.
- The views are written in mode func, so they hold no arc of scan shift, and the chip cannot time shift across the block from them. The AHB outputs are driven by sg13g2_buf_1 (a 0.3 pF load limit in the views, against fdl_lp's 1.2 pF), which the 50 fF port load of the constraints let the flow keep.

Not run in the first pass
-------------------------

These items stand as the first pass left them; section Closure says what became of each.

- The whole sign-off ran once, on g3-1, and no check was repaired after it. Closure, the hand-off views' comparison with a chip's needs, the integration notes and release 1.3 are left to a later step.
- The band fences hold lane columns by their registers and fan-in cones, not by where each column's tap bits leave its SRAM. Within a band a column spreads over its width (its registers' mean x lies up to 870 um from its tap bits), and in the spine the columns of a band spread over 180 to 840 um.
- The outline was sized and declared on g3-t2, whose placement had neither fences, spares nor the scaled pins. The layout of g3-1 on that outline placed at -0.133 ns.
- No record run of fdl_g3 was made, and ``runs/signoff.csv`` holds no fdl_g3 row.
- Power and IR drop were not measured (section Whole sign-off). No figure stands in for them.
- The clock tree's floor for the new die was not derived. The clk registers are reached at 1.972 to 2.482 ns at the slow corner (``make g3-clock-report``), against 1.676 to 2.125 ns in fdl.
- The bench's own step limit is still 600 cycles at fdl_g3, because the design file passes no ``+step_limit``; sign-off's goal of 472 bounds the step.
- No release run of the released levels was made with the new pending list in place. Its rows name fdl_g3 alone.
