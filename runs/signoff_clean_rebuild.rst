Whole sign-off on a clean rebuild
=================================

``make signoff`` was run twice on a fresh clone, with an empty build folder. It synthesizes the RTL, runs every layout stage to GDS, writes the timing views and the pictures, runs the project's own checks (floorplan and scan, clock slew, hold-buffer share, scan shift through every chain, the four-state control-output check, the routed reports) and then the whole ``signoff run signoff/fdl.toml`` in modes func and shift at the slow, typical and fast corners.

The layout of both runs is the one of run23: the same extracted slack to the picosecond (setup +0.026 ns, hold +0.109 ns in the flow's own report) and the same sign-off figures.

First run, commit cf98c5a
-------------------------

Every check of the project passed, and sign-off passed 29 checks and failed only ``record``. That check holds the main figures to ``runs/signoff.csv``, which still held run18's::

    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 1.4168e+06, recorded as 1.3711e+06 (within 2.74e+04)
            fail setup_slack_ns: 0.23653, recorded as 0.045538 (within 0.156)
            fail wire_length_um: 5.281e+06, recorded as 5.4676e+06 (within 1.09e+05)
    SIGNOFF FAIL fdl (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The three figures moved with the changes of run21 to run23 (ties, enable tree, through-spine SRAM clock wires). They were written by the sign-off command from that layout (``--only size,placement,routing,slack --record``), and ``make signoff`` records its own figures from then on. The run took 60 minutes, 46 of them in DRC.

Second run, commit e60377b
--------------------------

The project's own checks passed again, the scan shift now in the team's simulator (2 s against 159 s), and the sign-off passed every check::

    PASS  electrical   19 of 19 items passed, 202 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  lvs          10 of 10 items passed, 887 s
    PASS  drc          3 of 3 items passed, 2689 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record check writes the figures and does not compare them. Against the file as it stood before the run, only power moved, from 91.16 to 91.73 mW (0.6%, within the 2% that the check allows), because the figures written after the first run did not include it. The run took 54 minutes, 45 of them in DRC.

Figures
-------

==========================  ====================  ====================
Figure                      run18                 clean rebuild
==========================  ====================  ====================
setup_slack_ns              +0.046                +0.237
hold_slack_ns               +0.089                +0.133
slew pins over 1.2 ns       29                    0
clock_slew_ps (typical)     120                   100
clock_skew_ns               0.353                 0.378
power_mw                    91.2                  91.7
ir_drop_pct                 0.093                 0.101
utilisation_pct             63.8                  64.8
cell_area_um2               1,371,080             1,416,820
wire_length_um              5,467,650             5,281,002
router_violations           0                     0
drc_violations              0                     0
==========================  ====================  ====================

The worst setup path of mode func at the slow corner runs from the read data of coefficient bank 1 (low half) into its capture register, +0.237 ns, with the SRAM clocked 0.27 ns ahead of the register's clock (``clean_rebuild_worst_setup.rpt``). The reset recovery paths from the core reset synchronizer have +0.636 ns.

Not checked
-----------

* Sign-off's DRC notes that density was not checked, and that the SRAMs are black boxes in DRC and LVS.
* The rtl check compares 1,399 of 29,515 points (the MAC lanes' partial sums) by 20,000 random cycles, not by proof. The equivalence steps of CI (``make equiv``) prove the synthesized and the routed netlist equal to the RTL, and did so on a clean clone of cf98c5a.
* Power is from activity without cell delays, so glitch power is left out.
* The mutant check passes with two survivors, the MAC group clock-gate enable and the bridge's host_valid reset (see ``tb/README.rst``).
