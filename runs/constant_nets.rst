Constant nets and sign-off limits
================================

The whole sign-off of run18 failed only on electrical: 29 data pins over 1.2 ns of slew and 17 scan ports without a buffer of their own. Runs run21 to run23 took the causes out of the flow. Each was routed to GDS and judged with ``signoff run signoff/fdl.toml -D layout=build/runNN/final --only electrical,slack``.

Causes
------

* Timing-driven global placement repairs as it goes, and it strung buffers and inverters on the scan enable net (22 levels deep, 1,636 nets) and on the tie net that holds the reset pins of the 8,751 registers without a reset. Timing holds both constant, in func and in shift, so no later repair sized them, while sign-off's electrical check measures their slew all the same (2.154 ns at rebuffer2697/A, 2.129 ns at the scan enable pins of the coefficient write taps).
* The scan enable tree of the stitch step was built on the port's net, which by then held 18 loads: placement had moved the 8,830 scan enable pins onto its own chains.
* The scan_out ports were driven by the AND with scan_en, and scan_in[15] had lost its port buffer to a setup repair that removes buffers.
* Extraction in the flow used a tenth of the via resistance in the technology LEF, because the platform's wire estimates overwrite it. Sign-off uses the LEF's 20 ohm a via, so nets with many vias had up to 1.47 ns of slew at sign-off against 0.78 ns in the flow's own report (remap23872/A in run22).
* The SRAM clock repeaters were set out on the straight line from tap to gate. Where that line crosses a macro row, the repeater lands on an SRAM and legalization carries it off, and no signal layer crosses an SRAM upright, so the router goes round. One piece ran to 0.585 ns of clock slew in run18 and 0.734 ns in run21.

Changes
-------

* After placement the flow strips the repeaters off the scan enable and the tie nets. The enable gets the location tree over all its loads, repaired with its case analysis lifted at placement and again on the routed database, and every tie load gets a tie cell of its own (10,443 ties, 76,000 um2).
* Test-port buffers are inserted by their pins, scan_out included, and held from later repairs.
* The routed repair and the final extraction put the LEF's via resistance back first.
* SRAM clock repeaters are placed every 400 um along a path through the spine when a macro row lies between tap and gate, and moved off any macro they still land on.

Results
-------

==========================  =============  =============  =============  =============
Figure                      run18          run21          run22          run23
==========================  =============  =============  =============  =============
Sign-off setup (ns)         +0.046         -0.017         +0.150         +0.237
Sign-off hold (ns)          +0.089         +0.062         +0.099         +0.133
Slew pins over 1.2 ns       29             3              9              0
Ports without a buffer      17             0              0              0
Flow's extracted setup      -0.015         -0.006         +0.115         +0.026
Own clock slew check (ns)   0.585          0.734          0.376          0.399
Hold cells, share of area   0.84%          not measured   0.95%          0.76%
==========================  =============  =============  =============  =============

Run21 still had slew on scan_out[11] (1.705 ns), whose port buffer stood by the AND gate a long way from the pin, and it missed setup on history 1's read path by 17 ps. Run22 left nine pins: seven on nets with many vias and two on reset pins of tie nets that the repair had merged again. Run23's electrical check passed on all 21 items::

    FAIL  electrical   19 of 21 items passed, 207 s
            fail pending/slew/*: nothing fails under the pending row fdl:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row fdl:electrical:port_buffers: remove the row
    PASS  slack        42 of 42 items passed, 207 s
    figures: period_ns=7.8125 setup_slack_ns=0.23653 hold_slack_ns=0.133

The two failures are the rows of the pending list that nothing fails any more, which were then removed.

Not done
--------

* The flow's extracted setup (+0.026 ns) is now 0.21 ns below sign-off's (+0.237 ns), the other way round from run15. The cause was not looked into.
* Placement reads 0.3 ns worse than in run18 with ideal clocks (-0.395 against -0.110 ns), all on SRAM read paths that the clock lead covers after the tree.
* The SRAM clock lead is still uneven, 0.27 to 0.98 ns in run23, though seven of the ten SRAMs lie between 0.27 and 0.43 ns (0.19 to 1.0 ns in run18).
