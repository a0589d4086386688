Release 1.3: five levels signed off
===================================

Commit c322a70 was cloned afresh, with no build folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run in it. It builds the four levels of release 1.2 as before and then the derivative fdl_g3 from its own copy of the sources, at its 8 threads, with its views and picture. It runs the project's own checks on the five layouts and the five proofs of the routed netlists, and then the whole sign-off of ``fdl``, ``fdl_eco``, ``fdl_rev2``, ``fdl_lp`` and ``fdl_g3``, one at a time, each with ``--release``, which compares the figures with ``runs/signoff.csv``. The lock's folder was linked beside the clone for these runs, so ``lock`` was compared in every run.

Runs
----

* Build, project checks and proofs: 17:10 to 18:10 UTC on 27 December. Every stage, every project check and every proof passed.
* ``signoff run --release`` of fdl (18:10 to 18:24), fdl_eco (to 18:39), fdl_rev2 (to 18:52), fdl_lp (to 19:06) and fdl_g3 (to 19:23), one after the other. All five passed. The whole make took 132.8 minutes. The record run g3-r1 had ended before the clone was made, and apart from a 15-second script and document checks nothing else ran beside the make.

The record that these runs compared with was written by record runs of the same layouts: fdl, fdl_eco and fdl_rev2 by release 1.1's ``make signoff`` on commit b82fc06 (``signoff_release11.rst``), fdl_lp by the whole sign-off of trial lp-7 and again on commit 4debabb (``signoff_release12.rst``), and fdl_g3 by its record run g3-r1 (``g3.rst``, section Closure), whose rows commit c322a70 adds. The five final DEFs of this build are the same files, byte for byte, as those layouts': release 1.2's for the four released levels and run g3-1's for fdl_g3.

=========  ================  ================================
Level      final.def sha256  Same as
=========  ================  ================================
fdl        fcf328cffcee7fe6  release 1.2
fdl_eco    fa28fcb0f2062901  release 1.2
fdl_rev2   cd0e432ede86a5dc  release 1.2
fdl_lp     63cc8be21f1e4adf  release 1.2
fdl_g3     dca86c2dc24b9968  g3-1, signed off in g3-r1
=========  ================  ================================

``scripts/compare_gds.py`` found the five GDS streams equal record by record to those of the same layouts, dates aside: release 1.2's build for fdl, fdl_eco, fdl_rev2 and fdl_lp (11,699,290, 11,758,465, 11,804,293 and 11,422,651 records) and g3-1's GDS that g3-r1 signed off for fdl_g3 (15,695,540 records).

As in the earlier releases, a release run of this size leaves the kit's extra DRC rules out. The record runs of the same layouts ran them and passed, fdl_g3's in g3-r1 with 3,857 s of DRC.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 855 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 381 s
    PASS  drc          3 of 3 items passed, 874 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdl_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 379 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  drc          3 of 3 items passed, 807 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdl_rev2: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 371 s
    PASS  power        4 of 4 items passed, 544 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl_lp: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        4 of 4 items passed, 613 s
    PASS  ir           2 of 2 items passed, 893 s
    PASS  lvs          10 of 10 items passed, 947 s
    PASS  drc          3 of 3 items passed, 985 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl_g3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

Sign-off's figures of the five runs above:

=======================================  ========  ========  ========  ========  ========
Figure                                   fdl       fdl_eco   fdl_rev2  fdl_lp    fdl_g3
=======================================  ========  ========  ========  ========  ========
setup_slack_ns, worst mode and corner    +0.172    +0.111    +0.100    +0.196    +0.420
hold_slack_ns, worst mode and corner     +0.099    +0.094    +0.094    +0.089    +0.066
power_mw, typical corner                 99.65     99.65     99.90     89.49     105.83
ir_drop_pct, worst rail                  0.118     0.118     0.118     0.096     0.097
=======================================  ========  ========  ========  ========  ========

Hold is timed at 40 ps of uncertainty in fdl and at 60 ps in the other four. fdl_g3's power is on its own workload run at the 512-cycle pace, the others' at 640.

Project checks
--------------

=====================================  ================  ================  ================  ================  =================
Check                                  fdl               fdl_eco           fdl_rev2          fdl_lp            fdl_g3
=====================================  ================  ================  ================  ================  =================
Clock slew at every tree pin (ns)      0.477 / 0.347     0.476 / 0.338     0.474 / 0.339     0.483 / 0.369     0.297 / 0.157
Hold cells                             1,578, 1.08%      1,785, 1.18%      1,793, 1.19%      1,348, 0.97%      2,203, 0.98%
Scan shift, every chain                8,830 flops       8,830 flops       8,846 flops       8,846 flops       12,065 flops
Four-state check                       pass              pass              pass              pass              pass
Floorplan and scan                     70 of 70          70 of 70          70 of 70          70 of 70          77 of 77
Flow or ECO check, routed layout       pass              pass              pass              pass              pass
No TopMetal2 in the GDS                pass              pass              pass              pass              pass
Equivalence of the routed netlist      RTL               RTL               patched RTL       two steps         two steps
=====================================  ================  ================  ================  ================  =================

Clock slew is given at the slow and the fast corner, and every level has 16 chains. fdl_g3 also passed its spare count (71 islands, 710 cells, 0.51%) and the check of its abstract and timing views against fdl_lp's (25 passed, 0 failed). fdl_lp passed its port arrival against fdl_rev2's (+38 and -12 ps on clk, limit 50 ps) and its abstract comparison (0 lines of size, pins, shapes and obstructions differ). The flow check of the base, fdl_lp and fdl_g3 counts unconstrained endpoints too, and found none.

Not checked
-----------

* The release runs did not run the kit's extra DRC rules; the record runs of the same layouts did.
* DRC did not check density, and the SRAMs are black boxes in DRC and LVS.
* Sign-off's RTL check rests part of its compare points on random cycles (README, section Open and not checked). The equivalence tool's proofs cover the five routed netlists in full, fdl_lp's and fdl_g3's in two steps.
* The two mutants that survive in every level survive here too, and fdl_g3's third.
* Power is at the typical corner, from activity without cell delays.
