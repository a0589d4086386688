Runs
====

One row a layout run, newest last. Each run is named by its build folder, and every run starts from synthesis of the RTL at the commit given. Slacks are at the slow corner in mode func with 5% derate and 0.25 ns setup uncertainty, hold at the fast corner. "Over adjusted" counts global-route edges over the capacity that the layer adjustments leave, "short" those over their real tracks. Area is the standard-cell and SRAM area after placement. Records of the runs that decided something are linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Over adjusted / short (tracks)
     - Router DRC
     - Area (mm2)
     - Record
   * - place-a
     - first floorplan and placement
     - placement
     - +0.094
     - 0
     - n/a
     - n/a
     - n/a
     - 2.80
     - `first placement <first_placement.rst>`_
   * - place-b
     - scan_out gated by scan_en
     - placement
     - +0.124
     - 0
     - n/a
     - n/a
     - n/a
     - 2.80
     - `first placement <first_placement.rst>`_
   * - cts-a
     - clock tree, SRAM clock lead, global route
     - global route
     - +0.192 (estimate)
     - 0
     - +0.083
     - 134 / not counted
     - n/a
     - 2.80
     - `global route overflow <global_route_overflow.rst>`_
   * - run2
     - south pins off band C's mouth, band C from 106 to 132 um
     - global route
     - +0.189 (estimate)
     - 0
     - +0.062
     - 148 / not counted
     - n/a
     - 2.80
     - `global route overflow <global_route_overflow.rst>`_
   * - run3
     - sparse cells at the west ends of the SRAM rows (120 um, 30%)
     - global route
     - n/a
     - n/a
     - n/a
     - 106 / not counted
     - n/a
     - 2.80
     - `global route overflow <global_route_overflow.rst>`_
   * - run4
     - run3 with adjustments 0.6 on Metal2, 0.4 on Metal3
     - global route
     - n/a
     - n/a
     - n/a
     - 53 / not counted
     - n/a
     - 2.80
     - `global route overflow <global_route_overflow.rst>`_
   * - run5
     - row ends 200 um at 20%, adjustments 0.5 and 0.35
     - global route
     - n/a
     - n/a
     - n/a
     - 80 / 0
     - n/a
     - 2.80
     - `global route overflow <global_route_overflow.rst>`_
   * - run6
     - row ends 200 um at 20%, adjustments 0.55 and 0.4
     - detailed route and GDS
     - -1.419 (extracted)
     - -150.9
     - +0.085
     - 43 / 0
     - 0
     - 2.80
     - `extracted timing <extracted_timing.rst>`_
   * - run7
     - clock-tree buffers every 150 um
     - GDS
     - -1.325 (extracted)
     - -100.5
     - +0.087
     - 27 / not counted
     - 0
     - 2.80
     - `extracted timing <extracted_timing.rst>`_
   * - run8
     - combiner region, clock on Metal4 and Metal5, buffers every 400 um
     - global route
     - n/a
     - n/a
     - n/a
     - 9,873 / 3,460
     - n/a
     - 2.80
     - `extracted timing <extracted_timing.rst>`_
   * - run9
     - run8 without clock-tree buffer distance
     - global route
     - n/a
     - n/a
     - n/a
     - 10,891 / 3,754
     - n/a
     - 2.80
     - `extracted timing <extracted_timing.rst>`_
   * - run10 to run13
     - combiner region with the clock on all layers, buffer distance 0 or 400 um
     - global route
     - n/a
     - n/a
     - n/a
     - about 9,600 / about 3,000
     - n/a
     - 2.80
     - `extracted timing <extracted_timing.rst>`_
   * - run14
     - fitted layer values for every estimate, no region
     - GDS
     - -0.131 (extracted)
     - -0.181
     - +0.028
     - 40 / 0
     - 0
     - 2.83
     - `extracted timing <extracted_timing.rst>`_
   * - run15
     - run14 with clock-tree buffers every 400 um
     - GDS, whole sign-off
     - +0.133 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 19 / 0
     - 0
     - 2.83
     - `whole sign-off <signoff_run15.rst>`_
   * - run16
     - buffer-only SRAM clock delays, repair_design after setup repair
     - GDS
     - +0.411 (extracted)
     - 0
     - -0.017 (shift)
     - 9 / 0
     - 0
     - 2.83
     - `closing the routed layout <routed_closure.rst>`_
   * - run17
     - port buffers, repair on the routed database, SRAM clock repeaters
     - GDS
     - -0.148 (extracted)
     - -6.178
     - +0.100
     - 531 / 0
     - 0
     - 2.83
     - `closing the routed layout <routed_closure.rst>`_
   * - run18
     - SRAM clock lead 0.4 ns
     - GDS, whole sign-off
     - -0.015 (extracted)
     - -0.015
     - +0.095
     - 443 / 0
     - 0
     - 2.83
     - `closing the routed layout <routed_closure.rst>`_
   * - run19
     - run18 with 350 um repeater pieces and 0.05 ns routed setup margin
     - GDS
     - -0.079 (extracted)
     - -0.222
     - +0.092
     - 587 / 0
     - 0
     - 2.83
     - `closing the routed layout <routed_closure.rst>`_
   * - run20
     - run18's routed database, slew repair with the test inputs' case analysis lifted
     - GDS, sign-off slack and electrical
     - +0.046 (sign-off)
     - 0
     - +0.087 (sign-off)
     - as run18
     - 0
     - 2.83
     - `closing the routed layout <routed_closure.rst>`_
   * - run21
     - scan enable and tie nets stripped of placement's buffer chains, enable tree over all loads, scan_out port buffers, SRAM clock repeaters kept off the macros every 400 um
     - GDS, sign-off slack and electrical
     - -0.006 (extracted), -0.017 (sign-off)
     - -0.007
     - +0.099
     - 74 / 0
     - 0
     - 2.82
     - `constant nets and sign-off limits <constant_nets.rst>`_
   * - run22
     - test-port buffers by their pins, SRAM clock repeaters routed through the spine
     - GDS, sign-off slack and electrical
     - +0.115 (extracted), +0.150 (sign-off)
     - 0
     - +0.084
     - 171 / 0
     - 0
     - 2.82
     - `constant nets and sign-off limits <constant_nets.rst>`_
   * - run23
     - one tie cell a load, the technology LEF's via resistance in extraction
     - GDS, sign-off slack and electrical
     - +0.026 (extracted), +0.237 (sign-off)
     - 0
     - +0.109
     - 309 / 0
     - 0
     - 2.88
     - `constant nets and sign-off limits <constant_nets.rst>`_
   * - clean rebuild
     - make signoff on a clean checkout of e60377b (flow of run23)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.026 (extracted), +0.237 (sign-off)
     - 0
     - +0.109, +0.133 (sign-off)
     - 309 / 0
     - 0
     - 2.88
     - `whole sign-off on a clean rebuild <signoff_clean_rebuild.rst>`_
   * - run24
     - frozen outline, platform Liberty for cells and SRAM, scan_en free in shift
     - GDS
     - -0.114 (extracted)
     - -1.042
     - +0.109
     - 341 / 0
     - 0
     - 2.87
     - `timing matched to sign-off <flow_signoff_timing.rst>`_ (the platform's SRAM Liberty breaks every output's load limit)
   * - run25
     - SRAM Liberty from the kit; tree of buf_8 and buf_16, no fixed distance
     - GDS, sign-off slack and electrical
     - +0.011 (extracted), +0.023 (sign-off)
     - 0
     - +0.094, +0.086 (sign-off)
     - 186 / 0
     - 0
     - 2.87
     - `timing matched to sign-off <flow_signoff_timing.rst>`_, `clock tree <clock_tree.rst>`_
   * - run26
     - e60377b's tree settings on run25's placement
     - GDS
     - +0.009 (extracted)
     - 0
     - +0.099
     - 185 / 0
     - 0
     - 2.87
     - `clock tree <clock_tree.rst>`_
   * - run27
     - SRAM gates on branches of their own from the clk pin; open-tools extraction and one session a corner and mode in the final report
     - GDS, sign-off slack and electrical
     - +0.229 (extracted), +0.230 (sign-off)
     - 0
     - +0.103, +0.103 (sign-off)
     - 456 / 0
     - 0
     - 2.87
     - `clock tree <clock_tree.rst>`_, `scan_en in shift <scan_enable_shift.rst>`_
   * - run28
     - SRAM leads trimmed on the routed wires
     - GDS, sign-off slack and electrical
     - +0.049 (extracted), +0.048 (sign-off)
     - 0
     - +0.103, +0.103 (sign-off)
     - 456 / 0
     - 0
     - 2.87
     - `clock tree <clock_tree.rst>`_
   * - run29
     - SRAM lead 0.45 ns
     - GDS
     - +0.007 (extracted)
     - 0
     - +0.099
     - 423 / 0
     - 0
     - 2.87
     - `clock tree <clock_tree.rst>`_ (one data pin at 1.203 ns)
   * - run30
     - routed repair to +0.1 ns setup and 10% under the transition limit
     - GDS, ECO stage
     - +0.173 (extracted)
     - 0
     - +0.099
     - 423 / 0
     - 0
     - 2.87
     - `clock tree <clock_tree.rst>`_, `ECO revision <eco.rst>`_
   * - release
     - commit 6b30b87 from a fresh clone and an empty build folder, same layout as run30
     - whole sign-off of fdl, release check
     - +0.172 (sign-off)
     - 0
     - +0.099 (sign-off)
     - 423 / 0
     - 0
     - 2.87
     - `release <signoff_release.rst>`_
   * - release ECO
     - the ECO revision on the release build's base, three rounds
     - whole sign-off of fdl_eco, release check
     - +0.111 (sign-off)
     - 0
     - +0.094 (sign-off, 60 ps)
     - n/a
     - 0
     - 2.93 (routed)
     - `release <signoff_release.rst>`_, `ECO revision <eco.rst>`_
   * - rev2-a
     - revision 2 on the ECO layout, commit a03e407, one repair round
     - GDS, whole sign-off of fdl_rev2 (failed electrical: 7 AHB ports read before their buffers)
     - +0.081 (extracted)
     - 0
     - +0.094 (60 ps)
     - n/a
     - 0
     - 2.93 (routed)
     - `revision 2 <rev2.rst>`_
   * - rev2-b
     - ports read behind their buffers, two repair rounds, commit 6059d1b
     - GDS, sign-off of placement, frozen, electrical and slack
     - +0.101 (extracted), +0.100 (sign-off)
     - 0
     - +0.093 (60 ps)
     - n/a
     - 0
     - 2.93 (routed)
     - `revision 2 <rev2.rst>`_
   * - release 1.1
     - commit b82fc06 from a fresh clone and an empty build folder, the three levels, fdl_rev2 as rev2-b
     - whole sign-off of fdl, fdl_eco and fdl_rev2, release check of each
     - +0.172, +0.111, +0.100 (sign-off)
     - 0
     - +0.099 (40 ps), +0.094, +0.094 (60 ps)
     - 423 / 0 (fdl)
     - 0
     - 2.87, 2.93, 2.93
     - `release 1.1 <signoff_release11.rst>`_, `revision 2 <rev2.rst>`_
   * - lp-1
     - low-power stepping: revision 2's patched RTL with inferred gates (2 to 5 bits), the released flow on fdl_rev2's pins, 60 ps and 0.8 ns
     - routed, power alone
     - +0.157 (flow)
     - 0
     - +0.086 (60 ps)
     - 1615 / 0
     - 0
     - 2.86
     - `low-power stepping <lp.rst>`_, `power <power.rst>`_
   * - lp-2
     - lp-1 with tree branches along the spine on every net across a macro row
     - routed
     - +0.331 (flow)
     - 0
     - +0.059
     - not read
     - 0
     - 2.86
     - `low-power stepping <lp.rst>`_
   * - lp-4
     - spine branches only over 1,200 um, a repeater by a gate that drives one, port-register arrival step in the routed repair
     - routed, power alone
     - +0.086 (flow)
     - 0
     - +0.083
     - not read
     - 0
     - 2.86
     - `low-power stepping <lp.rst>`_
   * - lp-5
     - inferred gates of one enable joined over 16 flops before the tree
     - routed, power alone
     - +0.160 (flow)
     - 0
     - +0.092
     - 1397 / 0
     - 0
     - 2.86
     - `low-power stepping <lp.rst>`_
   * - lp-6
     - spine reach of 500 um for nets that feed leaves, arrival step on the ungated tree only
     - routed, power alone
     - +0.069 (flow)
     - 0
     - +0.089
     - 1536 / 0
     - 0
     - 2.86
     - `low-power stepping <lp.rst>`_
   * - lp-7
     - lp-6 with a second round of routed repair
     - routed, 20 sign-off checks and power alone
     - +0.196 (flow)
     - 0
     - +0.089
     - 1536 / 0
     - 0
     - 2.86
     - `low-power stepping <lp.rst>`_
   * - fdl_lp sign-off
     - lp-7's layout, whole sign-off with the lock compared, then the release check; a clean build of commit 30289f9 gave the same final DEF
     - whole sign-off and release check of fdl_lp
     - +0.196 (sign-off)
     - 0
     - +0.089 (60 ps)
     - 1536 / 0
     - 0
     - 2.86
     - `fdl_lp sign-off <signoff_lp.rst>`_, `low-power stepping <lp.rst>`_
   * - release 1.2
     - commit 4debabb from a fresh clone and an empty build folder, the four levels; final DEFs the same files as release 1.1's and lp-7's
     - release sign-off of fdl, fdl_eco, fdl_rev2 and fdl_lp, one at a time, against the record
     - +0.172, +0.111, +0.100, +0.196 (sign-off)
     - 0
     - +0.099 (40 ps), +0.094, +0.094, +0.089 (60 ps)
     - not read
     - 0
     - 2.87, 2.93, 2.93, 2.86
     - `release 1.2 <signoff_release12.rst>`_
   * - g3-t1
     - derivative fdl_g3, revision 2 at GROUPS = 3 before the read-back patch (working tree ahead of commit 2279930): gated synthesis, its own floorplan, outline sized from the netlist
     - placement
     - -1.403
     - -18.890
     - n/a
     - n/a
     - n/a
     - 3.69
     - `fdl_g3 first pass <g3.rst>`_
   * - g3-t2
     - COEF read-back registered in two stages (derivative RTL patch, commit 2279930); outline sized and declared on this netlist and placement
     - routed; whole sign-off stopped in DRC, electrical failed on the SRAM clock root's fanout (12 of 8)
     - +0.111 placed, +0.407 routed
     - 0
     - +0.093
     - 160 / 0
     - 0
     - 3.70
     - `fdl_g3 first pass <g3.rst>`_
   * - g3-1a
     - spare islands, the base's pins scaled to the new die, outline fixed
     - placement, stopped in the tree stage
     - -1.139
     - -15.951
     - n/a
     - n/a
     - n/a
     - 3.71
     - `fdl_g3 first pass <g3.rst>`_
   * - g3-t4
     - band fences on lane columns 3 to 5 in the first global placement (commit 9a7dfad)
     - placement
     - -0.133
     - -0.133
     - n/a
     - n/a
     - n/a
     - 3.71
     - `fdl_g3 first pass <g3.rst>`_
   * - g3-1
     - first full pass of fdl_g3 at commit 1a61760: g3-t4's placement, SRAM clock roots split by column, two rounds of routed repair
     - GDS, project checks, two-step proof, whole sign-off: SIGNOFF FAIL, 27 passed, power, ir and record failed (listed)
     - +0.420 (sign-off)
     - 0
     - +0.066 (60 ps, shift fast)
     - 13 / 0
     - 0
     - 3.71
     - `fdl_g3 first pass <g3.rst>`_
   * - g3-r1
     - record run of fdl_g3 on g3-1's layout with the changed lock, the step limit from the pace, and no pending row (working build of commit 1f53f05, rebuilt from placement byte for byte); CI in a clean clone rebuilt the same final DEF
     - whole sign-off with --record: SIGNOFF PASS fdl_g3, 29 passed; power 105.83 mW, drop 0.097%
     - +0.420 (sign-off)
     - 0
     - +0.066 (60 ps, shift fast)
     - 13 / 0
     - 0
     - 3.71
     - `fdl_g3 closure <g3.rst>`_
   * - release 1.3
     - commit c322a70 from a fresh clone and an empty build folder, the five levels; final DEFs the same files as release 1.2's and g3-1's
     - release sign-off of fdl, fdl_eco, fdl_rev2, fdl_lp and fdl_g3, one at a time, against the record
     - +0.172, +0.111, +0.100, +0.196, +0.420 (sign-off)
     - 0
     - +0.099 (40 ps), +0.094, +0.094, +0.089, +0.066 (60 ps)
     - not read
     - 0
     - 2.87, 2.93, 2.93, 2.86, 3.71
     - `release 1.3 <signoff_release13.rst>`_
