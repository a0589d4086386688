Clock tree by design
====================

At e60377b the clk tree was 15 to 18 buffer levels and about 2.7 ns from the pin to the registers at the slow corner, with sg13g2_buf_1 and buf_2 stages in its trunk, and the SRAM clock leads ran from 0.27 to 0.98 ns against the specification's 0.4 ns. The floor that the design's size sets is derived in the Floorplan document, section Clock tree: 0.67 ns for the distance alone, and about 1.4 ns with the MAC group's clock gate and the four fanout levels behind it.

All runs below start from the same placement (run25's, copied), so only the tree stage and what follows differ. Latencies at the tree stage are the builder's own figures on estimated wires. Routed figures come from ``make clock-report`` on the extracted layout at the slow corner, mode func, as the mean of early and late arrival.

Present tree
------------

run26 rebuilt the e60377b tree on the new placement and timing views: the builder free to use any buffer, 400 um at most between cells, and each SRAM gate moved up its branch one net at a time.

::

    [INFO CTS-0102]  Path depth 16 - 18
    [INFO CTS-0901]  Latency 2536.2 - 2685.7 ps, skew 149.5 ps, largest slew at a register 197.8 ps

Eight of the ten SRAM gates climbed 15 or 16 nets, to the top of the tree, and then took the full eight delay cells, so the leads ended between 0.39 and 1.24 ns.

Attempt 1: strong buffers, no fixed distance (run25)
----------------------------------------------------

The path to the latest register showed 0.17 to 0.20 ns stages of buf_16 and a buf_1 level in the trunk. Held to sg13g2_buf_8 and buf_16, and with the repeaters placed by the wire's own delay, the builder made 8 to 9 levels:

::

    [INFO CTS-0102]  Path depth 8 - 9
    [INFO CTS-0901]  Latency 1692.2 - 1857.4 ps, skew 165.2 ps, largest slew at a register 117.2 ps

With the shallower tree, two SRAM gates (history 1 and 5) found no net with room under the fanout limit above them and stayed 0.3 ns late (leads 0.05 and 0.08 ns at the tree stage).

Attempt 2: an SRAM branch from the pin (run27)
----------------------------------------------

Each SRAM gate is taken off the tree and hung on one of two sg13g2_buf_16 roots by the clk pin, through a tap whose wire runs up the spine with a buf_16 every 800 um. Delay cells in front of the gate take up what is early. The leads at the tree stage came to 0.32 to 0.56 ns, and 0.41 to 0.59 ns once routed: routing slows the registers' tree more than the SRAM branches.

Attempt 3: copies of the MAC group clock gates (probe only)
-----------------------------------------------------------

Behind each group gate the tree took five levels for 2,580 registers. Copying each gate for every 512 registers, split by location, should have let the gating sit low in one shared tree. The builder gave 1.78 to 1.98 ns (1.85 to 2.03 ns with copies for every 256), no better than attempt 1, because its depth is set by the balanced tree over all 8,741 registers, not by the gates. The copies were dropped.

Other settings tried on the builder, on the same placement, tree stage only:

=============================================  ==================  =========  ======
Setting                                        Latency (ns)        Skew (ps)  Levels
=============================================  ==================  =========  ======
buf_8 and buf_16, slew 0.2, skew 0.15 (kept)   1.69 to 1.86        165        8 to 9
slew 0.15                                      1.65 to 1.85        202        9 to 10
skew limit 0.25                                1.46 to 1.74        279        7 to 9
slew 0.15 and skew limit 0.25                  1.44 to 1.77        332        7 to 9
buf_16 alone                                   1.79 to 2.06        274        9 to 10
tree built without timing                      1.83 to 1.97        137        8 to 10
=============================================  ==================  =========  ======

A looser skew limit takes 0.1 ns off the latest register but doubles the spread among the port registers, which the chip's budget pays for, so it was not taken.

Lead trim on the routed database (run28)
----------------------------------------

The routed repair stage now measures each SRAM's lead on the extracted wires and adds or removes delay cells in front of its gate until it is within 0.05 ns (late counting double), before the other repairs. From ``5_repair.rpt`` of run28:

::

    sram                                        lead_before  lead_after  delay_cells
    u_coef.gen_bank[0].u_ram_hi.u_macro                0.586       0.374            1
    u_coef.gen_bank[1].u_ram_lo.u_macro                0.586       0.405            2
    u_history.gen_ram[3].u_ram.u_macro                 0.581       0.395            2
    u_history.gen_ram[4].u_ram.u_macro                 0.543       0.372            4

Lead of 0.45 ns and routed margins (run29, run30)
--------------------------------------------------

A trial ECO on run28 (``runs/eco.rst``) lost 0.08 ns on one SRAM read path where the ECO's routing moved its wire, and left it at -0.08 ns. The read paths need more than the 0.05 ns that the 0.4 ns lead left. The lead is now 0.45 ns, within the 0.1 ns window, and the routed repair mends setup to +0.1 ns and transition to 10% under the limit on the paths it touches. run29 (lead alone) still had two read paths at +0.01 and +0.07 ns on long wires, and a data pin at 1.203 ns. run30 (with the routed margins) reads +0.173 ns, and its ten leads lie between 0.39 and 0.47 ns at the slow corner.

Results
-------

=====================  ==========================  ==================  ==============  ==============  =====================
Run                    Registers, routed (ns)      SRAM leads (ns)     Port spread     Worst setup     Worst hold
=====================  ==========================  ==================  ==============  ==============  =====================
run26, present tree    2.733 to 2.968              0.39 to 1.24        0.107           +0.009 (flow)   +0.099 (flow)
run25, attempt 1       1.729 to 2.083              0.05 to 0.46 (CTS)  0.144           +0.023          +0.086
run27, attempt 2       1.694 to 2.015              0.41 to 0.59        0.194           +0.230          +0.103
run28, lead trim       1.694 to 2.015              0.32 to 0.43        0.194           +0.048          +0.103
run30 / release        1.676 to 2.125              0.39 to 0.47        0.126           +0.173 (flow)   +0.099 (flow)
=====================  ==========================  ==================  ==============  ==============  =====================

Setup and hold are sign-off's (``--only electrical,slack``) where not marked; run26's are the flow's report from before the flow was matched to sign-off. Port spread is the spread of clock arrival among the clk registers on port paths in mode func.

The trim brings the leads down from up to 0.59 ns to at most 0.43 ns, and the SRAM read paths give back the margin that the longer leads had lent them (setup +0.230 to +0.048 ns). The latest register saw 2.02 ns in run28, 32% less than the present tree's 2.97 ns, through 8 to 9 levels of buf_8 and buf_16. That is 45% over the 1.4 ns floor with the gate and its fanout levels, not the 20% aimed at. In the release run, whose flow report equals run30's to the picosecond, the report reads 1.676 to 2.125 ns (54% over the floor) with the port registers' spread down from 0.194 to 0.126 ns. Between run28 and run30 only the SRAM lead and the routed repair's margins changed; the latest register (``gen_group[0].u_group.partial[25]``) moved by 0.11 ns, and the cause of that move was not traced. The builder balances every branch to the deepest one, and its middle stages run at 0.27 to 0.36 ns on long wires (``clkbuf_3_4_0_clk`` 0.361 ns in run27), while the floor counts 0.13 ns for a fanout level. Three attempts and the settings above did not get nearer without giving up skew, so the tree of attempt 2 with the routed lead trim is kept. The SRAM leads are within 0.1 ns of the specification's 0.45 ns for all ten SRAMs (run30).
