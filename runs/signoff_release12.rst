Release 1.2: four levels signed off
===================================

Commit 4debabb was cloned afresh, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run in it, one sign-off at a time. It synthesizes the RTL, runs the base to GDS with its hand-off views, runs fdl_eco's three rounds on the base's routed database, applies revision 2's patches to a copy of the sources and runs revision 2's stage on fdl_eco's routed database, synthesizes the patched copy again with inferred clock gates and lays it out as fdl_lp on fdl_rev2's footprint. It then runs the project's own checks on the four layouts, the equivalence proofs, and the whole sign-off of ``fdl``, ``fdl_eco``, ``fdl_rev2`` and ``fdl_lp`` in modes func and shift at the slow, typical and fast corners, each with ``--release``, which compares the figures with ``runs/signoff.csv``. The lock's folder was linked beside the clone, so ``lock`` was compared in every run.

Runs
----

* Build, project checks and proofs: 04:49 to 06:10 UTC. Every stage, every project check and every proof passed.
* ``signoff run --release`` of fdl (06:10 to 06:35), fdl_eco (to 07:01), fdl_rev2 (to 07:28) and fdl_lp (to 07:56), one after the other. All four passed. The whole make took 183.5 minutes.

The record that these runs compared with was written by the record runs of the same layouts: fdl, fdl_eco and fdl_rev2 by release 1.1's ``make signoff`` on commit b82fc06 (``signoff_release11.rst``), and fdl_lp by the whole sign-off of trial lp-7 (``signoff_lp.rst``). The four final DEFs of this build are the same files, byte for byte, as those of the layouts that the record runs signed off, and ``scripts/compare_gds.py`` found their GDS streams equal record by record, dates aside (11,699,290, 11,758,465, 11,804,293 and 11,422,651 records). The script was seen to fail on a copy with one byte changed, on fdl's GDS against fdl_eco's (exit 1), and on a cut-off copy (exit 2).

As for releases 1.0 and 1.1, a release run of this size leaves the kit's extra DRC rules out. The record runs of the same GDS content ran them, and all four passed with no marker.

After the release runs, fdl_lp's whole sign-off was run once more in the same clone, on the layout of commit 4debabb, as a record run (``signoff run signoff/fdl_lp.toml -D layout=build/lp/pnr/final -D start=build/rev2/layout/final --record --out build/signoff/record_fdl_lp``, 65 minutes, beside a CI run). It passed with the kit's extra DRC rules, and the 17 figures that it wrote left ``runs/signoff.csv`` unchanged::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 3868 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl_lp: 30 passed; not applicable: rebuilt, levels, faults, record

``make signoff`` ran the sign-offs with ``--release`` because a record run of this design took about 72 minutes alone (fdl_lp's, whose DRC with the kit's extra rules took 4,296 s), and four record runs and four release runs, one at a time, would not fit in the time left to the session. The stepping's plan had two run at a time; the build machine's notes ask for one whole sign-off at a time, which ``make signoff`` now does.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 307 s
    PASS  slack        42 of 42 items passed, 321 s
    PASS  drc          3 of 3 items passed, 1449 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 796 s
    PASS  drc          3 of 3 items passed, 1539 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdl_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 699 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdl_rev2: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  clocks       16 of 16 items passed, 606 s
    PASS  frozen       4 of 4 items passed, 618 s
    PASS  power        4 of 4 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1463 s
    PASS  lvs          10 of 10 items passed, 1491 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl_lp: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Sign-off's figures of the four runs above, in ns where not marked:

=======================================  ==========  ==========  ==========  ==========
Figure                                   fdl         fdl_eco     fdl_rev2    fdl_lp
=======================================  ==========  ==========  ==========  ==========
setup_slack_ns, worst mode and corner    +0.172      +0.111      +0.100      +0.196
hold_slack_ns, worst mode and corner     +0.099      +0.094      +0.094      +0.089
power_mw, typical corner                 99.65       99.65       99.90       89.49
=======================================  ==========  ==========  ==========  ==========

Hold is timed at 40 ps of uncertainty in fdl and at 60 ps in the other three. The frozen check of fdl_lp compared ports, pins, pin order and outline with the build's own fdl_rev2 final DEF.

Project checks
--------------

======================================  ======================  ======================  ======================  ======================
Check                                   fdl                     fdl_eco                 fdl_rev2                fdl_lp
======================================  ======================  ======================  ======================  ======================
Clock slew at every tree pin            0.477 slow, 0.347 fast  0.476 slow, 0.338 fast  0.474 slow, 0.339 fast  0.483 slow, 0.369 fast
Hold cells                              1,578, 1.08%            1,785, 1.18%            1,793, 1.19%            1,348, 0.97%
Scan shift, every chain                 16 chains, 8,830 flops  16 chains, 8,830 flops  16 chains, 8,846 flops  16 chains, 8,846 flops
Four-state check                        pass                    pass                    pass                    pass
Floorplan and scan                      70 of 70                70 of 70                70 of 70                70 of 70
No TopMetal2 in the GDS                 pass                    pass                    pass                    pass
Equivalence of the routed netlist       proved, RTL             proved, RTL             proved, patched RTL     proved, two steps
======================================  ======================  ======================  ======================  ======================

fdl_lp's proof is in two steps (``make lp-equiv``): the synthesized netlist against the patched RTL with the synthesis's hints, then the routed netlist against the synthesized one, register by register::

    equiv: eqcheck exit 0 on build/lp/synth/fdl.v against the RTL (log in .../build/lp/equiv_synth)
    equiv: eqcheck exit 0 on build/lp/pnr/final.v against build/lp/synth/fdl.v (log in .../build/lp/equiv)

fdl_lp's port registers against fdl_rev2's, from ``make lp-port-arrival``::

    clock  corner count_ref count_new mean_ref_ns mean_new_ns  diff_ps limit_ps  result
    clk    slow         871       871       1.836       1.874      +38       50  pass
    clk    fast         871       871       0.849       0.837      -12       50  pass
    hclk   slow          89        89       0.470       0.466       -4       50  pass
    hclk   fast          89        89       0.202       0.202       +0       50  pass

Its abstract against fdl_rev2's, from ``make lp-lef``::

    compare_lef: 0 lines of size, pins, shapes and obstructions differ, antenna figures of 402 pins differ

Not checked
-----------

* The release runs did not run the kit's extra DRC rules; the record runs of the same GDS content did, fdl_lp's also on commit 4debabb. fdl, fdl_eco and fdl_rev2 had no record run on commit 4debabb.
* DRC did not check density, and the SRAMs are black boxes in DRC and LVS.
* Sign-off's RTL check rests part of its compare points on 20,000 random cycles (README, section Open and not checked). The equivalence tool's proofs cover the four routed netlists in full, fdl_lp's in two steps.
* The two mutants that survive in every run since the bench was written survive here too.
* Power is at the typical corner, from activity without cell delays.
