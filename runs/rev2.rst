Revision 2 fdl_rev2
===================

Revision 2 adds the dropped-step count (DROPS at 0x0028) and ID revision 0x02 as a functional ECO on the routed database of fdl_eco, keeping its constraints (60 ps hold uncertainty, 0.8 ns data transition). ``make rev2`` runs the stage after fdl_eco's, and ``make rev2-check`` and ``make rev2-equiv`` run the project's checks and the equivalence proof on the result. Two runs are recorded here, each on the ECO layout of its own build: rev2-a, the first full run of the stage at commit a03e407, and rev2-b at commit 6059d1b, which reads the AHB ports behind their input buffers and repairs in two rounds. The figures are rev2-b's unless the text names rev2-a.

Change
------

The RTL change is ``eco/rev2/rtl.patch``, applied to a copy of the released sources. In the core register block it adds the 16-bit count, which holds at 0xFFFF and clears at a run start, and lays a read of DROPS over the completion that the released decode gives (ERROR, data zero), taking back the error and putting the count into bits [15:0]. A write of DROPS keeps the decode's ERROR. The completion's next values below the overlay are kept by name (``rdata_released``, ``error_released``). In the AHB slave the revision field of ID changes from 0x01 to 0x02.

New logic
---------

The new logic is taken from a fresh synthesis of the patched RTL (``make rev2-synth``), which is also the revision's synthesized netlist for sign-off. ``eco/rev2/registers.txt`` lists the 35 registers whose next state the change alters: the 16 count bits, host_rdata[15:0] and host_error of the core completion, and hrdata[8] and hrdata[9] of the AHB slave. ``eco/rev2/patch_cones.py`` takes each one's next-state cone out of that netlist. A cone ends at a register, a port or an SRAM output, or at a kept net that stands for the register's present next state. It gives 150 logic cells.

The patch step (``eco/rev2/patch.tcl``) finds every start object by query: registers by their RTL name, ports behind their input buffers, and the present next-state net on each changed register's D pin. It builds the cells and the 16 registers as scan flops, rewires the changed registers' D pins, and places the new cells at the mean place of what they connect to. It then legalizes them into free sites with every start cell locked. A port is read behind its input buffer, and an antenna diode on the port net is not taken for a load. The 166 new cells lie between x = 527 and 1192 um and y = 8 and 665 um, among u_core_regs (x = 980 to 1330 um), the ingress's frame logic (x = 840 um) and the AHB slave (y = 20 to 80 um). The densest part of u_core_regs had no free site, so legalization moved 17 cells by up to 172 um from their mean places.

The ID's old cone is not removed, since no start cell may be removed. It no longer drives a register, and the equivalence proof reports 28 candidate cells that only load a net.

Clock and scan
~~~~~~~~~~~~~~

Every leaf that clocks u_core_regs already has the eight sinks that the library's fanout limit allows, and the tree keeps its buffers. Each new register therefore takes the nearest leaf of the ungated clk tree with a sink to spare. A leaf behind a clock gate is never taken. The nearest such leaves lie 300 to 730 um from the registers, so their stubs are long:

::

    u_core_regs.drops[0]     clknet_leaf_190_clk     303.7 um from the leaf buffer
    u_core_regs.drops[3]     clknet_leaf_97_clk      448.4 um from the leaf buffer
    u_core_regs.drops[15]    clknet_leaf_174_clk     728.4 um from the leaf buffer

Ten leaves take the sixteen registers. The worst clock slew stays at 0.474 ns slow (clkbuf_leaf_197__000652_/A), as in fdl_eco, and the stubs give up to 0.4 ns of skew between count bits. The count's carry chain therefore had the revision's worst setup path (below).

Each register takes the place of the nearest flop of chains 0 to 14, and that flop moves one down the chain. None went to chain 15.

=====  ======  =====
Chain  Before  After
=====  ======  =====
2      583     587
3      582     593
4      583     584
other  582-583 unchanged
=====  ======  =====

Repair
------

The patch is routed and extracted, and then repaired and routed twice, each round on the extraction of the routing before it. Every start cell goes back to its place, because the resizer shifts neighbours aside. A resized start cell keeps its new size only where that fits in place. In rev2-b five start cells keep a new size in their places, and in each round two resized cells got their old size back. Setup is repaired to 0.1 ns, below fdl_eco's worst slack of 0.111 ns, so that only the new paths are worked on.

The first repair round set every start cell back without checking the resized ones against their restored neighbours. That left a buf_2 overlapping a flop, and legalization failed (DPL-0033). The round now restores all places first and then checks each resized cell. The first complete run repaired setup only below zero and ended at +0.022 ns, on the count's carry chain from drops[0] to drops[13] (6 ns of ripple logic and 0.4 ns of clock skew). The margin of 0.1 ns took it to +0.081 ns after routing (rev2-a). In rev2-b, with the ports read behind their buffers, one round estimated +0.106 ns and read -0.007 ns after routing, on the same chain (drops[0] to drops[11]). The second round, on the extraction of that routing, ends at +0.101 ns.

Results
-------

Slack in ns, extracted, one corner and mode a session, from the flow's final report. The fdl_eco column is the start.

=========================================  =======================  =======================
Figure                                     fdl_eco (start)          fdl_rev2 (run rev2-b)
=========================================  =======================  =======================
Setup WNS func slow / fast                 +0.112 / +2.772          +0.101 / +2.772
Setup WNS shift slow / fast                +5.618 / +6.935          +5.355 / +6.884
Hold WNS func slow / fast (60 ps)          +0.295 / +0.094          +0.289 / +0.093
Hold WNS shift slow / fast (60 ps)         +0.295 / +0.094          +0.289 / +0.093
Transition misses over 0.8 ns              0                        0
Worst clock slew (project's check)         0.476 ns                 0.474 ns
Hold cells, base's and ECO's included      1.18% of cell area       1.19% of cell area
Instances added, resized, moved, removed   -                        206, 5, 0, 0 (0.21%)
Router violations, antennas, unrouted      0, 0, 0                  0, 0, 0
=========================================  =======================  =======================

The start counts 102,039 instances: every cell of fdl_eco's final DEF except fill and the ten SRAMs. ``make rev2-changes`` lists every change from the two DEFs (``changes.rpt`` in the layout folder). The first lines::

    eco_changes: base build/eco/final.def: 102039 instances, fill cells and macros aside; ECO build/rev2/layout/final.def: 102245
    eco_changes: 206 added, 5 resized, 0 moved, 0 removed (resized and moved counts once, as resized)
    eco_changes: 211 changed instances, 0.21% of the base (limit 0.50%)
    added          fanout32630                         -                      sg13g2_buf_1           - -> (1052.64, 635.04) N
    added          hold32657                           -                      sg13g2_dlygate4sd3_1   - -> (970.08, 608.58) FS
    added          rev2_1                              -                      sg13g2_inv_1           - -> (971.52, 113.40) N
    resized        rebuffer6171                        sg13g2_buf_1           sg13g2_buf_2           (864.48, 578.34) FS -> (864.48, 578.34) FS

The added cells are the 150 logic cells and 16 registers of the new logic, 32 buffers from transition and fanout repair and 8 hold cells. Of the five resized cells, two are made smaller and three larger, each in its place.

The project's other checks passed on the layouts of both runs: clock slew at both corners in both modes, the hold-cell share, the scan shift through all 16 chains (8,846 flops), the four-state check of the netlist, the floorplan and scan check (70 of 70) and no TopMetal2 in the GDS.

Equivalence
-----------

The equivalence tool proved the routed netlist equal to the patched RTL in 44 s (``make rev2-equiv``). This also shows that the register list is complete, since a register that the change alters and the list leaves out would keep its old next state. A copy of the netlist with one gate of the count's logic changed (``rev2_62``, an OR2 made an AND2) is in tools/README.rst, with its result.

Sign-off
--------

The whole sign-off of fdl_rev2 ran on the layout of rev2-a (54 minutes, DRC 54 of them). It passed 29 checks and failed one item of electrical::

    FAIL  electrical   18 of 19 items passed, 209 s
            fail port_buffers: 7 ports meet logic with no buffer or pad between: haddr[10], haddr[11], haddr[12], haddr[15], haddr[3] and 2 more
    PASS  frozen       7 of 7 items passed, 463 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  drc          3 of 3 items passed, 3231 s
    SIGNOFF FAIL fdl_rev2 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

CI's early sign-off of this level on its released layout is recorded in the run record ECO revision fdl_eco, section Early sign-off in CI.

The sign-off of rev2-b's placement, frozen, electrical and slack passed (setup +0.100 ns, hold +0.094 ns), and the release build's whole sign-off passed (``signoff_release11.rst``).

The seven ports carry an antenna diode beside their input buffer, and the patch step took the pad net for the port whenever it had more than one load. rev2-b reads them behind the buffer. The patched bench passed on the RTL and in the gate-level simulation of the synthesized and routed netlists (gatesim 24 of 24), the frozen check allowed the 16 new sinks of clock_tree as the configuration excepts them, and the RTL check rests 1,396 of 29,563 compare points on random cycles, as for the other levels.

Not run or not met
------------------

* rev2-a failed the whole sign-off on the port buffers, which rev2-b mends. The release build of commit b82fc06 gives rev2-b's layout and passes the whole sign-off and the release check (``signoff_release11.rst``).
* No leaf that clocks u_core_regs had a spare sink, so the new registers hang on other ungated leaves with stubs of 300 to 730 um. A shorter stub needs a new leaf buffer, which the frozen tree does not allow.
* The 28 cells of the ID's old cone stay in place with no register behind them.
