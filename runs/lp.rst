Low-power stepping fdl_lp
=========================

fdl_lp is revision 2 laid out again for power on fdl_rev2's footprint. Every trial below starts from the same gated synthesis of the patched RTL (``make lp-synth``: 520 inferred sg13g2_slgcp_1 gates over 2,519 flops, 76,007 standard cells against 81,295 without gating) and runs the released flow on the released floorplan scripts, with fdl_rev2's pins drawn from its final DEF (``lp/pins.tcl``: 422 signal pins, 380 of which ``place_pins`` had put elsewhere) and the ECO revision's constraints. The figures of fdl_rev2 are those of the release 1.1 build of commit b82fc06. Trial figures are the flow's own extracted reports (``final.rpt``), the project's clock report (``make clock-report``) and sign-off's power check run alone (``signoff run signoff/fdl_lp.toml --only power``) on each trial's layout, in the build folders of the working tree on 26 and 27 December. The whole sign-off of lp-7, the layout that the flow now builds, is recorded in ``runs/signoff_lp.rst``.

Trials
------

==================================  ========  ======  ======  ======  ======  ======  ======
Figure                              fdl_rev2  lp-1    lp-2    lp-4    lp-5    lp-6    lp-7
==================================  ========  ======  ======  ======  ======  ======  ======
power_mw, typical, workload window  99.90     90.46           90.61   89.26   89.49   89.49
clock_power_mw                      23.79     20.88           21.02   19.77   19.81   19.81
sequential_power_mw                 44.59     36.39           36.37   36.37   36.40   36.40
combinational_power_mw              13.20     14.87           14.91   14.81   14.96   14.96
macro_power_mw                      18.32     18.32           18.32   18.32   18.32   18.32
Setup WNS, func slow (ns)           +0.100    +0.157  +0.331  +0.086  +0.160  +0.069  +0.196
Hold WNS, func fast, 60 ps (ns)     +0.094    +0.086  +0.059  +0.083  +0.092  +0.089  +0.089
Data pins over 0.8 ns, slow         0         0       0       0       0       2       0
Clock pins over 0.5 ns, slow        0         5       4       4       4       0       0
Worst clock-tree pin, slow (ns)     0.474     0.752   0.679   0.619   0.592   0.484   0.483
Clock gates, RTL and inferred       12        532     532     532     167     167     167
Hold cells of the tree stage                  294     418     81      392     395     395
Earliest clk register, slow (ns)    1.676     1.760                   1.257   1.728   1.730
Latest clk register, slow (ns)      2.122     2.321                   2.364   2.297   2.300
Port registers, clk, slow (ns)      1.836     1.908                   1.894   1.872   1.874
Port registers, clk, fast (ns)      0.849     0.850                   0.846   0.836   0.837
Port registers, hclk, slow (ns)     0.470     0.485                   0.465   0.466   0.466
==================================  ========  ======  ======  ======  ======  ======  ======

Blank cells were not measured, and port-register means are the mean of early and late arrival at each register's clock pin. lp-3 was stopped after its routed repair and replaced by lp-4. The hold uncertainty of every trial is 60 ps. fdl_rev2's tree stage is that of fdl, built under 40 ps, so its count is left blank.

lp-1: the released flow on the gated netlist
--------------------------------------------

The first layout met setup and hold and came to 90.46 mW, 9.4 mW under fdl_rev2 but 0.56 mW over the goal. The inferred gates cut the flops from 44.6 to 36.4 mW and the tree from 23.7 to 20.9 mW, while other logic rose by 1.7 mW (most of it in ``rebuffer`` cells of setup repair, 2.66 mW in fdl_rev2 against 4.31 mW here).

Two things failed. Five clock pins were over 0.5 ns at the slow corner::

    clkbuf_leaf_7_clk/A                     0.50    0.75   -0.25 (VIOLATED)
    clkbuf_1_1_0__000890_/A                 0.50    0.62   -0.12 (VIOLATED)
    clockgate$_231/GCLK                     0.50    0.62   -0.12 (VIOLATED)

The first is a level-4 net of the tree, driven from band B at y = 544 um, with two of its leaves in band C at y = 125 um. No signal layer crosses an SRAM upright, so the router took it round through the spine, 2,995 um in all. The tree builder had costed the direct way. The second is an inferred gate over five of u_history's read captures that lie on both sides of a macro row, 446 um apart, which a gate of drive 1 cannot drive. And the port registers' mean arrival at the slow corner was 72 ps later than fdl_rev2's (1.908 against 1.836 ns), while the fast corner agreed within 1 ps. A slgcp_1 is slower against a buffer at the slow corner than at the fast one, so the builder's balance held at one corner only.

lp-2 to lp-4: branches along the spine
--------------------------------------

lp-2 gave every tree net with loads beyond a macro row a buffer near those loads, fed along the spine (``CTS_SPINE_BRANCHES``). That mended the level-4 net, but it delayed every register below the eight nets that it touched, some of them on level 1, and the port registers' mean came out at 2.003 ns before the routed repair. A branch buffer placed by the far loads also left the gate of lp-1 driving its long wire (0.679 ns). lp-4 kept branches only for ways of over 1,200 um, put a repeater next to a gate that drives one, and added the routed repair's arrival step (below). The port registers still came 134 ps late, and a new miss showed under an inferred gate of five flops, whose branch the tree builder had padded with eight buffers to meet the rest of the tree (0.619 ns).

lp-5: joined gates
------------------

The cause common to lp-1 and lp-4 is that every inferred gate stands on a leaf with five flops behind it. The builder balances each such gate as one sink and pads the early ones, and the gate's own delay is not what it reckons at the slow corner. So before the tree is built, the inferred gates that share one enable and together clock more than 16 flops are joined into one (``CTS_MERGE_GATES = 16``): 365 gates go, and the 155 that stay drive leaf buffers that the builder builds behind them, as it does behind a MAC group's gate. The tree's skew at the builder fell from 389 to 217 ps, the clock power from 20.88 to 19.77 mW, and the total to 89.26 mW. The port registers came 58 ps late at the slow corner and 3 ps early at the fast one.

Two things were still wrong. Four pins were over 0.5 ns under a joined gate whose subtree spans a macro row (1,082 um round the spine, under the 1,200 um reach). And the arrival step had moved gates onto nets far earlier in the tree, which spread the port registers over 1.107 ns.

lp-6 and lp-7: the kept flow
----------------------------

lp-6 gives a net that feeds leaves alone a branch from 500 um, where a branch delays few registers, and keeps 1,200 um above. The routed repair's arrival step moves a gate in front of late port registers to a net of the ungated tree within 150 um whose clock arrives up to 0.25 ns and at least half the lateness earlier, one gate at a time, while the fast corner stays within 25 ps (``flow/port_arrival.tcl``). It moved 5 gates, from 1.878 to 1.872 ns on the repair's estimate. Every clock pin passed, but the routed repair had inserted two data buffers whose net the router took 1,931 um round a macro row (1.198 ns against 0.8 ns).

lp-7 adds a second round of routed repair on the first round's extraction (``FINAL_FROM = 5_repair2``), which mended the two pins with 65 cells. Its figures are the kept flow's: no transition miss, setup +0.196 ns, hold +0.089 ns, clock pins at most 0.483 ns at the slow corner, and the port registers 38 ps late at the slow corner and 12 ps early at the fast one, inside the 50 ps.

Two steps of the flow were tried and did nothing. The SRAM lead's routed trim stopped the run of lp-6 twice, on a held net and a held delay cell when it took out the second cell of a chain of two; ``flow/sram_clock.tcl`` now lets both go while it edits, as it does the first cell's. Power recovery after the routed repair (``repair_timing -recover_power 100``) changed no cell on the routed database of lp-4, so it is not in the flow.

Checks of the stepping
----------------------

Three scripts were written for the stepping, and each was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - ``scripts/compare_port_arrival.py``
     - a copy of fdl_rev2's slow clock report with the clk port registers moved by 60 ps, and a truncated one
     - exit 1 (``clk slow: mean moved by +60 ps (limit 50 ps)``), and exit 2 on the truncated report
   * - ``scripts/compare_lef.py``
     - a copy of lp-1's LEF with one pin rectangle moved by 0.48 um
     - exit 1, one line of size, pins, shapes and obstructions differs
   * - ``scripts/power_breakdown.py``
     - fdl_rev2's power table cut to 120,000 rows
     - exit 1, an instance of the netlist has no row in the power table

The port-arrival comparison of fdl_rev2 against itself passes at 0 ps, and on lp-7 it reads +38 and -12 ps for clk and -4 and 0 ps for hclk. In the clean build of commit 30289f9, which gave lp-7's layout again, the abstract equals fdl_rev2's in size, pins, shapes and obstructions, and the antenna figures of 402 pins differ.

The working tree's fdl_eco and fdl_rev2 were rebuilt on lp-1's layout as their base by ``make lp-views`` after lp-1 (the fault that commit 30289f9 mends). The trials lp-2 to lp-7 drew their pins from that rebuilt fdl_rev2, whose pins are lp-1's, which lp-1 had drawn from the true fdl_rev2. Their port-arrival reference is the clock report of the true fdl_rev2, written before the rebuild. The whole sign-off of lp-7 compared ports, pins, pin order and outline with the true fdl_rev2 of the release 1.1 build, and the clean build compared its arrival and abstract with a fdl_rev2 rebuilt from a clean checkout, whose final DEF is the same file as release 1.1's.

Not reached
-----------

* The aim of 85 mW. The 89.x mW is 0.4 to 0.6 mW under the goal. The rest lies in banks without a load enable (u_combiner.inputs and sums, u_coef.taps, u_history.samples: 1,093 flops, 5.7 mW with their share of the tree), in the MAC groups, whose gate is open for most of the workload (26.7 mW of flops and 11.3 mW of tree), and in the setup repair's buffers. Gating the first needs an enable in the RTL that the proof against revision 2 can follow, which was not tried.
* The insertion delay of clk. The latest register comes at 2.300 ns at the slow corner against fdl_rev2's 2.122, because the gated branches are balanced to the groups' deepest branch and the joined gates stand higher in the tree. The port registers hold the arrival of fdl_rev2, and with it the tree's depth, so a shorter tree would have moved them.
* Cells with slack to spare were not made smaller, since the power recovery above changed nothing.
