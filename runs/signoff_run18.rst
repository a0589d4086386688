Whole sign-off, run18
=====================

Run18 carries the fixes that the whole sign-off of run15 called for (port buffers, slew repair after every setup repair, the routed repair stage) and the SRAM clock lead of 0.4 ns. The run was ``signoff run signoff/fdl.toml -D layout=build/run18/final --record`` whole, in modes func and shift at the slow, typical and fast corners. It took 47 minutes, and DRC ran for 46 of them beside the other checks.

Result: SIGNOFF FAIL, 28 checks passed, electrical failed. signoff/pending did not exist when the run started. Every failing item is listed there now, so the same layout would end SIGNOFF OPEN, which was not run.

::

    PASS  bench        13 of 13 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  slack        42 of 42 items passed, 468 s
    PASS  clocks       16 of 16 items passed, 867 s
    PASS  gatesim      18 of 18 items passed, 920 s
    PASS  power        4 of 4 items passed, 1056 s
    PASS  lvs          10 of 10 items passed, 1143 s
    PASS  rtl          7 of 7 items passed, 1147 s
    PASS  routing      6 of 6 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 2761 s
    FAIL  electrical   14 of 19 items passed, 466 s
            fail slew/func/slow_1p08V_125C: 29 pins over; worst rebuffer2697/A 2.154 ns (at most 1.2),
                 u_coef.gen_bank[1].write_tap[1]$_DFFE_PP_/SCE 2.129 ns (at most 1.2)
            fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[15], scan_out[0], ...

==========================  ====================  ====================
Figure                      run15                 run18
==========================  ====================  ====================
setup_slack_ns              +0.133                +0.046
hold_slack_ns               +0.076                +0.089
clock_slew_ps (typical)     110                   120
clock_skew_ns               not read              0.353
power_mw                    66.1 (whole run)      91.2 (steady window)
ir_drop_pct                 0.12                  0.093
utilisation_pct             63.5                  63.8
router_violations           0                     0
drc_violations              0                     0
==========================  ====================  ====================

Power differs mainly by its window: run18 measured the steady steps of the workload (``[power]`` from ``activity_from_ns`` to ``activity_to_ns``), run15 the whole run including the idle coefficient load. The worst setup path of run18 at the slow corner is in ``run18_worst_setup.rpt``: history 1's read data into its capture register, +0.046 ns.

What failed and why
-------------------

* Slew: the failing pins are the scan enable tree and a few rebuffered nets of the core registers. Timing holds scan_en constant in both modes, so the flow's repair never sees a slew on that tree, while sign-off's electrical check does. Run20 tried a repair with that case analysis lifted and is recorded in ``routed_closure.rst``.
* Port buffers: scan_out is driven by the AND with scan_en that keeps it low in mode func, and scan_in[15] lost its buffer. Both are scan ports, constant in func.
