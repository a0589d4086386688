Closing the routed layout
=========================

Runs run16 to run19 took the fixes of the whole sign-off of run15 into the flow and looked for the last tens of picoseconds. All four routed with no router violation, no antenna violation and no unrouted net.

==========  ======================  ===================  =========================  ===========================
Run         Extracted setup (ns)    Hold (ns)            Clock slew, own check      Hold cells, share of area
==========  ======================  ===================  =========================  ===========================
run16       +0.411                  -0.017 (shift fast)  0.579 ns, delay cell input not measured
run17       -0.148 (TNS -6.18)      +0.100               0.472 ns, pass             0.78%
run18       -0.015 (TNS -0.015)     +0.095               0.585 ns, repeater input   0.84%
run19       -0.079 (TNS -0.22)      +0.092               0.604 ns, repeater input   not measured
==========  ======================  ===================  =========================  ===========================

Causes and changes
------------------

* Run16 kept the slew-limited delay cells away from the SRAM clock branches (buffers only) and repaired slew again after the setup repair. Setup was met with margin, but one scan-shift hold endpoint missed by 17 ps and the clock check still failed at the input of an SRAM clock delay cell, 0.579 ns.
* Run17 added port buffers and a repair stage on the routed database with extracted parasitics. The long wire from a moved SRAM clock gate's tap to the gate got repeaters every 500 um. Clock slew passed, but the history 3 read path missed by 0.148 ns: its SRAM was clocked only 0.19 ns ahead of its capture registers, while the lead algorithm gave others up to 1.0 ns.
* Run18 raised the aim of the SRAM clock lead from 0.3 to 0.4 ns, which brought history 3 forward. One endpoint missed by 15 ps in the flow's report, and one repeater input saw 0.585 ns of clock slew.
* Run19 cut the repeater pieces to 350 um and gave the routed repair 50 ps of setup margin. It did worse on both counts (-0.079 ns, 0.604 ns), so the committed settings are those of run18. The repeater that fails stands where the straight line from the tap to the gate crosses SRAM rows, so legalization moves it, and the piece length alone does not bound its wire.

Open
----

* The SRAM clock lead is set per macro by moving its gate up the tree one level at a time. The levels are coarse (0.2 to 0.6 ns), and at most eight buffers can take back an overshoot, so leads range from 0.19 to 1.0 ns across the ten macros. A tree built with the SRAM branches as their own, shorter, balanced group would give an even lead.
* The flow's extracted setup figure and sign-off's differ by about 70 ps on run15 (+0.060 against +0.133), sign-off being the more optimistic.
* Run20 took run18's routed database and repaired slew with the case analysis of the test inputs lifted, since the scan enable tree is constant in both modes and timing gives it no slew. Sign-off's electrical check then found 9 pins over 1.2 ns instead of 29, but 17 scan ports newly met logic with no buffer, so the change was not kept. Runs run21 to run23 took the causes into the flow, see `constant nets and sign-off limits <constant_nets.rst>`_.
