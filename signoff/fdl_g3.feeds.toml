# Written by scripts/feed_points.py from build/g3/pnr/2_2_pdn.def, 200 um feed pitch.
[power]
sources.VDD = [["TopMetal1", 66.080, 107.340], ["TopMetal1", 66.080, 307.340], ["TopMetal1", 66.080, 507.340], ["TopMetal1", 66.080, 707.340], ["TopMetal1", 66.080, 907.340], ["TopMetal1", 66.080, 1107.340], ["TopMetal1", 66.080, 1307.340], ["TopMetal1", 66.080, 1507.340], ["TopMetal1", 66.080, 1707.340], ["TopMetal1", 66.080, 1907.340], ["TopMetal1", 66.080, 2107.340], ["TopMetal1", 166.880, 107.340], ["TopMetal1", 166.880, 307.340], ["TopMetal1", 166.880, 507.340], ["TopMetal1", 166.880, 707.340], ["TopMetal1", 166.880, 907.340], ["TopMetal1", 166.880, 1107.340], ["TopMetal1", 166.880, 1307.340], ["TopMetal1", 166.880, 1507.340], ["TopMetal1", 166.880, 1707.340], ["TopMetal1", 166.880, 1907.340], ["TopMetal1", 166.880, 2107.340], ["TopMetal1", 267.680, 107.340], ["TopMetal1", 267.680, 307.340], ["TopMetal1", 267.680, 507.340], ["TopMetal1", 267.680, 707.340], ["TopMetal1", 267.680, 907.340], ["TopMetal1", 267.680, 1107.340], ["TopMetal1", 267.680, 1307.340], ["TopMetal1", 267.680, 1507.340], ["TopMetal1", 267.680, 1707.340], ["TopMetal1", 267.680, 1907.340], ["TopMetal1", 267.680, 2107.340], ["TopMetal1", 368.480, 107.340], ["TopMetal1", 368.480, 307.340], ["TopMetal1", 368.480, 507.340], ["TopMetal1", 368.480, 707.340], ["TopMetal1", 368.480, 907.340], ["TopMetal1", 368.480, 1107.340], ["TopMetal1", 368.480, 1307.340], ["TopMetal1", 368.480, 1507.340], ["TopMetal1", 368.480, 1707.340], ["TopMetal1", 368.480, 1907.340], ["TopMetal1", 368.480, 2107.340], ["TopMetal1", 469.280, 107.340], ["TopMetal1", 469.280, 307.340], ["TopMetal1", 469.280, 507.340], ["TopMetal1", 469.280, 707.340], ["TopMetal1", 469.280, 907.340], ["TopMetal1", 469.280, 1107.340], ["TopMetal1", 469.280, 1307.340], ["TopMetal1", 469.280, 1507.340], ["TopMetal1", 469.280, 1707.340], ["TopMetal1", 469.280, 1907.340], ["TopMetal1", 469.280, 2107.340], ["TopMetal1", 570.080, 107.340], ["TopMetal1", 570.080, 307.340], ["TopMetal1", 570.080, 507.340], ["TopMetal1", 570.080, 707.340], ["TopMetal1", 570.080, 907.340], ["TopMetal1", 570.080, 1107.340], ["TopMetal1", 570.080, 1307.340], ["TopMetal1", 570.080, 1507.340], ["TopMetal1", 570.080, 1707.340], ["TopMetal1", 570.080, 1907.340], ["TopMetal1", 570.080, 2107.340], ["TopMetal1", 670.880, 107.340], ["TopMetal1", 670.880, 307.340], ["TopMetal1", 670.880, 507.340], ["TopMetal1", 670.880, 707.340], ["TopMetal1", 670.880, 907.340], ["TopMetal1", 670.880, 1107.340], ["TopMetal1", 670.880, 1307.340], ["TopMetal1", 670.880, 1507.340], ["TopMetal1", 670.880, 1707.340], ["TopMetal1", 670.880, 1907.340], ["TopMetal1", 670.880, 2107.340], ["TopMetal1", 771.680, 107.340], ["TopMetal1", 771.680, 307.340], ["TopMetal1", 771.680, 507.340], ["TopMetal1", 771.680, 707.340], ["TopMetal1", 771.680, 907.340], ["TopMetal1", 771.680, 1107.340], ["TopMetal1", 771.680, 1307.340], ["TopMetal1", 771.680, 1507.340], ["TopMetal1", 771.680, 1707.340], ["TopMetal1", 771.680, 1907.340], ["TopMetal1", 771.680, 2107.340], ["TopMetal1", 872.480, 107.340], ["TopMetal1", 872.480, 307.340], ["TopMetal1", 872.480, 507.340], ["TopMetal1", 872.480, 707.340], ["TopMetal1", 872.480, 907.340], ["TopMetal1", 872.480, 1107.340], ["TopMetal1", 872.480, 1307.340], ["TopMetal1", 872.480, 1507.340], ["TopMetal1", 872.480, 1707.340], ["TopMetal1", 872.480, 1907.340], ["TopMetal1", 872.480, 2107.340], ["TopMetal1", 973.280, 107.340], ["TopMetal1", 973.280, 307.340], ["TopMetal1", 973.280, 507.340], ["TopMetal1", 973.280, 707.340], ["TopMetal1", 973.280, 907.340], ["TopMetal1", 973.280, 1107.340], ["TopMetal1", 973.280, 1307.340], ["TopMetal1", 973.280, 1507.340], ["TopMetal1", 973.280, 1707.340], ["TopMetal1", 973.280, 1907.340], ["TopMetal1", 973.280, 2107.340], ["TopMetal1", 1074.080, 107.340], ["TopMetal1", 1074.080, 307.340], ["TopMetal1", 1074.080, 507.340], ["TopMetal1", 1074.080, 707.340], ["TopMetal1", 1074.080, 907.340], ["TopMetal1", 1074.080, 1107.340], ["TopMetal1", 1074.080, 1307.340], ["TopMetal1", 1074.080, 1507.340], ["TopMetal1", 1074.080, 1707.340], ["TopMetal1", 1074.080, 1907.340], ["TopMetal1", 1074.080, 2107.340], ["TopMetal1", 1174.880, 107.340], ["TopMetal1", 1174.880, 307.340], ["TopMetal1", 1174.880, 507.340], ["TopMetal1", 1174.880, 707.340], ["TopMetal1", 1174.880, 907.340], ["TopMetal1", 1174.880, 1107.340], ["TopMetal1", 1174.880, 1307.340], ["TopMetal1", 1174.880, 1507.340], ["TopMetal1", 1174.880, 1707.340], ["TopMetal1", 1174.880, 1907.340], ["TopMetal1", 1174.880, 2107.340], ["TopMetal1", 1275.680, 107.340], ["TopMetal1", 1275.680, 307.340], ["TopMetal1", 1275.680, 507.340], ["TopMetal1", 1275.680, 707.340], ["TopMetal1", 1275.680, 907.340], ["TopMetal1", 1275.680, 1107.340], ["TopMetal1", 1275.680, 1307.340], ["TopMetal1", 1275.680, 1507.340], ["TopMetal1", 1275.680, 1707.340], ["TopMetal1", 1275.680, 1907.340], ["TopMetal1", 1275.680, 2107.340], ["TopMetal1", 1376.480, 107.340], ["TopMetal1", 1376.480, 307.340], ["TopMetal1", 1376.480, 507.340], ["TopMetal1", 1376.480, 707.340], ["TopMetal1", 1376.480, 907.340], ["TopMetal1", 1376.480, 1107.340], ["TopMetal1", 1376.480, 1307.340], ["TopMetal1", 1376.480, 1507.340], ["TopMetal1", 1376.480, 1707.340], ["TopMetal1", 1376.480, 1907.340], ["TopMetal1", 1376.480, 2107.340], ["TopMetal1", 1477.280, 107.340], ["TopMetal1", 1477.280, 307.340], ["TopMetal1", 1477.280, 507.340], ["TopMetal1", 1477.280, 707.340], ["TopMetal1", 1477.280, 907.340], ["TopMetal1", 1477.280, 1107.340], ["TopMetal1", 1477.280, 1307.340], ["TopMetal1", 1477.280, 1507.340], ["TopMetal1", 1477.280, 1707.340], ["TopMetal1", 1477.280, 1907.340], ["TopMetal1", 1477.280, 2107.340], ["TopMetal1", 1578.080, 107.340], ["TopMetal1", 1578.080, 307.340], ["TopMetal1", 1578.080, 507.340], ["TopMetal1", 1578.080, 707.340], ["TopMetal1", 1578.080, 907.340], ["TopMetal1", 1578.080, 1107.340], ["TopMetal1", 1578.080, 1307.340], ["TopMetal1", 1578.080, 1507.340], ["TopMetal1", 1578.080, 1707.340], ["TopMetal1", 1578.080, 1907.340], ["TopMetal1", 1578.080, 2107.340], ["TopMetal1", 1678.880, 107.340], ["TopMetal1", 1678.880, 307.340], ["TopMetal1", 1678.880, 507.340], ["TopMetal1", 1678.880, 707.340], ["TopMetal1", 1678.880, 907.340], ["TopMetal1", 1678.880, 1107.340], ["TopMetal1", 1678.880, 1307.340], ["TopMetal1", 1678.880, 1507.340], ["TopMetal1", 1678.880, 1707.340], ["TopMetal1", 1678.880, 1907.340], ["TopMetal1", 1678.880, 2107.340], ["TopMetal1", 1779.680, 107.340], ["TopMetal1", 1779.680, 307.340], ["TopMetal1", 1779.680, 507.340], ["TopMetal1", 1779.680, 707.340], ["TopMetal1", 1779.680, 907.340], ["TopMetal1", 1779.680, 1107.340], ["TopMetal1", 1779.680, 1307.340], ["TopMetal1", 1779.680, 1507.340], ["TopMetal1", 1779.680, 1707.340], ["TopMetal1", 1779.680, 1907.340], ["TopMetal1", 1779.680, 2107.340], ["TopMetal1", 1880.480, 107.340], ["TopMetal1", 1880.480, 307.340], ["TopMetal1", 1880.480, 507.340], ["TopMetal1", 1880.480, 707.340], ["TopMetal1", 1880.480, 907.340], ["TopMetal1", 1880.480, 1107.340], ["TopMetal1", 1880.480, 1307.340], ["TopMetal1", 1880.480, 1507.340], ["TopMetal1", 1880.480, 1707.340], ["TopMetal1", 1880.480, 1907.340], ["TopMetal1", 1880.480, 2107.340], ["TopMetal1", 1981.280, 107.340], ["TopMetal1", 1981.280, 307.340], ["TopMetal1", 1981.280, 507.340], ["TopMetal1", 1981.280, 707.340], ["TopMetal1", 1981.280, 907.340], ["TopMetal1", 1981.280, 1107.340], ["TopMetal1", 1981.280, 1307.340], ["TopMetal1", 1981.280, 1507.340], ["TopMetal1", 1981.280, 1707.340], ["TopMetal1", 1981.280, 1907.340], ["TopMetal1", 1981.280, 2107.340], ["TopMetal1", 2082.080, 107.340], ["TopMetal1", 2082.080, 307.340], ["TopMetal1", 2082.080, 507.340], ["TopMetal1", 2082.080, 707.340], ["TopMetal1", 2082.080, 907.340], ["TopMetal1", 2082.080, 1107.340], ["TopMetal1", 2082.080, 1307.340], ["TopMetal1", 2082.080, 1507.340], ["TopMetal1", 2082.080, 1707.340], ["TopMetal1", 2082.080, 1907.340], ["TopMetal1", 2082.080, 2107.340], ["TopMetal1", 2182.880, 107.340], ["TopMetal1", 2182.880, 307.340], ["TopMetal1", 2182.880, 507.340], ["TopMetal1", 2182.880, 707.340], ["TopMetal1", 2182.880, 907.340], ["TopMetal1", 2182.880, 1107.340], ["TopMetal1", 2182.880, 1307.340], ["TopMetal1", 2182.880, 1507.340], ["TopMetal1", 2182.880, 1707.340], ["TopMetal1", 2182.880, 1907.340], ["TopMetal1", 2182.880, 2107.340], ["TopMetal1", 2283.680, 107.340], ["TopMetal1", 2283.680, 307.340], ["TopMetal1", 2283.680, 507.340], ["TopMetal1", 2283.680, 707.340], ["TopMetal1", 2283.680, 907.340], ["TopMetal1", 2283.680, 1107.340], ["TopMetal1", 2283.680, 1307.340], ["TopMetal1", 2283.680, 1507.340], ["TopMetal1", 2283.680, 1707.340], ["TopMetal1", 2283.680, 1907.340], ["TopMetal1", 2283.680, 2107.340], ["TopMetal1", 2384.480, 107.340], ["TopMetal1", 2384.480, 307.340], ["TopMetal1", 2384.480, 507.340], ["TopMetal1", 2384.480, 707.340], ["TopMetal1", 2384.480, 907.340], ["TopMetal1", 2384.480, 1107.340], ["TopMetal1", 2384.480, 1307.340], ["TopMetal1", 2384.480, 1507.340], ["TopMetal1", 2384.480, 1707.340], ["TopMetal1", 2384.480, 1907.340], ["TopMetal1", 2384.480, 2107.340], ["TopMetal1", 2485.280, 107.340], ["TopMetal1", 2485.280, 307.340], ["TopMetal1", 2485.280, 507.340], ["TopMetal1", 2485.280, 707.340], ["TopMetal1", 2485.280, 907.340], ["TopMetal1", 2485.280, 1107.340], ["TopMetal1", 2485.280, 1307.340], ["TopMetal1", 2485.280, 1507.340], ["TopMetal1", 2485.280, 1707.340], ["TopMetal1", 2485.280, 1907.340], ["TopMetal1", 2485.280, 2107.340], ["TopMetal1", 2586.080, 107.340], ["TopMetal1", 2586.080, 307.340], ["TopMetal1", 2586.080, 507.340], ["TopMetal1", 2586.080, 707.340], ["TopMetal1", 2586.080, 907.340], ["TopMetal1", 2586.080, 1107.340], ["TopMetal1", 2586.080, 1307.340], ["TopMetal1", 2586.080, 1507.340], ["TopMetal1", 2586.080, 1707.340], ["TopMetal1", 2586.080, 1907.340], ["TopMetal1", 2586.080, 2107.340], ["TopMetal1", 2686.880, 107.340], ["TopMetal1", 2686.880, 307.340], ["TopMetal1", 2686.880, 507.340], ["TopMetal1", 2686.880, 707.340], ["TopMetal1", 2686.880, 907.340], ["TopMetal1", 2686.880, 1107.340], ["TopMetal1", 2686.880, 1307.340], ["TopMetal1", 2686.880, 1507.340], ["TopMetal1", 2686.880, 1707.340], ["TopMetal1", 2686.880, 1907.340], ["TopMetal1", 2686.880, 2107.340]]
sources.VSS = [["TopMetal1", 58.080, 106.930], ["TopMetal1", 58.080, 306.930], ["TopMetal1", 58.080, 506.930], ["TopMetal1", 58.080, 706.930], ["TopMetal1", 58.080, 906.930], ["TopMetal1", 58.080, 1106.930], ["TopMetal1", 58.080, 1306.930], ["TopMetal1", 58.080, 1506.930], ["TopMetal1", 58.080, 1706.930], ["TopMetal1", 58.080, 1906.930], ["TopMetal1", 58.080, 2106.930], ["TopMetal1", 158.880, 106.930], ["TopMetal1", 158.880, 306.930], ["TopMetal1", 158.880, 506.930], ["TopMetal1", 158.880, 706.930], ["TopMetal1", 158.880, 906.930], ["TopMetal1", 158.880, 1106.930], ["TopMetal1", 158.880, 1306.930], ["TopMetal1", 158.880, 1506.930], ["TopMetal1", 158.880, 1706.930], ["TopMetal1", 158.880, 1906.930], ["TopMetal1", 158.880, 2106.930], ["TopMetal1", 259.680, 106.930], ["TopMetal1", 259.680, 306.930], ["TopMetal1", 259.680, 506.930], ["TopMetal1", 259.680, 706.930], ["TopMetal1", 259.680, 906.930], ["TopMetal1", 259.680, 1106.930], ["TopMetal1", 259.680, 1306.930], ["TopMetal1", 259.680, 1506.930], ["TopMetal1", 259.680, 1706.930], ["TopMetal1", 259.680, 1906.930], ["TopMetal1", 259.680, 2106.930], ["TopMetal1", 360.480, 106.930], ["TopMetal1", 360.480, 306.930], ["TopMetal1", 360.480, 506.930], ["TopMetal1", 360.480, 706.930], ["TopMetal1", 360.480, 906.930], ["TopMetal1", 360.480, 1106.930], ["TopMetal1", 360.480, 1306.930], ["TopMetal1", 360.480, 1506.930], ["TopMetal1", 360.480, 1706.930], ["TopMetal1", 360.480, 1906.930], ["TopMetal1", 360.480, 2106.930], ["TopMetal1", 461.280, 106.930], ["TopMetal1", 461.280, 306.930], ["TopMetal1", 461.280, 506.930], ["TopMetal1", 461.280, 706.930], ["TopMetal1", 461.280, 906.930], ["TopMetal1", 461.280, 1106.930], ["TopMetal1", 461.280, 1306.930], ["TopMetal1", 461.280, 1506.930], ["TopMetal1", 461.280, 1706.930], ["TopMetal1", 461.280, 1906.930], ["TopMetal1", 461.280, 2106.930], ["TopMetal1", 562.080, 106.930], ["TopMetal1", 562.080, 306.930], ["TopMetal1", 562.080, 506.930], ["TopMetal1", 562.080, 706.930], ["TopMetal1", 562.080, 906.930], ["TopMetal1", 562.080, 1106.930], ["TopMetal1", 562.080, 1306.930], ["TopMetal1", 562.080, 1506.930], ["TopMetal1", 562.080, 1706.930], ["TopMetal1", 562.080, 1906.930], ["TopMetal1", 562.080, 2106.930], ["TopMetal1", 662.880, 106.930], ["TopMetal1", 662.880, 306.930], ["TopMetal1", 662.880, 506.930], ["TopMetal1", 662.880, 706.930], ["TopMetal1", 662.880, 906.930], ["TopMetal1", 662.880, 1106.930], ["TopMetal1", 662.880, 1306.930], ["TopMetal1", 662.880, 1506.930], ["TopMetal1", 662.880, 1706.930], ["TopMetal1", 662.880, 1906.930], ["TopMetal1", 662.880, 2106.930], ["TopMetal1", 763.680, 106.930], ["TopMetal1", 763.680, 306.930], ["TopMetal1", 763.680, 506.930], ["TopMetal1", 763.680, 706.930], ["TopMetal1", 763.680, 906.930], ["TopMetal1", 763.680, 1106.930], ["TopMetal1", 763.680, 1306.930], ["TopMetal1", 763.680, 1506.930], ["TopMetal1", 763.680, 1706.930], ["TopMetal1", 763.680, 1906.930], ["TopMetal1", 763.680, 2106.930], ["TopMetal1", 864.480, 106.930], ["TopMetal1", 864.480, 306.930], ["TopMetal1", 864.480, 506.930], ["TopMetal1", 864.480, 706.930], ["TopMetal1", 864.480, 906.930], ["TopMetal1", 864.480, 1106.930], ["TopMetal1", 864.480, 1306.930], ["TopMetal1", 864.480, 1506.930], ["TopMetal1", 864.480, 1706.930], ["TopMetal1", 864.480, 1906.930], ["TopMetal1", 864.480, 2106.930], ["TopMetal1", 965.280, 106.930], ["TopMetal1", 965.280, 306.930], ["TopMetal1", 965.280, 506.930], ["TopMetal1", 965.280, 706.930], ["TopMetal1", 965.280, 906.930], ["TopMetal1", 965.280, 1106.930], ["TopMetal1", 965.280, 1306.930], ["TopMetal1", 965.280, 1506.930], ["TopMetal1", 965.280, 1706.930], ["TopMetal1", 965.280, 1906.930], ["TopMetal1", 965.280, 2106.930], ["TopMetal1", 1066.080, 106.930], ["TopMetal1", 1066.080, 306.930], ["TopMetal1", 1066.080, 506.930], ["TopMetal1", 1066.080, 706.930], ["TopMetal1", 1066.080, 906.930], ["TopMetal1", 1066.080, 1106.930], ["TopMetal1", 1066.080, 1306.930], ["TopMetal1", 1066.080, 1506.930], ["TopMetal1", 1066.080, 1706.930], ["TopMetal1", 1066.080, 1906.930], ["TopMetal1", 1066.080, 2106.930], ["TopMetal1", 1166.880, 107.340], ["TopMetal1", 1166.880, 307.340], ["TopMetal1", 1166.880, 507.340], ["TopMetal1", 1166.880, 707.340], ["TopMetal1", 1166.880, 907.340], ["TopMetal1", 1166.880, 1107.340], ["TopMetal1", 1166.880, 1307.340], ["TopMetal1", 1166.880, 1507.340], ["TopMetal1", 1166.880, 1707.340], ["TopMetal1", 1166.880, 1907.340], ["TopMetal1", 1166.880, 2107.340], ["TopMetal1", 1267.680, 107.340], ["TopMetal1", 1267.680, 307.340], ["TopMetal1", 1267.680, 507.340], ["TopMetal1", 1267.680, 707.340], ["TopMetal1", 1267.680, 907.340], ["TopMetal1", 1267.680, 1107.340], ["TopMetal1", 1267.680, 1307.340], ["TopMetal1", 1267.680, 1507.340], ["TopMetal1", 1267.680, 1707.340], ["TopMetal1", 1267.680, 1907.340], ["TopMetal1", 1267.680, 2107.340], ["TopMetal1", 1368.480, 107.340], ["TopMetal1", 1368.480, 307.340], ["TopMetal1", 1368.480, 507.340], ["TopMetal1", 1368.480, 707.340], ["TopMetal1", 1368.480, 907.340], ["TopMetal1", 1368.480, 1107.340], ["TopMetal1", 1368.480, 1307.340], ["TopMetal1", 1368.480, 1507.340], ["TopMetal1", 1368.480, 1707.340], ["TopMetal1", 1368.480, 1907.340], ["TopMetal1", 1368.480, 2107.340], ["TopMetal1", 1469.280, 107.340], ["TopMetal1", 1469.280, 307.340], ["TopMetal1", 1469.280, 507.340], ["TopMetal1", 1469.280, 707.340], ["TopMetal1", 1469.280, 907.340], ["TopMetal1", 1469.280, 1107.340], ["TopMetal1", 1469.280, 1307.340], ["TopMetal1", 1469.280, 1507.340], ["TopMetal1", 1469.280, 1707.340], ["TopMetal1", 1469.280, 1907.340], ["TopMetal1", 1469.280, 2107.340], ["TopMetal1", 1570.080, 107.340], ["TopMetal1", 1570.080, 307.340], ["TopMetal1", 1570.080, 507.340], ["TopMetal1", 1570.080, 707.340], ["TopMetal1", 1570.080, 907.340], ["TopMetal1", 1570.080, 1107.340], ["TopMetal1", 1570.080, 1307.340], ["TopMetal1", 1570.080, 1507.340], ["TopMetal1", 1570.080, 1707.340], ["TopMetal1", 1570.080, 1907.340], ["TopMetal1", 1570.080, 2107.340], ["TopMetal1", 1670.880, 107.340], ["TopMetal1", 1670.880, 307.340], ["TopMetal1", 1670.880, 507.340], ["TopMetal1", 1670.880, 707.340], ["TopMetal1", 1670.880, 907.340], ["TopMetal1", 1670.880, 1107.340], ["TopMetal1", 1670.880, 1307.340], ["TopMetal1", 1670.880, 1507.340], ["TopMetal1", 1670.880, 1707.340], ["TopMetal1", 1670.880, 1907.340], ["TopMetal1", 1670.880, 2107.340], ["TopMetal1", 1771.680, 107.340], ["TopMetal1", 1771.680, 307.340], ["TopMetal1", 1771.680, 507.340], ["TopMetal1", 1771.680, 707.340], ["TopMetal1", 1771.680, 907.340], ["TopMetal1", 1771.680, 1107.340], ["TopMetal1", 1771.680, 1307.340], ["TopMetal1", 1771.680, 1507.340], ["TopMetal1", 1771.680, 1707.340], ["TopMetal1", 1771.680, 1907.340], ["TopMetal1", 1771.680, 2107.340], ["TopMetal1", 1872.480, 107.340], ["TopMetal1", 1872.480, 307.340], ["TopMetal1", 1872.480, 507.340], ["TopMetal1", 1872.480, 707.340], ["TopMetal1", 1872.480, 907.340], ["TopMetal1", 1872.480, 1107.340], ["TopMetal1", 1872.480, 1307.340], ["TopMetal1", 1872.480, 1507.340], ["TopMetal1", 1872.480, 1707.340], ["TopMetal1", 1872.480, 1907.340], ["TopMetal1", 1872.480, 2107.340], ["TopMetal1", 1973.280, 107.340], ["TopMetal1", 1973.280, 307.340], ["TopMetal1", 1973.280, 507.340], ["TopMetal1", 1973.280, 707.340], ["TopMetal1", 1973.280, 907.340], ["TopMetal1", 1973.280, 1107.340], ["TopMetal1", 1973.280, 1307.340], ["TopMetal1", 1973.280, 1507.340], ["TopMetal1", 1973.280, 1707.340], ["TopMetal1", 1973.280, 1907.340], ["TopMetal1", 1973.280, 2107.340], ["TopMetal1", 2074.080, 107.340], ["TopMetal1", 2074.080, 307.340], ["TopMetal1", 2074.080, 507.340], ["TopMetal1", 2074.080, 707.340], ["TopMetal1", 2074.080, 907.340], ["TopMetal1", 2074.080, 1107.340], ["TopMetal1", 2074.080, 1307.340], ["TopMetal1", 2074.080, 1507.340], ["TopMetal1", 2074.080, 1707.340], ["TopMetal1", 2074.080, 1907.340], ["TopMetal1", 2074.080, 2107.340], ["TopMetal1", 2174.880, 107.340], ["TopMetal1", 2174.880, 307.340], ["TopMetal1", 2174.880, 507.340], ["TopMetal1", 2174.880, 707.340], ["TopMetal1", 2174.880, 907.340], ["TopMetal1", 2174.880, 1107.340], ["TopMetal1", 2174.880, 1307.340], ["TopMetal1", 2174.880, 1507.340], ["TopMetal1", 2174.880, 1707.340], ["TopMetal1", 2174.880, 1907.340], ["TopMetal1", 2174.880, 2107.340], ["TopMetal1", 2275.680, 107.340], ["TopMetal1", 2275.680, 307.340], ["TopMetal1", 2275.680, 507.340], ["TopMetal1", 2275.680, 707.340], ["TopMetal1", 2275.680, 907.340], ["TopMetal1", 2275.680, 1107.340], ["TopMetal1", 2275.680, 1307.340], ["TopMetal1", 2275.680, 1507.340], ["TopMetal1", 2275.680, 1707.340], ["TopMetal1", 2275.680, 1907.340], ["TopMetal1", 2275.680, 2107.340], ["TopMetal1", 2376.480, 107.340], ["TopMetal1", 2376.480, 307.340], ["TopMetal1", 2376.480, 507.340], ["TopMetal1", 2376.480, 707.340], ["TopMetal1", 2376.480, 907.340], ["TopMetal1", 2376.480, 1107.340], ["TopMetal1", 2376.480, 1307.340], ["TopMetal1", 2376.480, 1507.340], ["TopMetal1", 2376.480, 1707.340], ["TopMetal1", 2376.480, 1907.340], ["TopMetal1", 2376.480, 2107.340], ["TopMetal1", 2477.280, 107.340], ["TopMetal1", 2477.280, 307.340], ["TopMetal1", 2477.280, 507.340], ["TopMetal1", 2477.280, 707.340], ["TopMetal1", 2477.280, 907.340], ["TopMetal1", 2477.280, 1107.340], ["TopMetal1", 2477.280, 1307.340], ["TopMetal1", 2477.280, 1507.340], ["TopMetal1", 2477.280, 1707.340], ["TopMetal1", 2477.280, 1907.340], ["TopMetal1", 2477.280, 2107.340], ["TopMetal1", 2578.080, 107.340], ["TopMetal1", 2578.080, 307.340], ["TopMetal1", 2578.080, 507.340], ["TopMetal1", 2578.080, 707.340], ["TopMetal1", 2578.080, 907.340], ["TopMetal1", 2578.080, 1107.340], ["TopMetal1", 2578.080, 1307.340], ["TopMetal1", 2578.080, 1507.340], ["TopMetal1", 2578.080, 1707.340], ["TopMetal1", 2578.080, 1907.340], ["TopMetal1", 2578.080, 2107.340], ["TopMetal1", 2678.880, 107.340], ["TopMetal1", 2678.880, 307.340], ["TopMetal1", 2678.880, 507.340], ["TopMetal1", 2678.880, 707.340], ["TopMetal1", 2678.880, 907.340], ["TopMetal1", 2678.880, 1107.340], ["TopMetal1", 2678.880, 1307.340], ["TopMetal1", 2678.880, 1507.340], ["TopMetal1", 2678.880, 1707.340], ["TopMetal1", 2678.880, 1907.340], ["TopMetal1", 2678.880, 2107.340]]
