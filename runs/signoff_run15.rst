Whole sign-off, run15
=====================

Run15 was the first layout to route clean with the fitted wire estimates (+0.060 ns extracted setup slack in the flow's own report), so ``signoff run signoff/fdl.toml -D layout=build/run15/final`` was run whole, in modes func and shift at the slow, typical and fast corners. It took 44 minutes, most of it in DRC.

Result: SIGNOFF FAIL, 28 checks passed, electrical and record failed.

::

    PASS  slack        42 of 42 items passed, 366 s
    PASS  clocks       16 of 16 items passed, 874 s
    PASS  power        4 of 4 items passed, 943 s
    PASS  lvs          10 of 10 items passed, 1041 s
    PASS  routing      6 of 6 items passed, 1124 s
    PASS  gatesim      18 of 18 items passed, 1145 s
    PASS  ir           2 of 2 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 2650 s
    FAIL  electrical   12 of 19 items passed, 364 s
            fail slew/func/slow_1p08V_125C: 58 pins over; worst rebuffer1473/A 3.829 ns (at most 1.2),
                 u_history.gen_ram[1].u_ram.read_data[29]$_DFFE_PP_/RESET_B 3.721 ns (at most 1.2)
            fail port_buffers: 117 ports meet logic with no buffer or pad between: haddr[0], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fdl: run once with --record, and commit it

============================  ==============
Figure                        Value
============================  ==============
setup_slack_ns                +0.133
hold_slack_ns                 +0.076 (shift, fast)
clock_slew_ps (typical)       110
power_mw                      66.1
ir_drop_pct                   0.12
utilisation_pct               63.5
router_violations             0
drc_violations                0
============================  ==============

Design-review findings: the DRC of the first GDS (R8) found no marker at the row gaps; the grid check and IR drop with VDDARRAY! strapped over the full macro height (R10) passed; the drop from feed points on every TopMetal1 strap at a 200 um TopMetal2 pitch (R11) was 1.48 mV, 0.12%, against a 2% design aim and the 3% limit.

Fixes that followed: every switching port gets a buffer (``buffer_ports``, and buffers on the test inputs after scan stitching), and repair_design runs again after each setup repair and on the routed database with extracted parasitics. The record check needs a run with ``--record``, which the next whole run made.
