Global route overflow
=====================

The first clock tree and global route (run cts-a) met timing on the estimates but left 134 tracks over the adjusted capacity on 80 gcell edges, so detailed routing was not started.

Causes and fixes
----------------

* Run cts-a. The congestion report put most of the overflow at the south edge between x = 857 and 871 um, in the first 50 um. The nets there were the AHB pins (haddr, hrdata, hwdata) running east into band C's mouth, where the 248 nets of history 4 and 5 enter the spine. The south pins were kept to the west 70% of the spine and gave band C more height (route share 0.4 instead of 0.5, 132 um instead of 106 um).
* Run run2. Band C's mouth dropped from 94% to 82% of its Metal3 tracks, and the overflow moved to the west ends of the SRAM rows, where the wires that leave a band turn north or south (x = 700 to 900 um, y = 800 to 950 um). The cells there were kept sparse with partial placement blockages, 120 um wide at 30% (run3), then 200 um at 20%.
* Runs run4 to run6. Lower adjustments on Metal2 and Metal3 added capacity at the mouths. 0.55 on Metal2 and 0.4 on Metal3 (run6) left 43 tracks over the adjusted capacity on 36 edges, all at the west end of the back-to-back rows 2 and 3. The lower setting of run5 (0.5 and 0.35) left 80, because the router took other detours.

The nets through the last hot spot were the history write data (48 bits to all six history SRAMs) and the history read data of history 2, which faces band B but feeds group 0 in band A.

Criterion for detailed routing
------------------------------

The router reports edges over the adjusted capacity apart from edges short of real tracks. In every run from run5 on, no edge was short of tracks. The adjustment is a reserve for the detailed router, so detailed routing now starts when no edge is short of tracks, and the excess over the adjusted capacity is reported beside it. Run6 routed with no router violation and no antenna violation, which supports the criterion on this design.

======  ==========================  ==================  =============
Run     Over adjusted (tracks)      Short of tracks     Detailed route
======  ==========================  ==================  =============
cts-a   134 on 80 edges             not counted         not started
run2    148 on 141 edges            not counted         not started
run3    106 on 95 edges             not counted         not started
run4    53 on 48 edges              not counted         not started
run5    80 on 71 edges              0                   not started
run6    43 on 36 edges              0                   0 violations
======  ==========================  ==================  =============
