Integration notes
=================

The chip's network solver carries four copies of ``fdl``. Each is the same hardened block, placed as a macro with its solver links facing the solver and its AHB, clock, reset and test pins facing the fabric. This page lists what the chip must provide and what the hand-off views contain. The derivative fdl_g3, a larger block for a second chip, has a section of its own at the end.

Revisions
---------

The block is handed over at four levels, and the derivative fdl_g3 at a fifth. fdl and fdl_eco are revision 1 and have the same RTL and function. fdl_rev2 is revision 2, a functional ECO of fdl_eco that adds the DROPS register (Interface document, section Revisions). These three have the same macros, pins, outline, power grid and clock-tree buffers. fdl_lp is revision 2 laid out again with clock gates for lower power, on the same die, macro places, pins and power grid, with a clock tree and cells of its own.

===========  ========  ==========  =========================================================================
Level        Revision  ID          Use
===========  ========  ==========  =========================================================================
fdl          1         0x46440102  the base: hold uncertainty 40 ps, data-net transition 1.2 ns
fdl_eco      1         0x46440102  the ECO on the base's routed database: hold uncertainty 60 ps at both
                                   corners and data-net transition 0.8 ns, for the chip's full-chip
                                   variation figures and the reliability review
fdl_rev2     2         0x46440202  fdl_eco with DROPS at 0x0028, under fdl_eco's 60 ps and 0.8 ns
fdl_lp       2         0x46440202  fdl_rev2's function and footprint with inferred clock gates, laid out
                                   again under fdl_eco's 60 ps and 0.8 ns, for lower power
fdl_g3       2         0x46440203  fdl_lp's function and gating at GROUPS = 3, twelve SRAMs and a die of
                                   its own, for a 4 us step (section Derivative fdl_g3)
===========  ========  ==========  =========================================================================

The ID values of the first four levels are those at GROUPS = 2, and software tells the revisions apart by bits [15:8] without the core.

The chip should use fdl_lp, signed off in releases 1.2 and 1.3 with the other levels (README, section Status). It drops into fdl_rev2's place without a change to the chip's floorplan, and it draws about 10 mW less per copy (section Low-power stepping below). fdl_eco stays available for a chip that needs revision 1. fdl_eco differs from the base only by hold cells and delay cells added in front of SRAM inputs and register pins, by data buffers upsized or added on long nets, and by the wires of those nets. The list of every instance that it added, resized or moved, with master and place before and after, is ``eco_changes.rpt`` in its build folder (``make eco-changes``). The equivalence tool proves the ECO's routed netlist equal to the frozen RTL, as it does the base's (``make equiv``), and both run in CI and in ``make signoff``.

fdl_rev2 adds 16 count registers and 150 logic cells beside the core registers, the ingress and the AHB decode, with their repair buffers and hold cells, and keeps every start cell in its place. The count registers hang on existing leaves of the ``clk`` tree, so the tree's buffers and the insertion delays below stay as they are. Its change list is ``changes.rpt`` in ``build/rev2/layout`` (``make rev2-changes``): 206 instances added and 5 resized in place, 0.21% of fdl_eco's 102,039, in the release build of commit b82fc06. The equivalence tool proves its routed netlist equal to the patched RTL (``make rev2-equiv``), in CI and in ``make signoff``. runs/rev2.rst gives the change list's first lines and the equivalence result. The figures of every level, and the commit and run that made them, are in the README, runs/eco.rst, runs/rev2.rst, runs/signoff_release11.rst and runs/signoff_release12.rst.

Low-power stepping
~~~~~~~~~~~~~~~~~~

fdl_lp has fdl_rev2's RTL, registers, ID and bench. Its routed netlist is proved equal to revision 2's patched RTL in two steps (``make lp-equiv``): the synthesized netlist against the patched RTL (``make lp-equiv-synth``, also in CI), and the routed netlist against the synthesized one, register by register. Sign-off's equivalence check also proves the routed netlist equal to the synthesized one. What differs for the chip:

* Power. Sign-off's power on the bench's steady workload at the typical corner is 89.49 mW per copy, against 99.90 mW for fdl_rev2, so the four copies draw about 42 mW less. The breakdown of both levels is in runs/power.rst.
* Clock tree and insertion delays. The tree is built anew with 155 inferred clock gates beside the 12 of the RTL, so the insertion delays below differ from fdl_rev2's. The registers on the solver links keep fdl_rev2's mean clock arrival within 50 ps at the slow and the fast corner (``make lp-port-arrival``), so the links' budgets carry over. In shift every gate is open, because its test enable is scan_en.
* Timing views. The Liberty views change within that window of arrival. They are written from the same constraints as the other levels'.
* Abstract. The LEF equals fdl_rev2's in size, pins, pin shapes and obstructions (``make lp-lef``). Only the antenna figures of 402 pins differ, because the wires behind them changed; the list is ``lef_compare.rpt`` in ``build/lp/pnr``.

The footprint, the power feed and the IR-drop figure's feed points are those of fdl_rev2.

Clocks
------

============  ===========  ===================================================================
Clock         Period       Notes
============  ===========  ===================================================================
clk           7.8125 ns    Drive with the equivalent of sg13g2_buf_8. The block's tree starts
                           at the pin, so the Liberty view's arcs include the insertion delay.
hclk          20 ns        Asynchronous to clk. The block times its crossings internally.
both, shift   40 ns        Mode shift, test_mode = 1. scan_en is timed as an input in shift.
============  ===========  ===================================================================

Insertion delay
~~~~~~~~~~~~~~~

The block's tree adds the delays below to its clock pins, from the pin to the clock pin of each register and SRAM, as the mean of early and late arrival (``make clock-report`` in the release run of commit 6b30b87, extracted, base revision; the ECO revision leaves the tree unchanged). The chip's tree must allow for them at the solver's registers that talk to the block. Port registers are those that take an input or drive an output of the same clock, and their spread is the skew that the port budgets see. In shift every clk register is a port register, through scan_en.

=====  ======  ===============  =================  =====================  ==========================
Clock  Corner  Registers (ns)   SRAMs (ns)         Port registers, func   Port registers, shift
=====  ======  ===============  =================  =====================  ==========================
clk    slow    1.676 to 2.125   1.356 to 1.523     871, spread 0.126      8,741, spread 0.449
clk    fast    0.738 to 1.049   0.603 to 0.662     871, spread 0.135      8,741, spread 0.311
hclk   slow    0.466 to 0.472   none               89, spread 0.006       89, spread 0.006
hclk   fast    0.199 to 0.203   none               89, spread 0.004       89, spread 0.004
=====  ======  ===============  =================  =====================  ==========================

fdl_lp's tree gives these delays (``make lp-clock-report`` on trial lp-7, extracted). Its port registers' mean arrival, which the link budgets count from, is 1.874 ns at the slow corner and 0.837 ns at the fast one, against fdl_rev2's 1.836 and 0.849 ns.

=====  ======  ===============  =================  =====================  ==========================
Clock  Corner  Registers (ns)   SRAMs (ns)         Port registers, func   Port registers, shift
=====  ======  ===============  =================  =====================  ==========================
clk    slow    1.730 to 2.300   1.320 to 1.518     871, spread 0.525      8,757, spread 0.570
clk    fast    0.755 to 1.141   0.591 to 0.703     871, spread 0.319      8,757, spread 0.386
hclk   slow    0.453 to 0.470   none               89, spread 0.017       89, spread 0.017
hclk   fast    0.196 to 0.206   none               89, spread 0.010       89, spread 0.010
=====  ======  ===============  =================  =====================  ==========================

Each SRAM is clocked about 0.45 ns ahead of the registers around it, which the read paths need.

The solver links are budgeted at 3.1 ns input and output delay from the mean clock arrival, because the solver is adjacent. The solver's own launch and capture registers must therefore sit on the same clock branch as the block's ``clk`` pin, within the skew that the chip's tree allows. The AHB ports are budgeted at 11 ns.

Resets
------

rst_n is asynchronous and may change at any time. The block synchronizes it, and it must stay low for at least 16 ``clk`` cycles and 100 ns. hresetn must be released synchronously to ``hclk`` and stay low for at least 4 ``hclk`` cycles. Either reset may be applied alone, with the effects given in the Interface document.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, running north to south. The chip's TopMetal2 grid feeds them where its straps cross. The block's IR-drop figure is computed with feed points on every TopMetal1 strap at those crossings, assuming horizontal TopMetal2 straps of each net at a pitch of 200 um. The block is sized for 2% static drop from those points, so that the chip's own TopMetal2 drop may take up to 1% within the specification's 3% per rail. TopMetal2 is left entirely to the chip. The TopMetal2 spacing rule of the kit (TM2.bR) is therefore the chip's to meet.

Metal fill and TopMetal2
------------------------

The block carries no metal fill. Density on every layer is left to the chip's fill over the block, and the block's sign-off DRC did not check density. The GDS holds no shape on TopMetal2 in any datatype, which ``make check-topmetal2`` checks on ``final.gds``. The signed-off layout passes it.

Test
----

Sixteen scan chains: chains 0 to 14 on ``clk``, chain 15 on ``hclk``. scan_en must be held low and test_mode low in functional operation. In shift, test_mode is held high and scan_en is timed as an input with 0 to 10 ns of the 40 ns period against each clock, so the tester may move it within that window. In shift mode every SRAM is disabled, so shift never writes a memory. The SRAMs' BIST ports are tied off inside the block and are not reachable from the chip.

Hand-off views
--------------

``make views`` builds, from a clean checkout, the views below for each level: the base's in ``build/pnr/``, the ECO revision's in ``build/eco/``, revision 2's in ``build/rev2/layout/``, the low-power stepping's in ``build/lp/pnr/`` and the derivative's in ``build/g3/pnr/``. Nothing built is committed.

======================  ====================================================================
View                    Content
======================  ====================================================================
final.gds               merged layout with the kit's cells and SRAMs
final.lef               abstract: outline, pins, obstructions on Metal1 to Metal5, supply straps
final_slow.lib          timing model at slow 1.08 V 125 C
final_fast.lib          timing model at fast 1.32 V -40 C
final.v                 final netlist with scan (fdl_g3's with its spare cells)
final_slow.spef         parasitics at the slow corner (final_fast.spef at the fast one)
final.sdc               constraints of mode func (final_shift.sdc those of mode shift)
======================  ====================================================================

The timing models are written from constraints without driving cells, one corner a session, so that the fast view does not take the slow corner's clock-to-output. The models of fdl_eco, fdl_rev2, fdl_lp and fdl_g3 are written from the same constraints as the base's, since a model carries no clock uncertainty, and their SDC files hold the 60 ps and 0.8 ns.

Models behind the figures
-------------------------

The SRAM's timing comes from the kit's Liberty at the slow, typical and fast corners, so no timing figure is an estimate on its account. Power (and with it the IR-drop figure) is computed at the typical corner, the SRAM's internal power included, on the bench's steady workload, and is an estimate for the other corners. The SRAMs are abstract in DRC and LVS, which check the block around them and not their inside. The block's timing models are abstracts of the routed layout at two corners and do not model crosstalk.

Derivative fdl_g3
-----------------

fdl_g3 is revision 2 at GROUPS = 3, with three MAC groups and twelve SRAMs, for a second chip whose solver steps every 4 us. It is a different block from the other four levels and does not drop into their place. Its die, macro rows, pin places, clock tree and ID are its own, and its power grid lays fdl's layers and pitches over the larger core. The port names, the pin order, the link timing and the registers are fdl_rev2's. The layout figures below are those of run g3-1, which ``make g3`` builds in ``build/g3/pnr`` at commit 1a61760, and each figure names the file it was read from.

===========  ==================  ==================  ===================================================
Item         fdl_g3              the other levels    Source for fdl_g3
===========  ==================  ==================  ===================================================
Die (um)     2707.20 x 2169.72   2389.44 x 1912.68   DIEAREA of g3-1's ``final.def``
Core (um)    2691.84 x 2154.60   2374.08 x 1897.56   ``core_size`` in ``g3/settings.tcl``, as laid in g3-1
SRAMs        12                  10                  g3-1's ``final.def``
ID           0x46440203          0x46440102 (rev 1)  Interface document, section Revisions
                                 0x46440202 (rev 2)
===========  ==================  ==================  ===================================================

The ID carries revision 0x02 in bits [15:8], as fdl_rev2 and fdl_lp do, and GROUPS = 3 in bits [7:0].

Pins
~~~~

The pins are those of fdl on the same edges and in the same order, each moved along its edge in proportion to the new die and set on its layer's track. Every pin of g3-1 lies within 0.24 um of fdl's place scaled to the new die. ``doc/pins_g3.csv`` lists every signal pin with its direction, edge, layer, centre and size. It is generated from g3-1's ``final.def`` by ``scripts/pin_table.py`` (``python3 scripts/pin_table.py build/g3/pnr/final.def --out doc/pins_g3.csv``) and must not be edited by hand. With ``--compare build/g3/pnr/final.lef`` the script also checks the abstract, which has the same 422 signal pins with the same names, directions, layers, places and sizes.

=====  ================================  =====  ======================  ==============  ===================
Edge   Ports                             Count  Along the edge (um)     Layer           Shape, w x h (um)
=====  ================================  =====  ======================  ==============  ===================
west   sol_in_*                          147    y = 1085.70 to 1412.46  Metal3          0.72 x 0.20
west   sol_out_*                         147    y = 772.38 to 1084.86   Metal3          0.72 x 0.20
south  clk, rst_n, h*, test_mode, scan*  128    x = 23.52 to 637.92     Metal2, Metal4  0.20 x 0.72
east   none                              0
north  none                              0
=====  ================================  =====  ======================  ==============  ===================

Of the south pins, 64 are on Metal2 and 64 on Metal4. The supply pins VDD and VSS are the TopMetal1 straps (section Power and feed points below) and are not in the table.

Step and latency
~~~~~~~~~~~~~~~~

The step is 4 us, which is 512 cycles of ``clk``, and the bench's workload run sends its steps at that pace (``+pace=512``). The step limit keeps the base's 40 cycles of margin, so ``sol_in_ready`` must rise within 512 - 40 = 472 cycles. The latency limit is fdl_rev2's. Sign-off's bench check in its whole run on g3-1 gave:

==============  ==============  =============
Figure          Limit (cycles)  g3-1 (cycles)
==============  ==============  =============
Step time       472             352
Latency         24              16
==============  ==============  =============

Power and feed points
~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its TopMetal1 straps, VDD and VSS, running north to south, 27 of each net at the other levels' pitch of 100.8 um. The IR-drop figure takes its feed points where the chip's TopMetal2 straps cross them at the chip's pitch of 200 um, 297 points a net on the TopMetal1 straps (``signoff/fdl_g3.feeds.toml``, written by ``make g3-feeds`` from g3-1's grid). The block is sized for 2% static drop from those points, so that the chip's own TopMetal2 may take up to 1% within the specification's 3% per rail.

Sign-off's power on the derivative's workload run at its 512-cycle pace (``test=workload,pace=512``), typical corner, is 105.83 mW per copy: 25.26 mW in the clock tree and gates, 45.42 mW in the flops, 18.13 mW in other logic and 17.02 mW in the twelve SRAMs. Each MAC group draws 20.1 to 21.2 mW with its own logic and tree leaves, against 24.4 to 24.6 mW in fdl_lp, and the block as a whole 35.3 mW a group against fdl_lp's 44.7 mW. The breakdown is in runs/power.rst, section Derivative fdl_g3. These figures come from sign-off's power check on g3-1 and are the same as those of its record run (section Status of the README).

The static drop from the 297 feed points of each net is 0.092% on VDD (1.11 mV) and 0.097% on VSS (1.17 mV), in both cases at an SRAM clock tap near the south edge under the spine. That is well inside the block's share of 2%, and the chip's TopMetal2 keeps the rest of the 3%.

Clocks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, their periods and mode shift are those of the Clocks section above. The tree is built as for fdl_lp, with inferred clock gates, and its delays are its own. The table gives them in the format of the Insertion delay section, from ``make g3-clock-report`` on g3-1, extracted (``6_clock_tree_{slow,fast}_{func,shift}.rpt`` in ``build/g3/pnr``). Registers and SRAMs are read from the func reports, and the shift reports give the same figures. The port register columns are the count and spread of the port registers in the func and in the shift report. In shift every clk register is a port register, through scan_en.

=====  ======  ===============  =================  =====================  ==========================
Clock  Corner  Registers (ns)   SRAMs (ns)         Port registers, func   Port registers, shift
=====  ======  ===============  =================  =====================  ==========================
clk    slow    1.972 to 2.482   1.566 to 1.769     871, spread 0.437      11,976, spread 0.510
clk    fast    0.855 to 1.110   0.694 to 0.772     871, spread 0.218      11,976, spread 0.256
hclk   slow    0.403 to 0.461   none               89, spread 0.058       89, spread 0.058
hclk   fast    0.175 to 0.203   none               89, spread 0.028       89, spread 0.028
=====  ======  ===============  =================  =====================  ==========================

The port registers' mean arrival, which the link budgets count from, is 2.186 ns at the slow corner and 0.955 ns at the fast one (the func reports), against fdl_rev2's 1.836 and 0.849 ns. The 11,976 clk registers include the 71 spare flops.

Sign-off on g3-1 reported a clock skew of 0.510 ns and a port skew of 0.364 ns on clk. Its port skew is the largest distance of a port register's arrival from the mean clk arrival (2.118 ns at the slow corner), and the worst was in shift at the slow corner (0.349 ns in func). It is therefore smaller than the spread in the table, which runs from the earliest port register to the latest.

Spare cells
~~~~~~~~~~~

fdl_g3 carries 71 islands of spare cells for metal-only changes, 710 cells, which take 0.51% of the cell area on the routed layout (``make g3-check-spares`` on g3-1). Each island lies in one row, 37.44 um wide, on a 220 um grid over the standard-cell area. ``runs/g3_spares.txt`` gives each island's place as the lower-left corner of its cells. It is a copy of the floorplan stage's ``1_spares.txt`` of g3-1 in ``build/g3/pnr``.

=============================  ======  ==================================================================
Cell                           Count   Connection in g3-1
=============================  ======  ==================================================================
sg13g2_inv_1                   2       input on the first low tie, output open
sg13g2_nand2_1, sg13g2_nor2_1  1 each  inputs on the first low tie, output open
sg13g2_mux2_1, sg13g2_buf_1    1 each  inputs on the second low tie, output open
scan flop (sg13g2_sdfrbp_1)    1       D on the second low tie, RESET_B on the high tie, in a scan chain
sg13g2_tielo                   2       the two low ties
sg13g2_tiehi                   1       the high tie
=============================  ======  ==================================================================

The flop is placed as a plain flop and swapped to its scan twin in place. Its SCD and Q are stitched into clk chains 0, 1, 3, 4, 6, 8, 9, 10, 11, 13 and 14, its SCE hangs on the scan_en tree, and its CLK on a leaf buffer of the ungated clk tree (55 leaf buffers clock the 71 flops). A change that uses the flop moves D and, where needed, RESET_B from their ties and keeps SCD, SCE, CLK and the chain's connection at Q, so that the chains and their lengths stay as they are.

The flow settings give signals Metal1 to Metal5 (``signal_layers`` in ``flow/settings.tcl``). The router takes Metal2 to Metal5 and reaches the cells' pins on Metal1, and sign-off's routing top layer is Metal5. TopMetal1 carries only the grid's straps and the supply pins (``supply_layers``), and TopMetal2 is reserved for the chip (``reserved_layers``). ``g3/settings.tcl`` changes none of these settings, and sign-off's routing figures for g3-1 give no signal wire on Metal1, TopMetal1 or TopMetal2. Over the 71 islands, g3-1's ``final.def`` leaves the layers as below. A track counts as taken where a wire, via or supply shape of any net lies closer to its centre line than half a wire width plus the minimum spacing. It is free over the whole island where nothing lies along the island's full width or height.

==========  ==========  ===================  ========================  ==================================================
Layer       Direction   Track length taken   Tracks free over the      Shapes over the islands
                                             whole island
==========  ==========  ===================  ========================  ==================================================
Metal1      horizontal  45%                  none                      rails and the vias down to the cells' pins
Metal2      vertical    24%                  5 to 30 of 79             mostly the islands' own tie, scan and clock nets
Metal3      horizontal  37%                  0 to 3 of 10              own nets and through-routes
Metal4      vertical    19%                  29 to 76 of 79            through-routes, supply via stacks
Metal5      horizontal  29%                  0 to 10 of 10             through-routes, supply via stacks, nothing over 5
                                                                       islands
TopMetal1   vertical                                                   a VDD or VSS strap, or both, over 32 islands
TopMetal2                                                              nothing
==========  ==========  ===================  ========================  ==================================================

A metal-only change may therefore use Metal1 to Metal5 and Via1 to Via4, with Metal1 only to reach the cells' pins, as the router does. Metal4 and Metal2 have the most free tracks at the islands. The change must put no signal on TopMetal1 or TopMetal2. These shares were counted once on g3-1's routed DEF and have no make target.

What the chip must provide
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A TopMetal2 grid of horizontal VDD and VSS straps over the block at a pitch of 200 um for each net, crossing the TopMetal1 straps at the feed points, under the kit's TopMetal2 spacing rule (TM2.bR). The GDS holds no TopMetal2 shape (``make g3-check-topmetal2`` on g3-1).
* Density fill over the block on every layer. g3-1's GDS holds no fill shape (section Metal fill and TopMetal2).
* A ``clk`` driver equivalent to sg13g2_buf_8.
* rst_n and hresetn as for the other levels (section Resets).

Hand-off views
~~~~~~~~~~~~~~

``make g3-views`` builds the hand-off views in ``build/g3/pnr/``, with the same files as the other levels (section Hand-off views above). ``make g3-views-check`` holds the abstract and both timing views to the die and to fdl_lp's ports, sides, layers and pin order, with obstructions over the core on Metal1 to Metal5, the supply pins on TopMetal1 alone and nothing on TopMetal2, and checks that each view has the block's pins and clocks, an arc on every output, fdl_lp's setup and hold arcs, and a fast view faster than the slow one. On g3-1 it passes 25 checks. What it does not compare is listed in the README.

Two differences from fdl_lp show in the views and concern the chip. The AHB outputs (hrdata, hresp, hreadyout) are driven by sg13g2_buf_1, so the views give them a load limit of 0.3 pF against fdl_lp's 1.2 pF (0.6 pF on hreadyout), and the chip's AHB wiring must stay under it. The clock-to-output delays are longer with the later tree, 5.05 ns against 4.57 ns at the slow corner as the median of the late arcs, and sign-off times the links against the same 3.1 ns budgets from the mean clock arrival and meets them.
