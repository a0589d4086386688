Release 1.1: three levels signed off
====================================

Commit b82fc06 was cloned afresh, with an empty build folder, and ``make signoff`` was run in it. It synthesizes the RTL, runs the base to GDS with its hand-off views, runs fdl_eco's three rounds on the base's routed database, applies revision 2's patches to a copy of the sources, synthesizes the patched RTL and runs revision 2's stage on fdl_eco's routed database. It then runs the project's own checks on the three layouts, the three equivalence proofs, and the whole sign-off of ``fdl``, ``fdl_eco`` and ``fdl_rev2`` in modes func and shift at the slow, typical and fast corners.

Runs
----

* ``make signoff`` with the default ``--record`` and ``SIGNOFF_JOBS`` = 2. Every stage, every project check and the three proofs passed. The sign-offs of fdl and fdl_eco ran side by side (DRC took 56 and 57 minutes of each), then that of fdl_rev2 (DRC 54 minutes). All three passed. The clone lay where the lock's folder cannot be found, so the three record runs give ``lock`` as not applicable.
* ``signoff run --release`` on each level (``make release-fdl``, ``release-fdl_eco``, ``release-fdl_rev2``), against the record just written, with the lock's folder linked beside the clone so that ``lock`` is compared. All three passed.

The build machine held 33 to 37 GB with two sign-offs running, which is why ``make signoff`` runs two at a time.

Sign-off of fdl and fdl_eco
---------------------------

Both give the figures of release 1.0 to the last digit that the record keeps (setup +0.172 and +0.111 ns, hold +0.099 ns at 40 ps and +0.094 ns at 60 ps), since the base, its ECO and their scripts are unchanged::

    SIGNOFF PASS fdl: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdl_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Sign-off of fdl_rev2
--------------------

::

    PASS  electrical   19 of 19 items passed, 196 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 292 s
            note: survivor 11 (all): build/rev2/src/rtl/fdl_mac_group.sv:27: gen_group[0].u_group.activity stuck at 1 ...
            note: survivor 96 (control): build/rev2/src/rtl/fdl_bridge.sv:84: u_bridge.host_valid is never reset
    PASS  frozen       7 of 7 items passed, 622 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  gatesim      24 of 24 items passed, 707 s
    PASS  rtl          7 of 7 items passed, 1069 s
    PASS  lvs          10 of 10 items passed, 1270 s
    PASS  drc          3 of 3 items passed, 3228 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check finds ports, placement, pins, pin order and outline unchanged against fdl_eco's routed DEF, and allows the 16 new sinks of clock_tree that the configuration excepts. The goal ``rev2_changed_pct`` reads 0.207% against 0.5%, from 206 added, 5 resized, 0 moved and 0 removed over fdl_eco's placed cells.

Release checks
--------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1122 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 681 s
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdl_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 598 s
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fdl_rev2: 31 passed; not applicable: rebuilt, levels, faults

Each release run took 17 to 21 minutes. fdl and fdl_eco ran side by side, and fdl_rev2 after its record run.

As in release 1.0, a release of this size leaves the kit's extra DRC rules out. The record runs above ran them, and all three passed with no marker.

Figures
-------

Sign-off's figures of fdl_rev2 beside its start, in ns where not marked, at 60 ps hold uncertainty and a 0.8 ns data transition limit:

==================================  ==============  ==============
Figure                              fdl_eco         fdl_rev2
==================================  ==============  ==============
setup, func slow                    +0.111          +0.100
setup, func fast                    +2.772          +2.772
setup, shift slow                   +5.618          +5.355
hold, func slow                     +0.295          +0.288
hold, func fast                     +0.094          +0.094
hold, shift fast                    +0.094          +0.094
worst data transition, slow         0.680           0.701
clock_skew_ns                       0.441           0.446
port_skew_ns                        0.282           0.286
cell_area_um2                       1,430,360       1,433,264
utilisation_pct                     65.07           65.13
wire_length_um                      5,319,475       5,348,325
power_mw (typical)                  99.65           99.90
ir_drop_pct                         0.118           0.118
router, DRC and LVS violations      0               0
==================================  ==============  ==============

fdl_rev2's setup figure is the count's carry chain from drops[0] (``runs/rev2.rst``). Hold is unchanged at its worst endpoint.

Project checks
--------------

======================================  ===============================  ===============================  ===============================
Check                                   fdl                              fdl_eco                          fdl_rev2
======================================  ===============================  ===============================  ===============================
Clock slew at every tree pin            0.477 slow, 0.347 fast           0.476 slow, 0.338 fast           0.474 slow, 0.339 fast
Hold cells                              1,578 cells, 1.08%               1,785 cells, 1.18%               1,793 cells, 1.19%
Scan shift, every chain                 16 chains, 8,830 flops           16 chains, 8,830 flops           16 chains, 8,846 flops
Four-state check of the netlist         pass                             pass                             pass
Floorplan and scan                      70 of 70 (placed DEF)            70 of 70 (routed DEF)            70 of 70 (routed DEF)
No TopMetal2 in the GDS                 pass                             pass                             pass
Routed reports, transition over 0.8 ns  -                                0 in every mode and corner       0 in every mode and corner
Changed instances                       -                                686, 0.68% of 101,523            211, 0.21% of 102,039
Equivalence of the routed netlist       proved against the RTL           proved against the RTL           proved against the patched RTL
======================================  ===============================  ===============================  ===============================

Revision 2's change list, from ``make rev2-changes``::

    eco_changes: base build/eco/final.def: 102039 instances, fill cells and macros aside; ECO build/rev2/layout/final.def: 102245
    eco_changes: 206 added, 5 resized, 0 moved, 0 removed (resized and moved counts once, as resized)
    eco_changes: 211 changed instances, 0.21% of the base (limit 0.50%)

Its stage, the before-and-after table and the chain lengths are in ``rev2.rst``. The release build's revision 2 layout gives the figures of run rev2-b.

Not checked
-----------

* DRC did not check density, and the SRAMs are black boxes in DRC and LVS.
* Sign-off's RTL check rests 1,397 of 29,515 compare points of fdl and fdl_eco, and 1,396 of 29,563 of fdl_rev2, on 20,000 random cycles. The equivalence tool's proofs cover the three routed netlists in full.
* The router's checker held the clock nets that carry a non-default rule to the LEF's spacing only.
* The two mutants that survive in every run since the bench was written survive here too, on the released and the patched RTL.
* Power is at the typical corner, from activity without cell delays.
