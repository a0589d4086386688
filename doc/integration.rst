Integration notes
=================

The chip's network solver carries four copies of ``fdl``. Each is the same hardened block, placed as a macro with its solver links facing the solver and its AHB, clock, reset and test pins facing the fabric. This page lists what the chip must provide and what the hand-off views contain.

Revisions
---------

The block is handed over at four levels. fdl and fdl_eco are revision 1 and have the same RTL and function. fdl_rev2 is revision 2, a functional ECO of fdl_eco that adds the DROPS register (Interface document, section Revisions). These three have the same macros, pins, outline, power grid and clock-tree buffers. fdl_lp is revision 2 laid out again with clock gates for lower power, on the same die, macro places, pins and power grid, with a clock tree and cells of its own.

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
===========  ========  ==========  =========================================================================

The ID values are those at GROUPS = 2, and software tells the revisions apart by bits [15:8] without the core.

The chip should use fdl_lp, signed off in release 1.2 with the other three levels (README, section Status). It drops into fdl_rev2's place without a change to the chip's floorplan, and it draws about 10 mW less per copy (section Low-power stepping below). fdl_eco stays available for a chip that needs revision 1. fdl_eco differs from the base only by hold cells and delay cells added in front of SRAM inputs and register pins, by data buffers upsized or added on long nets, and by the wires of those nets. The list of every instance that it added, resized or moved, with master and place before and after, is ``eco_changes.rpt`` in its build folder (``make eco-changes``). The equivalence tool proves the ECO's routed netlist equal to the frozen RTL, as it does the base's (``make equiv``), and both run in CI and in ``make signoff``.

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

``make views`` builds, from a clean checkout, the views below for each level: the base's in ``build/pnr/``, the ECO revision's in ``build/eco/``, revision 2's in ``build/rev2/layout/`` and the low-power stepping's in ``build/lp/pnr/``. Nothing built is committed.

======================  ====================================================================
View                    Content
======================  ====================================================================
final.gds               merged layout with the kit's cells and SRAMs
final.lef               abstract: outline, pins, obstructions on Metal1 to Metal5, supply straps
final_slow.lib          timing model at slow 1.08 V 125 C
final_fast.lib          timing model at fast 1.32 V -40 C
final.v                 final netlist with scan
final_slow.spef         parasitics at the slow corner (final_fast.spef at the fast one)
final.sdc               constraints of mode func (final_shift.sdc those of mode shift)
======================  ====================================================================

The timing models are written from constraints without driving cells, one corner a session, so that the fast view does not take the slow corner's clock-to-output. The models of fdl_eco, fdl_rev2 and fdl_lp are written from the same constraints as the base's, since a model carries no clock uncertainty, and their SDC files hold the 60 ps and 0.8 ns.

Models behind the figures
-------------------------

The SRAM's timing comes from the kit's Liberty at the slow, typical and fast corners, so no timing figure is an estimate on its account. Power (and with it the IR-drop figure) is computed at the typical corner, the SRAM's internal power included, on the bench's steady workload, and is an estimate for the other corners. The SRAMs are abstract in DRC and LVS, which check the block around them and not their inside. The block's timing models are abstracts of the routed layout at two corners and do not model crosstalk.
