Release 1.0: both revisions signed off
======================================

Commit 6b30b87 was cloned afresh, with an empty build folder, and ``make signoff`` was run in it. It synthesizes the RTL, runs every stage of the base revision to GDS, builds the hand-off views, runs the ECO revision's three rounds on the base's routed database, runs the project's own checks on both layouts and the equivalence proofs of both routed netlists, and then the whole sign-off of ``fdl`` and of ``fdl_eco`` in modes func and shift at the slow, typical and fast corners.

Runs
----

* First ``make signoff``, with ``SIGNOFF_FLAGS="--release --record"``. Every stage and every project check passed. Both sign-off runs then stopped at once, because the command refuses the two flags together::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

* Second ``make signoff`` in the same build, with the default ``--record``. No stage was redone, since no input had changed. The checks and proofs ran again and passed, and both sign-offs passed. The two runs took 55 and 56 minutes, DRC 54 and 50 of them.
* ``signoff run --release`` on each revision, against the record just written, 17 and 16 minutes.

Sign-off of fdl
---------------

::

    PASS  slack        42 of 42 items passed, 269 s
    PASS  electrical   19 of 19 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 563 s
            note: survivor 11 (all): rtl/fdl_mac_group.sv:27: gen_group[0].u_group.activity stuck at 1 ...
            note: survivor 96 (control): rtl/fdl_bridge.sv:84: u_bridge.host_valid is never reset
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  lvs          10 of 10 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 3211 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of fdl_eco
-------------------

::

    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  frozen       6 of 6 items passed, 586 s
    PASS  lvs          10 of 10 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 3003 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check finds no change of ports, logic, clock tree, pins, pin order or outline against the base's routed DEF. Its goal ``eco_changed_pct`` reads 0.748% against 3%, from 516 added, 170 resized, 73 moved and 0 removed over the base's 101,523 placed cells. The 73 moved cells are resized cells that legalization shifted, so the goal counts them twice.

Release checks
--------------

Both release runs passed, with the record now compared::

    PASS  drc          3 of 3 items passed, 989 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 552 s
    PASS  drc          3 of 3 items passed, 961 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdl_eco: 31 passed; not applicable: rebuilt, levels, faults

In a release of this size the command leaves the kit's extra DRC rules out. The two record runs above ran them, and both passed with no marker.

Figures
-------

Sign-off's figures, in ns where not marked. Hold is at 40 ps uncertainty in ``fdl`` and 60 ps in ``fdl_eco``, and the transition limit on data nets is 1.2 and 0.8 ns.

==================================  ==============  ==============
Figure                              fdl             fdl_eco
==================================  ==============  ==============
setup, func slow                    +0.172          +0.111
setup, func fast                    +2.793          +2.772
setup, shift slow                   +5.617          +5.618
hold, func slow                     +0.279          +0.295
hold, func fast                     +0.099          +0.094
hold, shift fast                    +0.099          +0.094
worst data transition, slow         1.075           0.680
clock_skew_ns                       0.449           0.441
port_skew_ns                        0.288           0.282
cell_area_um2                       1,426,017       1,430,360
utilisation_pct                     64.97           65.07
wire_length_um                      5,340,620       5,319,480
power_mw (typical)                  99.65           99.65
ir_drop_pct                         0.118           0.118
router, DRC and LVS violations      0               0
==================================  ==============  ==============

The worst setup path of both revisions runs from an SRAM's read data into its capture register (history 3 in ``fdl``, history 4 in ``fdl_eco``), with the SRAM clocked ahead of the register. The worst hold path is a register to register path on ``clk`` at the fast corner. The four paths are in ``release_fdl_worst_setup.rpt``, ``release_fdl_worst_hold.rpt``, ``release_fdl_eco_worst_setup.rpt`` and ``release_fdl_eco_worst_hold.rpt``.

Project checks
--------------

======================================  ===============================  ===============================
Check                                   fdl                              fdl_eco
======================================  ===============================  ===============================
Clock slew at every tree pin            0.477 slow, 0.347 fast           0.476 slow, 0.338 fast
Hold cells                              1,578 cells, 1.08%               1,785 cells, 1.18%
Scan shift, every chain                 16 chains, 8,830 flops           16 chains, 8,830 flops
Four-state check of the netlist         pass                             pass
Floorplan and scan                      70 of 70 (placed DEF)            70 of 70 (routed DEF)
No TopMetal2 in the GDS                 pass                             -
Routed reports, transition over 0.8 ns  -                                0 in every mode and corner
Equivalence with the frozen RTL         proved                           proved
======================================  ===============================  ===============================

The equivalence tool proved both routed netlists equal to the RTL, with ``scan_en`` held at 0 and the scan outputs left out. A copy of the ECO netlist with one gate changed (``_094459_``, an AND of a lane accumulator's top bit, made an OR) failed the proof: the tool gave no proof, named that gate as the suspect, and the make target exited non-zero after 11 minutes. It found no input sequence that shows the difference in that time. The log's lines are in ``tools/README.rst``.

Changed instances
-----------------

``make eco-changes`` compares the two final DEFs. Its summary and first lines::

    eco_changes: base build/pnr/final.def: 101523 instances, fill cells and macros aside; ECO build/eco/final.def: 102039
    eco_changes: 516 added, 170 resized, 0 moved, 0 removed (resized and moved counts once, as resized)
    eco_changes: 686 changed instances, 0.68% of the base (limit 3.00%)
    added          hold32378                -                      sg13g2_buf_1           - -> (1051.68, 918.54) FS
    added          hold32379                -                      sg13g2_dlygate4sd2_1   - -> (1008.00, 914.76) N
    added          hold32380                -                      sg13g2_dlygate4sd2_1   - -> (1118.88, 1323.00) N

Before and after the ECO, from the first round's report of the base under the ECO's constraints (``build/eco/1_repair.rpt``) and the flow's final report of the ECO layout, extracted:

=======================================  ===================  ===================
Figure                                   Base, ECO limits     ECO
=======================================  ===================  ===================
Transition misses over 0.8 ns (slow)     142 func, 143 shift  0
Setup WNS, func slow                     +0.173               +0.112
Hold WNS, 60 ps, slow                    +0.260               +0.295
Hold WNS, 60 ps, fast                    +0.079               +0.094
Instances added, resized, moved          -                    516, 170, 0 (0.68%)
Hold cells, base's included              1.08%                1.18%
=======================================  ===================  ===================

Clock tree
----------

``make clock-report`` on the base, extracted, mean of early and late arrival in ns:

======  ======  ===============  ==============  ========================  ========================
Clock   Corner  Registers        SRAMs           Port registers, func      Port registers, shift
======  ======  ===============  ==============  ========================  ========================
clk     slow    1.676 to 2.125   1.356 to 1.523  871, spread 0.126         8,741, spread 0.449
clk     fast    0.738 to 1.049   0.603 to 0.662  871, spread 0.135         8,741, spread 0.311
hclk    slow    0.466 to 0.472   none            89, spread 0.006          89, spread 0.006
======  ======  ===============  ==============  ========================  ========================

Not checked
-----------

* DRC did not check density, and the SRAMs are black boxes in DRC and LVS.
* Sign-off's RTL check rests 1,397 of 29,515 compare points on 20,000 random cycles. The equivalence tool's proofs cover the routed netlists in full.
* The router's checker held the clock nets that carry a non-default rule to the LEF's spacing only.
* Two mutants survive, as in every run since the bench was written (``tb/README.rst``).
* Power is at the typical corner, from activity without cell delays.
* The clock tree is 54% over its floor against an aim of 20% (``clock_tree.rst``).
