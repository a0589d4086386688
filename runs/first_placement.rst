First placement
===============

Runs place-a and place-b took the first full netlist (81,141 cells, GROUPS = 2) through floorplan, scan swap, grid, global placement, scan stitching and detailed placement. Both met setup at the slow corner with ideal clocks.

========  ==========  =======  ====================================
Run       WNS (ns)    TNS      Worst endpoint
========  ==========  =======  ====================================
place-a   +0.094      0        coefficient bank 1 high, read_data[48]
place-b   +0.124      0        history 3, read_data[43]
========  ==========  =======  ====================================

The worst twenty paths all run from an SRAM's clock to the capture register at its DOUT pins: 6.77 ns clock to DOUT with derate, two inverters and a mux, 0.345 ns of scan-flop setup and 0.25 ns of uncertainty. Lanes follow at +0.34 ns and the combiner at +0.49 ns.

Band density
------------

========  =========  ================================
Band      Density    Own registers inside the band
========  =========  ================================
A         44.3%      1,331 of 2,582
B         49.8%      1,270 of 2,582
C         19.1%      98 of 98
spine     42.8%      n/a
========  =========  ================================

A placed lane is about 45,000 um2 against the plan's 31,000, so bands A and B would have to run at 83% to hold all twelve lanes of their group, while the spine is planned at 26%. The placer therefore puts about half of each group's registers in the spine beside its band. This is the run that design-review finding R7 asks for. The bands are not fenced, and the spine takes the overflow as the plan intended.

Scan outputs
------------

The early sign-off run on place-a failed the sdc check, because the func constraints gave the scan ports a budget that the locked limits do not give. In run place-b the flow drives each scan_out through an AND with scan_en, so the outputs are constant in func, and scan_in is held by case analysis there. The early run then passed lock, sdc, constrained and exceptions, and the floorplan check passed 69 of 69 items.
