Floorplan
=========

``fdl`` is one flat block with ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs (784.48 x 191.34 um each). The SRAMs stand in five rows of two, flush with the east edge of the core, and the standard cells fill the bands between the rows and a spine along the west edge that runs the full height. Every figure below was printed by the flow's floorplan stage on the frozen netlist (``build/synth/fdl.v``, 81,293 cells) and is printed again on every run.

Outline
-------

The outline is a 5:4 rectangle at 66% utilization, where utilization counts standard cells and SRAMs over the core area. It was sized at RTL freeze from the frozen netlist's cell area and a growth factor for what the layout adds to the netlist, and has been fixed since.

* Scan swap is counted exactly. Each of the 8,830 flops becomes its scan twin (sg13g2_dfrbpq_1 at 48.99 um2 becomes sg13g2_sdfrbpq_1 at 63.50 um2), which adds 128,169 um2.
* The clock tree and timing repair are taken as 18% on top, the middle of the 15 to 20% seen on blocks of this size in this kit.

==========================================  =============
Item                                        Area (um2)
==========================================  =============
Standard cells in the netlist               1,121,736
Scan swap                                   + 128,169
Placed cells, with tree and repair x 1.18   1,474,889
SRAMs (10)                                  1,501,024
Core at 66%                                 4,508,997
==========================================  =============

The growth factor over the netlist is therefore 1.315. At 5:4 the core is the square root of 1.25 times the area wide. The width is rounded to the 0.48 um site and the height to the 3.78 um row, which gives a core of 2374.08 x 1897.56 um (4946 sites by 502 rows) at an aspect of 1.2511 and 66.06%. The die adds two rows at the bottom and top and sixteen sites at each side (7.56 and 7.68 um), so the core origin, the rows and the tracks all stay on the pin grid. The die is 2389.44 x 1912.68 um (4,570,234 um2).

These figures are now settings of the flow (``core_size`` in ``flow/settings.tcl``), so that a later netlist moves neither the pins nor the grid. The floorplan stage still prints the utilization that the netlist would need of the frozen core, and stops when it is over 66% by more than half a point, the rounding to whole sites and rows. The floorplan check then reports the utilization it finds.

Macro rows
----------

The rows follow the data flow. Every SRAM has its signal pins on one long edge, so each row is turned to face the logic band that reads it (R0 has the pins at the bottom, MX at the top). Rows R2 and R3, and rows R4 and R5, stand back to back with their pin-free edges together.

=====  ====================  ===========  =================  ======================
Row    SRAMs (west, east)    Orientation  Lower edge (um)    Pins face
=====  ====================  ===========  =================  ======================
R1     coef bank 0 lo, hi    R0           1716.12            band A
R2     history 0, 1          MX           1109.88            band A
R3     history 2, 3          R0           914.76             band B
R4     coef bank 1 lo, hi    MX           308.52             band B
R5     history 4, 5          R0           113.40             band C
=====  ====================  ===========  =================  ======================

The west SRAMs of each row start at x = 808.00 um and the east ones at 1597.28 um, so that the east edges meet the core edge at 2381.76 um. Every SRAM sits on the 5 nm manufacturing grid.

* A row of two SRAMs takes ceil(191.34 / 3.78) = 51 placement rows. The R0 row R1 sits on the row grid with its lower (pin) edge, so a strip of 1.44 um is left above it at the top of the core.
* A back-to-back pair takes ceil((2 x 191.34 + 3.78) / 3.78) = 103 placement rows. The lower SRAM of the pair sits on the row grid and the upper one exactly 3.78 um above it. This gap is one blocked site row, because Metal2 of the SRAM reaches 0.025 um from its pin-free edge.
* The two SRAMs of a row stand 4.80 um apart.

Together the five rows take 51 + 2 x 103 = 257 placement rows and leave 245 for the bands.

Bands
-----

Each band must hold its logic and carry the wires of the SRAM pins that face it. Both needs are derived from the netlist.

The logic of a band is found by its registers (group 0 in band A, group 1 in band B, the read capture registers of history 4 and 5 in band C) and the fan-in cone of each register back to the next register. The cone's cell area is scaled by the same growth factor as the core. The wires of a band are the signal nets on the pins that face it, ties left out, and each must run west to the spine on Metal3 or Metal5. Each counts a 0.42 um track, and the router is given 40% of them.

=====  ================  ====================  ================  ========  ===========
Band   Placed area       Facing nets           Height for wires  Rows      Height (um)
=====  ================  ====================  ================  ========  ===========
A      538,334 um2       413 (R1, R2)          216.8 um          105       396.90
B      533,828 um2       413 (R3, R4)          216.8 um          105       396.90
C      8,834 um2         248 (R5)              130.2 um          35        132.30
=====  ================  ====================  ================  ========  ===========

Band C is set by its wires. In a first cut that sized it by area alone (8 rows, 30 um), a trial global route found 229 of its gcells over the horizontal capacity. Bands A and B share the remaining 210 rows in proportion to their area.

Note that bands A and B would have to run at 86% to hold all their lanes, while the spine (800.32 um wide) is planned at 26%. The lanes of this netlist are larger than first estimated, and the macro rows fix the width of the bands. The placer therefore puts about half of each group's registers in its band and the rest in the spine at the same height (see Placement below).

Blockages and channels
----------------------

* Placement rows are cut under every SRAM, 2.40 um beside its west edge and 3.78 um in front of its pin edge. The pin channel leaves the router room to escape about 350 pins per SRAM. Row pieces under 20 um are removed, so no row is left in the 4.80 um slot between the SRAMs of a row or in a back-to-back gap.
* The 4.80 um slot between the SRAMs of a row and the 7.68 um die margin east of each row are closed to Metal2 and Metal4. Without this the trial global route sent the traffic between bands A and B through these few tracks, and about 110 gcells overflowed at each back-to-back pair. The wires now cross in the spine as planned.

With both changes the trial global route (Metal2 to Metal5, adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above) leaves 114 gcell edges over the adjusted capacity, all of them with free tracks. That route is not one of the stages below. It was run once, by hand, on the placed design described here.

Pins
----

================================  ===========================  ================
Ports                             Edge                         Layers
================================  ===========================  ================
sol_in_* (147)                    west, upper half             Metal3
sol_out_* (147)                   west, lower half             Metal3
clk, rst_n, h*, test_mode, scan*  south, under the spine       Metal2, Metal4
================================  ===========================  ================

Pins keep 20 um from the die corners. The south pins stay west of x = 806.08 um, the edge of the spine rows.

Tracks
------

Metal1 to Metal5 carry tracks at 0.48 um in x and 0.42 um in y from the die origin. The standard cells have their pins on this grid, and the kit's default tracks miss it.

Power grid
----------

========================  ==========  ===========  ============  ==========================================
Layer                     Direction   Width (um)   Pitch (um)    Purpose
========================  ==========  ===========  ============  ==========================================
Metal1                    horizontal  0.44         3.78          rails on every row edge
Metal5                    horizontal  2.0          98.28         core straps, each over a rail of its net
Metal5 over each SRAM     horizontal  2.0          21.0          VDD and VSS pairs over the full height
TopMetal1                 vertical    4.0          100.8         core straps and the block's supply pins
========================  ==========  ===========  ============  ==========================================

The rails reach TopMetal1 through via stacks at every crossing. A stack passes through Metal5, so each Metal5 core strap is centred on a rail of its own net (VDD at odd row edges, VSS at even ones), and no stack crosses a strap of the other net. The Metal5 straps form a grid of their own, because pdngen gives up on the rails near them when they share the rails' grid. Over each SRAM, the Metal5 pairs cross the Metal4 pins VDD! (up to 38.8 um) and VDDARRAY! (from 45.5 um) on one net and VSS! on the other, and VDDARRAY! joins VDD. TopMetal2 carries nothing of the block.

The grid is sized for a static drop of 2% (24 mV at 1.2 V) from feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps. The sizing assumes a feed pitch of 200 um along each TopMetal1 strap, as the integration notes state, and a supply current of 200 mA. That allows one access per cycle in each SRAM (about 80 pJ, 10 mW each at 128 MHz) and twice the 55 mW that a vectorless estimate of the placed logic gives.

* A TopMetal1 strap collects the current of a 100.8 um strip, 4.4 uA per um of length. Between feed points 200 um apart its drop is i R L^2 / 8 = 4.4 uA x 5.3 mOhm x 200^2 / 8 = 0.12 mV.
* A rail is fed every 100.8 um and carries 0.17 uA per um, so its drop is 0.17 uA x 0.31 Ohm x 100.8^2 / 8 = 0.07 mV.
* A via stack from a rail takes 17 uA through about 9 Ohm (ten cuts on each of Via1 to Via4, four on TopVia1, at the LEF's resistances), which is 0.15 mV.

The sum is well under 1 mV a net, so the grid meets 2% with a wide margin, and its pitch is set by routing instead. The TopMetal1 straps take 8% of that layer, which no signal uses. The Metal5 core straps take 4% of the Metal5 tracks, and the SRAM pairs 19% of Metal5 over the SRAMs. The currents are well inside the LEF's limits (15 mA per um of TopMetal1, 0.4 mA per Via1 cut).

Scan
----

Scan is added in two steps, because the layout tool has no scan commands.

* After the floorplan, and before the grid, every flop is rebuilt as its scan twin under its own name, with SCE on scan_en. The pins map one to one (D, CLK, RESET_B, Q), and SCD is left for the chains.
* After the first global placement, the flops of each clock are ordered along one serpentine path over strips of four rows and cut into equal chains. A flop behind a clock gate belongs to the gate's clock. Chains 0 to 14 hold the 8,741 flops of clk (582 or 583 each) and chain 15 the 89 flops of hclk. A chain that would end on a synchronizer first stage (``*sync_stage1*``) ends on its last other flop. Each scan_out port leaves its tie and is driven by its chain's last flop through an AND with scan_en and a port buffer by the pin.

scan_en gets a buffer tree of fanout 8, built by location over all its 8,852 loads. The timing-driven placer strings buffers and inverters of its own on scan_en and on the tie nets, which mode func holds constant, so no repair would size them. The flow strips them off before the stitch. Placement times mode func alone, so there the tree is sized by repair_design with the case analysis of scan_en lifted. From the clock tree on, mode shift times scan_en as an input under the shift budget (0 to 10 ns against each clock), so setup, hold and slew reach every scan-enable pin and clock-gate test enable, and the routed repair sizes the tree in that mode. A hold miss on scan_en would be mended at the root, by delay cells behind its port buffer, ahead of the tree. Every tie load gets a tie cell of its own (10,443 of them, 76,000 um2), and the test ports get their buffers by their pins once the chains are in.

Placement
---------

The placement is timing driven with the functional constraints, at a target density of 0.62. After the chains are stitched, cells are placed again incrementally, then repair_design (slew, capacitance, fanout 8) and setup repair run before detailed placement.

===============================  =================================
Figure                           Value
===============================  =================================
Utilization (cells and SRAMs)    62.0% of the core
Worst setup slack, slow corner   +0.094 ns (ideal clocks)
Total negative slack             0.000 ns
Repair                           806 buffers by repair_design, 335 in and 395 out by setup repair
Run time, floorplan to placed    about 25 s on 8 threads
===============================  =================================

The worst paths run from the SRAMs' read data to their capture registers (6.77 ns clock to A_DOUT with the 5% derate, two inverters, a mux and 0.35 ns setup of the scan flop). The lanes follow at +0.34 ns and the combiner at +0.49 ns. The clock tree brings each SRAM 0.45 ns ahead of its registers, and the read paths gain that much.

=====  ==============  ===========  ========================
Band   Cells           Use          Own registers inside
=====  ==============  ===========  ========================
A      289,431 um2     44.3%        1,331 of 2,582
B      324,937 um2     49.8%        1,270 of 2,582
C      31,779 um2      19.1%        98 of 98
spine  651,475 um2     42.8%
=====  ==============  ===========  ========================

Utilization at placement is 4 points under the target, since the clock tree and hold repair are still to come. The placed design is held to 66% +/- 5 points for that reason.

Clock tree
----------

clk enters at the south edge under the spine (x = 242 um) and reaches 8,741 registers and the ten SRAMs. 5,160 of the registers sit behind the two MAC group clock gates, 2,580 each, and each SRAM behind a gate of its own. The farthest register from the pin lies 3,693 um away by Manhattan distance, a group 0 register at the top of the east region. hclk enters beside it and reaches 89 registers within 814 um.

The floor for clk follows from that distance. ``scripts/repeated_wire.tcl`` times a chain of repeaters on the clock layers' estimated resistance and capacitance (Metal4 and Metal5) at the slow corner. The fastest is sg13g2_buf_16 every 1.5 to 2 mm, at 164 ps/mm with a slew of 0.15 to 0.24 ns. A buffer every 400 um, the spacing of the e60377b tree, costs 299 ps/mm.

=================================================  ===========  =================================================
Part of the path to the farthest register          Delay (ns)   Basis
=================================================  ===========  =================================================
clk port, driven by sg13g2_buf_8                   0.06         measured at the pin
3.69 mm of repeated Metal4 and Metal5 wire         0.61         164 ps/mm
MAC group clock gate (sg13g2_slgcp_1)              0.19         measured in run25
2,580 registers at fanout 8: four levels           0.52         0.13 ns a level, as in the hclk tree
Floor                                              1.38
=================================================  ===========  =================================================

The distance alone sets 0.67 ns. The sum counts no overlap between the repeaters and the fanout levels, so the true floor lies between the two. For hclk the floor is its three fanout levels and the pin, 0.45 ns, since its wires fit within those levels.

The tree is built by the tree builder of sg13g2_buf_8 and buf_16 alone, so that no weak cell sits above the leaves, with repeaters placed by the wire's own delay, leaves of at most 8 sinks and a slew aim of 0.2 ns at the registers. The SRAM gates are not left to the builder, which balances them with the registers and ignores their lead. Each hangs on one of two sg13g2_buf_16 roots by the clk pin (one for the west SRAMs, one for the east) through a tap, and its wire runs up the spine, west of the macro rows, with a buf_16 every 800 um. Delay cells in front of each gate bring the SRAM 0.45 ns ahead of the registers around it, on estimated wires in the tree stage and again on extracted wires in the routed repair.

The routed layout of the release run (commit 6b30b87) reaches the registers of clk 1.68 to 2.13 ns after the pin at the slow corner, about 54% over the floor with its gate and levels, and those of hclk at 0.47 ns. The aim of 20% over the floor is missed. The attempts to come nearer and their figures are in runs/clock_tree.rst. The insertion delays that the chip's clock owner needs are in the Integration notes.

Running and checking
--------------------

The stages are make targets of ``flow/flow.mk`` (the placer's binary is named in ``tools/``). Each stage reads the database of the one before and writes its own database and a DEF in ``build/pnr``. The layout is built on the technology LEF that sign-off reads it with, the flow platform's, because its via rules are named apart from those of the kit's own LEF and a DEF made on the other one cannot be read there. Cells, SRAM and Liberty come from the kit.

=================  =====================================  ============================
Target             Script                                 Writes
=================  =====================================  ============================
floorplan          flow/floorplan.tcl                     1_floorplan.odb, .def
scan               flow/scan_swap.tcl                     2_1_scan.odb, .def
pdn                flow/pdn.tcl                           2_2_pdn.odb, .def
place              flow/place.tcl, flow/scan_stitch.tcl   3_place.odb, .def, reports/3_place_*
place-picture      flow/place_picture.tcl                 placed.png
check-floorplan    scripts/check_floorplan.tcl            one line a check
=================  =====================================  ============================

The check reads the placed DEF and the flow settings in OpenROAD, prints PASS or FAIL for each check and exits non-zero on any failure or on a DEF it cannot read. It covers utilization, the aspect of core and die, SRAM orientation, grid and rows flush east, the blocked gaps, pin sides and layers, signal layers Metal1 to Metal5, supply straps on Metal1, Metal5 and TopMetal1 with the supply pins on TopMetal1, nothing on TopMetal2, and the scan chains traced from scan_in to scan_out (16 chains, chain 15 hclk alone, every flop on exactly one chain, no chain ending on a synchronizer first stage, scan_en reaching every flop through buffers). On the placed design it passes all 69 checks. On a copy of the DEF with history 2 turned R180 it fails the orientation check and exits 1.

Derivative fdl_g3
-----------------

``fdl_g3`` has three MAC groups and twelve SRAMs, and a floorplan of its own that the released scripts build from the settings in ``g3/settings.tcl``. Six SRAM rows stand flush with the east edge, and each group's lanes sit in a band between its coefficient bank and its history pair, so that no history or coefficient word leaves its band. The spine on the west carries the samples of the k = 0 taps, the wave former's writes and the partials, as in fdl. The figures below come from the first full pass, run g3-1, in the run record Derivative fdl_g3.

Outline
~~~~~~~

The outline follows the rule of fdl, applied to the derivative's gated netlist of commit 2279930.

==========================================  =============
Item                                        Area (um2)
==========================================  =============
Standard cells in the netlist               1,541,375
Scan swap (11,994 flops)                    + 174,095
Placed cells, with tree and repair x 1.18   2,024,254
SRAMs (12)                                  1,801,229
Core at 66%                                 5,796,186
==========================================  =============

At 5:4 and rounded to the 0.48 um site and the 3.78 um row, the core is 2691.84 x 2154.60 um (5,608 sites by 570 rows) at an aspect of 1.2493 and 65.96%. The die adds the margins of fdl and is 2707.20 x 2169.72 um (5,873,866 um2). The outline was declared after the first placement of that netlist met timing (+0.111 ns at the slow corner), and is now a setting (``core_size`` in ``g3/settings.tcl``). The spare cells take their 0.5% out of the 18% for tree and repair.

Macro rows and bands
~~~~~~~~~~~~~~~~~~~~

======  ======================  ===========  =================  ==========
Row     SRAMs (west, east)      Orientation  Lower edge (um)    Pins face
======  ======================  ===========  =================  ==========
C0      coef bank 0 lo, hi      R0           1969.38            band A
H01     history 0, 1            MX           1442.52            band A
H23     history 2, 3            R0           1247.40            band B
C1      coef bank 1 lo, hi      MX           724.32             band B
C2      coef bank 2 lo, hi      R0           529.20             band C
H45     history 4, 5            MX           7.56               band C
======  ======================  ===========  =================  ==========

H01 and H23 stand back to back, and so do C1 and C2. The rows take 2 x 51 + 2 x 103 = 308 of the 570 placement rows, and the three bands share the other 262 by their content (88, 87 and 87 rows, 330 to 336 um between the rows). The west SRAMs start at x = 1125.76 um, so the spine is 1,118 um wide. Each band's wires are the 413 signal nets of its two facing rows, which need 216.8 um of its height at 40% of Metal3 and Metal5.

The content of a band is found as in fdl, from its group's registers and its SRAMs' captures, and comes to 552,000 to 559,000 um2 placed. That is 106% of the band's area. fdl's bands A and B held 48.7% and 55.9% of their area after placement, so at that fill a band holds about 49% of its group. Each band therefore keeps three of its six lane columns, and the other three go to the spine. Columns 0 to 2 take their taps from the low SRAM of the bank, the west macro, whose DOUT bits lie nearest the spine, and they are the ones that go. Columns 3 to 5, under the high SRAM, stay in the band.

The placer weighs wire length alone and takes no account of the macro rows as walls. In a placement without constraints it put one group's lane across a back-to-back pair, with its operand register in one band and its multiplier in the next, and the wire between them ran round through the spine. The first global placement is therefore fenced (``band_columns``). Each band is fenced to its columns 3 to 5, the captures of its SRAMs and their fan-in cones, and every other cell is kept out. The fences come down before the repairs, whose buffers belong to no band. After placement each band is at 50% use, and 92 to 99% of each fenced column's registers lie in it.

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

The pins are those of fdl on the same edges and in the same order. Each is moved along its edge in proportion to the new die and set on its layer's track (``lp/pins.tcl`` with ``PINS_SCALE``), which keeps ingress on the upper half of the west edge, egress on its lower half, and the 128 south pins under the spine, west of x = 786 um. The tracks and the power grid keep the layers, widths and pitches of fdl, laid over the new core by the released scripts, with 27 TopMetal1 straps of each net. The feed points follow the chip's 200 um TopMetal2 pitch, 297 a net (``signoff/fdl_g3.feeds.toml``).

Spare cells stand in islands on a 220 um grid over the standard-cell area, kept 20 um from the core edge and the macros with their halos, and clear of the partial blockages at the west ends of the macro rows. Each island lies in one row and holds two sg13g2_inv_1, an sg13g2_nand2_1, an sg13g2_nor2_1, an sg13g2_mux2_1, an sg13g2_buf_1 and a flop, with two low ties and a high tie. The logic cells are held from repairs. The flop is placed as a plain flop, which the scan swap turns into its scan twin in place. It is then stitched into a chain of clk and clocked from a leaf of the ungated tree. In g3-1, 71 islands were placed (49 grid points fell on a macro, a halo or a row end), 710 cells and 10,048 um2 on the routed layout, 0.51% of the cell area. The floorplan stage lists each island's place in ``1_spares.txt``, and ``make g3-check-spares`` counts them on the routed layout.

Clock
~~~~~

The tree is built as for fdl_lp, with the inferred gates of one enable joined and branches along the spine. The twelve SRAM gates hang on two roots by the clk pin, split by their column of macros, six on each, since the core's middle would leave all twelve on one root, over the fanout limit of 8. In g3-1 each SRAM's clock leads the registers around it by 0.41 to 0.51 ns after the routed repair, and the worst clock-tree pin reaches 0.297 ns at the slow corner.

Clock floor
~~~~~~~~~~~

In g3-1, clk enters at the south edge under the spine (x = 274.6 um) and reaches 11,976 registers and the twelve SRAMs. Three MAC group clock gates hold 2,580 registers each. 164 inferred gates hold 2,645 more, and 1,591 registers, the 71 spare flops among them, sit behind no gate. No register sits behind two gates, so every path from the pin passes at most one gate. Each SRAM has a gate of its own.

=========================  =====  ==============================  ===========================  ==========================
Gate above the register    Gates  Registers                       Farthest from the pin (um)   Levels at fanout 8
=========================  =====  ==============================  ===========================  ==========================
none                       none   1,591                           4,145.6                      4
MAC group 0                1      2,580                           4,080.3                      4
MAC group 1                1      2,580                           3,403.1                      4
MAC group 2                1      2,580                           2,738.4                      4
inferred                   164    2,645 (4 to 39 a gate)          4,113.0                      1 or 2
SRAM                       12     12 SRAMs                        3,996.2                      none
=========================  =====  ==============================  ===========================  ==========================

Distances are Manhattan, from the centre of the clk pin to the clock pin of each sink. The farthest register is the spare flop ``spare_66_dfrbp`` at (2544.0, 1876.5) um, at the top of band A. The farthest functional one is ``u_coef.gen_bank[0].u_ram_hi.read_data[41]`` behind the inferred gate ``clockgate$_67`` (19 registers), and the farthest behind a group gate is ``gen_group[0].u_group.gen_lane[7].u_lane.partial_low[26]``. The farthest SRAM is coefficient bank 0 high (``u_coef.gen_bank[0].u_ram_hi.u_macro``). hclk enters at x = 631.2 um and reaches 89 registers within 198 um. 15 of them sit behind three inferred gates of 5 registers each.

The wire figure holds for fdl_g3, since the derivative keeps the technology LEF, the flow's RC file, the clock layers (Metal4 and Metal5) and the slow Liberty of fdl. ``scripts/repeated_wire.tcl`` on these gives sg13g2_buf_16 at 164.3 ps/mm every 1.5 mm and 163.6 ps/mm every 2 mm (slew 0.150 and 0.235 ns), and 299.0 ps/mm every 400 um, as for fdl.

Each of the three kinds of path has a floor of its own, counted as in fdl:

==============================  =============  ============================================  ===========
Farthest register               Distance (mm)  Parts (ns)                                    Floor (ns)
==============================  =============  ============================================  ===========
behind no gate                  4.15           0.06 + 0.68 + four levels 0.52                1.26
behind an inferred gate         4.11           0.06 + 0.67 + gate 0.19 + two levels 0.26     1.18
behind the MAC group 0 gate     4.08           0.06 + 0.67 + gate 0.19 + four levels 0.52    1.44
==============================  =============  ============================================  ===========

The group path sets the floor, as in fdl, although its register is not the farthest. The inferred gate adds a gate to the path of the farthest functional register, but its 19 registers need two fanout levels rather than four, so that path stays below the group path.

=================================================  ===========  =================================================
Part of the path to the farthest group register    Delay (ns)   Basis
=================================================  ===========  =================================================
clk port, driven by sg13g2_buf_8                   0.06         as in fdl
4.08 mm of repeated Metal4 and Metal5 wire         0.67         164 ps/mm
MAC group clock gate (sg13g2_slgcp_1)              0.19         as in fdl, measured in run25
2,580 registers at fanout 8: four levels           0.52         0.13 ns a level, as in the hclk tree
Floor                                              1.44
=================================================  ===========  =================================================

The distance alone sets 0.74 ns (4.15 mm to the spare flop, and the pin). As in fdl, the true floor lies between the two.

The same parts measure differently on the extracted layout of g3-1 (slow corner, mode func, mean of early and late arrival). The loads beside the clk pin see 0.09 ns, because the pin's net also carries 1,043 um of wire to the tree's root (665 um and 0.06 ns in the release layout of fdl). The hclk pin, whose root stands 66 um away, sees 0.02 ns. The three group gates take 0.22 to 0.25 ns from CLK to GCLK (0.20 ns in the release layout of fdl), and the levels of the hclk tree take 0.125 to 0.137 ns. With the clk pin's 0.09 and the gate's 0.22, the floor would be 1.50 ns. The table keeps the figures of fdl so that the two floors compare.

g3-1 reaches the clk registers 1.972 to 2.482 ns after the pin at the slow corner in mode func, each arrival the mean of early and late (``make g3-clock-report``, earliest ``u_core_regs.tau[29]``, latest ``u_combiner.inputs[19]``). That is 37% to 72% over the floor of 1.44 ns, against 21% to 54% for fdl. The floor rises by 0.06 ns over that of fdl, and the latest register by 0.36 ns. The latest register lies only 1,982 um from the pin, behind no gate, and is reached through eleven buffers, two of them a spine branch and its repeater. The farthest group register arrives at 2.09 ns, 45% over its floor. As in fdl, the builder balances every branch to the deepest one, so the latest arrival is set by the tree's balance and not by the distance.

For hclk the floor is again its three fanout levels and the pin, 0.45 ns, since its 198 um of wire (0.03 ns) fit within those levels. g3-1 reaches its registers 0.403 to 0.461 ns after the pin. The earliest lies under the floor, mostly because its pin takes 0.02 ns and not 0.06 (0.41 ns with that figure). The latest sits behind an inferred gate, which takes 0.21 ns in place of a 0.13 ns level, and is 2% over the floor, where fdl reached 0.47 ns, 4% over.

The sinks, distances and gates are counted by ``scripts/clock_distance.tcl`` in OpenROAD on the routed DEF (``make g3-clock-distance``, or ``make clock-distance`` for the base). It follows each clock from its pin through buffers, delay cells and clock gates, and stops with exit code 2 on a cell it does not know on a clock net. That was seen on a copy of the DEF with ``clkbuf_0_hclk`` turned into an sg13g2_and2_1, and it also stops on a missing port or a DEF it cannot read. On the release layout of fdl it finds fdl's counts (8,741 registers, two groups of 2,580, ten SRAMs) and 3,699 um to the same group 0 register, where section Clock tree gives 3,693 um. For hclk it finds 735 um there, not 814 um, and the source of the 814 um was not found. ``scripts/repeated_wire.tcl`` runs in the layout flow's tool as it stands, and the open OpenROAD build stops at its first RC command, which comes before any design is linked.
