ECO revision fdl_eco
====================

The ECO revision raises the hold uncertainty to 60 ps at both corners and lowers the data-net transition limit to 0.8 ns, on the base's routed database, with RTL, macros, pins, grid and clock tree frozen and at most 3% of the base's instances added, resized or moved. ``make eco`` runs it after the base's final stage, and ``make eco-check`` runs the project's checks on the result.

Stage
-----

Each round reads the extracted parasitics of the layout it starts from, holds the clock network (its nets, buffers, gates and sinks), and then:

* repairs transition with a 15% margin under 0.8 ns,
* repairs hold over both modes at both corners, with the flow's 0.1 ns margin into the SRAMs, and puts a delay cell right at the pin of any endpoint that the repair leaves (for an SRAM input, at the macro's edge),
* repairs setup by sizing and buffering alone, only if the round has made it negative,
* puts cells that kept their size back in their places and locks them for legalization, so that only new and resized cells move,
* removes the wires of every new, re-pinned, resized or moved net, and routes them incrementally, with antenna repair and fill.

The base counts 101,523 instances in run30: every cell of its final DEF except fill cells and the ten SRAMs, which is sign-off's ``placed_cells`` of the base. ``scripts/eco_changes.py`` lists every instance that the ECO added, resized, moved or removed, from the two DEFs, with master and location before and after, and fails over 3%. A copy of an ECO DEF with 4,000 cells moved by one site read 4.08% and failed.

Trial on run28
--------------

The first trial ran two rounds. The second round's routing moved wires that it had not touched, and left one SRAM read path and three pins short::

    func_slow      -0.082     -0.082      0.263      0.000
    transition misses func_slow: 3, worst 1.049 ns at rebuffer6665/A (limit 0.800 ns)
    u_history.gen_ram[4].u_ram.read_data[1]$_DFFE_PP_/D    9.07    9.15   -0.08 (VIOLATED)

A third round, from the extraction of the second, mended both (setup +0.050 ns, no transition miss). The read path had had only +0.05 ns in the base, so the base now leaves more: a lead of 0.45 ns and a routed repair to +0.1 ns (``clock_tree.rst``).

Trial on run30
--------------

Three rounds, 516 cells added and 170 resized, 0.68% of the base. The base column is the base layout timed under the ECO's constraints, from the first round's report. Slack in ns, extracted, one corner and mode a session.

=======================================  ===================  ===================
Figure                                   Base, ECO limits     ECO
=======================================  ===================  ===================
Transition misses over 0.8 ns (slow)     142 func, 143 shift  0
Setup WNS, func slow                     +0.173               +0.112
Hold WNS, 60 ps, slow                    +0.260               +0.295
Hold WNS, 60 ps, fast                    +0.079               +0.094
Instances added, resized, moved          -                    516, 170, 0 (0.68%)
Hold cells, base's included              -                    1.18% of cell area
Router violations, antennas, unrouted    -                    0, 0, 0
=======================================  ===================  ===================

The first lines of the change list::

    eco_changes: base build/run30/final.def: 101523 instances, fill cells and macros aside; ECO build/run30_eco/final.def: 102039
    eco_changes: 516 added, 170 resized, 0 moved, 0 removed (resized and moved counts once, as resized)
    eco_changes: 686 changed instances, 0.68% of the base (limit 3.00%)
    added          hold32378                -                      sg13g2_buf_1           - -> (1051.68, 918.54) FS
    added          hold32379                -                      sg13g2_dlygate4sd2_1   - -> (1008.00, 914.76) N

Most added cells are hold cells in front of SRAM inputs, along the macros' pin edges (y = 914 to 919 um is the pin channel of row R3), where the clock lead adds to the hold requirement.

Clock slew stays at 0.476 ns slow at its worst pin, as in the base, the hold-cell share is 1.18%, all 16 chains shift, the four-state check of the netlist passes, and the floorplan and scan check passes 70 of 70 on the routed DEF.

Release build
-------------

The release build of commit 6b30b87 ran the same three rounds on its own base, a fresh build of run30's layout. Its figures equal those of the table above to the picosecond, with the same 516 added and 170 resized instances. Its whole sign-off and the sign-off reports' lines are in ``signoff_release.rst``. Sign-off's slack on the ECO layout reads +0.111 ns setup and +0.094 ns hold at 60 ps, where the flow's final report read +0.112 and +0.094 ns.

Early sign-off in CI
--------------------

From commit d779ce7 CI runs early sign-off on the ECO revision and on revision 2, each on its own configuration and constraints and on the DEF of its ECO stage (``signoff run signoff/fdl_eco.toml --early build/eco/final.def``, ``signoff run signoff/fdl_rev2.toml --early build/rev2/layout/final.def``), after the base's in the proofs lane. Before, CI checked these two levels only through their ECO reports and instance shares, so a constraint of theirs that matched nothing or missed a locked limit first showed in a whole sign-off.

On the released layouts both ended SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed and placement not applicable, which is an early run's best verdict, so no row went into ``signoff/pending``:

===========  =====================================================================  =============  ============
Level        Checks passed (items)                                                  Endpoints      Time
===========  =====================================================================  =============  ============
fdl_eco      lock 2, constrained 19, exceptions 3, sdc 23                           46,982 timed   83 s
fdl_rev2     lock 2, constrained 19, exceptions 3, sdc 23                           47,094 timed   106 s
===========  =====================================================================  =============  ============

The times are those of the working build of commit 069842b, with the layouts rebuilt there (final DEFs fcf328cf, fa28fcb0 and cd0e432e for the base, the ECO revision and revision 2, as released).

Run ci-24, ``.ci/run`` in a clean clone of commit d779ce7 with an empty HOME on an idle machine of 15 cores, passed in 1,344 s, 43 steps, with no listed miss. Its five final DEFs were release 1.3's byte for byte. The base lane ended at 874 s and fdl_lp's at 1,344 s, and the proofs and fdl_g3 lanes had ended when they were joined at 1,213 s. The two new steps took 68 s and 71 s in the proofs lane, which starts when the base lane ends. The run took 289 s longer than ci-23 (1,055 s, commit 3c843ec, the machine of an earlier session), and most of that lies before the new steps: the base lane, which the change leaves as it was, ended at 874 s here. The new steps run on unpinned cores beside fdl_lp's routing, which is pinned to cores 0 to 5 and ends the run; whether they slowed it was not measured.

What the configuration cannot hold
----------------------------------

``signoff/fdl_eco.toml`` includes the same locked limits as the base. Those set 40 ps and 1.2 ns, and a configuration cannot tighten the transition bar (``max_slew_ns`` is already set by the included file). The ECO's 60 ps and 0.8 ns are therefore in its constraints, which sign-off's slack and electrical checks time against, and ``make eco-check`` fails on any transition over 0.8 ns. Sign-off's own check of the constraints holds them only to the locked 40 ps and 1.2 ns.
