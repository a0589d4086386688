Sign-off of fdl_lp
==================

The whole sign-off of the low-power stepping ran on trial lp-7 (``runs/lp.rst``), the layout that the flow of commit 30289f9 builds, from the working tree's build folder ``build/lpx7``. The frozen check compared it with fdl_rev2's final DEF of the release 1.1 build (``-D start``), and the run recorded fdl_lp's figures in ``runs/signoff.csv``::

    signoff run signoff/fdl_lp.toml -D layout=build/lpx7/final \
        -D start=/var/cache/release11/build/rev2/layout/final --record --out build/signoff/fdl_lp

A clean build of commit 30289f9 in a fresh clone gave the same final DEF, byte for byte, and passed the project's checks of fdl_lp (``make lp-check``: floorplan and scan, clock slew at every tree pin, hold cells, no TopMetal2, scan shift, the four-state check and the port registers' arrival). Its direct proof against the patched RTL had not ended after 28 minutes, against 95 s for lp-1's netlist, whose 520 gates matched the synthesis's hints one for one, and was stopped. ``make lp-equiv`` now proves the routed netlist in two steps: the synthesized netlist against the patched RTL with the hints (``make lp-equiv-synth``), and the routed netlist against the synthesized one register by register, which took 5 s on the netlists of that clean build (``tools/README.rst``). The lock's folder lay beside the working tree, so ``lock`` was compared.

Whole run
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  placement    3 of 3 items passed, 145 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  bench        16 of 16 items passed, 170 s
    PASS  macros       7 of 7 items passed, 225 s
    PASS  parasitics   3 of 3 items passed, 336 s
    PASS  electrical   19 of 19 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  corners      12 of 12 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  crossings    9 of 9 items passed, 384 s
    PASS  frozen       4 of 4 items passed, 608 s
    PASS  exceptions   3 of 3 items passed, 668 s
    PASS  clocks       16 of 16 items passed, 670 s
    PASS  constrained  19 of 19 items passed, 670 s
    PASS  sdc          23 of 23 items passed, 673 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  power        4 of 4 items passed, 1156 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  rtl          7 of 7 items passed, 1336 s
    PASS  ir           2 of 2 items passed, 1603 s
    PASS  lvs          10 of 10 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 4296 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check finds ports, pins, pin order and outline unchanged against fdl_rev2. The clocks check reads 130.6 ps at the clock pins at the typical corner against 150 ps, and 0.461 ns of port skew on clk at the slow corner against 0.5 ns, at an ingress register (``u_ingress.current_b[47]``). The goal ``power_mw`` reads 89.491 mW against 89.9 mW, the power run being the locked one: the workload run, 1,109,557 to 3,705,853 ns, mode func, typical corner. The sign-off's own equivalence proves the routed netlist equal to the synthesized one, with every register's clock (8,846 of 8,846), although the layout joined 365 inferred gates into the gates of their enables. The two mutants that survive are those of fdl_rev2.

Figures
-------

======================  =========  ==========
Figure                  fdl_rev2   fdl_lp
======================  =========  ==========
power_mw                99.90      89.49
clock_power_mw          23.79      19.81
sequential_power_mw     44.59      36.40
combinational_power_mw  13.20      14.96
macro_power_mw          18.32      18.32
setup_slack_ns          +0.100     +0.196
hold_slack_ns (60 ps)   +0.094     +0.089
clock_latency_ns, slow  1.836      1.839
ir_drop_pct             0.118      0.097
utilisation_pct         65.13      64.65
synth_cells             81,295     76,007
wire_length_um          5,348,320  5,615,090
======================  =========  ==========

fdl_rev2's figures are those of the release 1.1 record run.

Release check
-------------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  clocks       16 of 16 items passed, 707 s
    PASS  frozen       4 of 4 items passed, 817 s
    PASS  drc          3 of 3 items passed, 1782 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fdl_lp: 31 passed; not applicable: rebuilt, levels, faults

The release check ran with the same layout and start against the record just written (``--release --out build/signoff/release_fdl_lp``). DRC left out the kit's extra rules, as the command does for a release of over 10,000 cells; the whole run above ran them and passed.

Not run
-------

The whole sign-offs of fdl, fdl_eco and fdl_rev2 were not run at commit 30289f9. Their flow reports and final databases in the clean build equal those of release 1.1. Release 1.2 was later declared at commit 4debabb, whose clean build gave this layout again and passed a release run of each of the four levels (``signoff_release12.rst``).
