# Gavdos-FDL

`fdl` is the frequency-dependent line unit of a real-time grid simulator's network solver. Every 5 us step it takes the terminal voltages and currents of one six-conductor double-circuit line at both ends, convolves its own history of waves and voltages with programmable propagation and admittance taps in two MAC groups of twelve lanes, and returns twelve history currents within 24 cycles of the 128 MHz core clock. It is one flat block in IHP SG13G2 with ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, an AHB-Lite slave on a 50 MHz fabric clock, and full scan.

![Routed layout of fdl](doc/layout.png)

The picture is the routed base revision of the release build of commit 6b30b87, drawn by `flow/final_picture.tcl` (SRAM rows on the east, lane bands between them, the spine on the west). `doc/placed.png` shows its placement, and `doc/layout_lp.png` the low-power stepping fdl_lp from the clean build of commit 30289f9. fdl_eco and fdl_rev2 look the same at this scale; the release build of b82fc06 gives the same base layout. `doc/layout_g3.png` shows the derivative fdl_g3 as closed and released in 1.3 (run g3-1, commit 1a61760, whose final DEF the release build gave again): six SRAM rows, three lane bands, the spine on the west.

## Status

**Release 1.3 is declared at commit c322a70: `fdl`, `fdl_eco`, `fdl_rev2`, the low-power stepping `fdl_lp` and the derivative `fdl_g3`.** The first chip should use fdl_lp, and the second chip, with its 4 us step, fdl_g3 (`doc/integration.rst`). Record: `runs/signoff_release13.rst`.

- A fresh clone of commit c322a70 with no build folder ran `make signoff SIGNOFF_FLAGS=--release` in 132.8 minutes: it rebuilt the five levels from synthesis to GDS with their hand-off views, passed every project check and the five proofs of the routed netlists, and ended with SIGNOFF PASS for each level in a release run, one at a time, with the lock compared and the figures compared with `runs/signoff.csv`: fdl 30 checks passed, fdl_eco 31, fdl_rev2 31, fdl_lp 31 and fdl_g3 30.
- The five final DEFs of that build are the same files, byte for byte, as those that the record runs signed off: release 1.2's for the four released levels (whose records come from release 1.1's record runs and fdl_lp's lp-7 and 4debabb record runs), and run g3-1's for fdl_g3, whose record run g3-r1 gave SIGNOFF PASS fdl_g3, 29 checks passed, with the kit's extra DRC rules (working build of commit 1f53f05; its rows are what commit c322a70 adds). The release runs leave the kit's extra DRC rules out, as for a release of over 10,000 cells.
- fdl_g3 is revision 2 at GROUPS = 3, with three MAC groups and twelve SRAMs, for a second chip whose solver steps every 4 us (512 cycles). Its sources are a copy that make builds from the released RTL with revision 2's patches and its own (`g3/`), and its layout has a floorplan of its own on the released scripts, with the outline declared at RTL freeze (section RTL freeze) and held by a locked goal. Its closed layout is that of run g3-1 (commit 1a61760), which the flow at its pinned 8 threads builds again byte for byte. Records: `runs/g3.rst` (sections First full pass to Closure) and `runs/power.rst`.
- fdl_lp meets its power goal (89.49 mW against 89.9 mW; fdl_rev2 99.90 mW) and holds its port registers within 50 ps of fdl_rev2's arrival. It misses the aim of 85 mW (section Open and not checked). fdl_g3 draws 105.83 mW on its own workload at the 512-cycle pace.
- Commits after c322a70 change records, documents, `tools/README.rst` and the CI script only. CI's clean build of commit d779ce7 gave the five released final DEFs byte for byte.

Release 1.2 (commit 4debabb, the first four levels) builds the same four layouts, and its record is `runs/signoff_release12.rst`.
Release 1.1 (commit b82fc06, `fdl`, `fdl_eco` and `fdl_rev2`) and release 1.0 (commit 6b30b87, `fdl` and `fdl_eco`) stay as released and buildable. Their records are `runs/signoff_release11.rst` and `runs/signoff_release.rst`.

The RTL, the base revision's constraints and flow scripts, its clock tree and its routed database are frozen for the ECO revision. The ECO revision is a scripted stage on the base's routed database (`eco/`), with its own constraints and sign-off configuration. Revision 2 adds the dropped-step count DROPS at 0x0028 and ID revision 0x02 as a functional ECO on fdl_eco's routed database (`eco/rev2/`, record in `runs/rev2.rst`). The released sources stay as they are: the RTL, bench and model changes are patches that make applies to a copy in `build/rev2/src`, and every product of revision 2 is built from that copy. The low-power stepping fdl_lp builds revision 2's patched copy again with clock gates inferred in synthesis, and lays it out with the released flow on fdl_rev2's die, macro places, pins and grid (`lp/`, records in `runs/lp.rst` and `runs/power.rst`). The chip should use fdl_lp (`doc/integration.rst`).

Figures of fdl, fdl_eco and fdl_rev2 are from the release 1.1 build of commit b82fc06, whose layouts the release 1.2 and 1.3 builds gave again; their release runs and project checks gave the same figures (`runs/signoff_release12.rst`, `runs/signoff_release13.rst`). Figures of fdl_lp are from the whole sign-off of lp-7 and its flow reports and project checks (`runs/signoff_lp.rst`, `runs/lp.rst`), and the release 1.2 and 1.3 builds, whose fdl_lp layout is lp-7's, gave the same figures in their release runs and project checks. Figures of fdl_g3 are from g3-r1 and g3-1, and the release 1.3 build gave the same figures.

| Target | Limit | fdl | fdl_eco | fdl_rev2 | fdl_lp | fdl_g3 | Source |
|---|---|---|---|---|---|---|---|
| Power on the steady workload, typical corner | fdl_lp: at most 89.9 mW, aim 85 mW | 99.7 mW | 99.6 mW | 99.9 mW | 89.49 mW | 105.83 mW on its run at the 512-cycle pace (no goal) | sign-off power; `runs/power.rst` |
| Step time (`bench_max_step_cycles`) | 600 cycles; fdl_g3 472 | 520 | 520 | 520 | 520 | 352 (goal 472, the bench's own limit 472) | sign-off bench, RTL and gate netlists |
| Latency (`bench_max_latency_cycles`) | 24 cycles | 17 | 17 | 17 | 17 | 16 | sign-off bench, RTL and gate netlists |
| Setup WNS, every mode and corner, 5% OCV, 0.25 ns | >= 0 | +0.172 ns (func, slow) | +0.111 ns (func, slow) | +0.100 ns (func, slow) | +0.196 ns (func, slow) | +0.420 ns (func, slow) | sign-off slack |
| Hold WNS, every mode and corner | >= 0 | +0.099 ns at 40 ps (fast) | +0.094 ns at 60 ps (fast) | +0.094 ns at 60 ps (fast) | +0.089 ns at 60 ps (fast) | +0.066 ns at 60 ps (shift, fast) | sign-off slack |
| Data-net transition | 1.2 ns (fdl), 0.8 ns (the others) | 1.075 ns worst | 0.680 ns worst | 0.701 ns worst | 0.738 ns worst | 0.672 ns worst (flow's final report); sign-off electrical passed | sign-off electrical; `make eco-check`, `make rev2-check`, the lp flow's final report |
| Clock-net transition, every tree pin | 0.5 ns | 0.477 ns slow, 0.347 ns fast | 0.476 ns slow, 0.338 ns fast | 0.474 ns slow, 0.339 ns fast | 0.483 ns slow, 0.369 ns fast | 0.297 ns slow, 0.157 ns fast | `make check-clock-slew`, `eco-check`, `rev2-check`, `lp-check` |
| Port registers' mean clock arrival, func, against fdl_rev2 | fdl_lp: 50 ps at slow and fast | - | - | clk 1.836 / 0.849 ns, hclk 0.470 / 0.202 ns | clk +38 / -12 ps, hclk -4 / 0 ps (slow / fast) | - | `make lp-port-arrival` |
| Hold cells | < 2% of cell area | 1.08% | 1.18% | 1.19% | 0.97% | 0.98% | `make check-hold-buffers`, `eco-check`, `rev2-check`, `lp-check` |
| Instances added, resized, moved or removed | fdl_eco 3% of fdl's 101,523; fdl_rev2 0.5% of fdl_eco's 102,039; none for fdl_lp | - | 686, 0.68% (sign-off's goal reads 0.75%, counting 73 resized cells that also moved twice) | 211, 0.21% (206 added, 5 resized in place, none moved or removed) | laid out anew | laid out anew | `make eco-changes`, `make rev2-changes`, sign-off goals |
| Die, pins and pin order against fdl_rev2 | same | - | - | - | same (sign-off frozen: ports, pins, pin order, outline) | own die; fdl's pins in their order on the same edges, moved in proportion | sign-off frozen |
| Die area (outline frozen at RTL freeze) | 4,569,000 to 4,571,500 um2 | 4,570,234 um2 | 4,570,234 um2 | 4,570,234 um2 | 4,570,234 um2 | 5,873,866 um2 (goal 5,872,500 to 5,875,000) | sign-off goal `die_area_um2` |
| Static IR drop per rail, 200 um TopMetal2 feed pitch | 3% | 0.118% | 0.118% | 0.118% | 0.097% | 0.097% (its own feed points; block share 2%) | sign-off ir |
| Utilization (cells and SRAMs over core), 5:4 | 66% | 66.06% planned, 64.97% routed | 65.07% routed | 65.13% routed | 64.65% routed | 65.96% planned, 65.08% routed | floorplan log, sign-off placement |
| Router DRC, antennas, LVS, KLayout DRC | 0 | 0 each | 0 each | 0 each | 0 each | 0 each | sign-off routing, antenna, lvs, drc |
| Scan chains, shift of the routed netlist | 16 chains, every flop | 16 chains, 8,830 flops | 16 chains, 8,830 flops | 16 chains, 8,846 flops, none on chain 15 added | 16 chains, 8,846 flops | 16 chains, 12,065 flops (71 of them spare) | `make scan-shift`, `eco-check`, `rev2-check`, `lp-check` |
| Abstract and timing views | ports, sides, layers and pin order kept; obstructions on Metal1 to Metal5; supply pins on TopMetal1; no TopMetal2 | - | - | - | LEF equal to fdl_rev2's but for antenna figures | 25 checks pass against fdl_lp's views, scan outputs allowed | `make lp-lef`, `g3-views-check` |
| Equivalence of the routed netlist | proof | proved against the RTL | proved against the RTL | proved against the patched RTL | proved against the patched RTL in two steps: synthesized against the RTL, routed against synthesized, register by register | proved against the derivative's RTL in two steps: synthesized against the RTL, routed against synthesized with registers free | `make equiv`, `rev2-equiv`, `lp-equiv` (team tool), sign-off equiv |
| Clock gates | fdl_lp: sg13g2_slgcp_1, test enable on scan_en, none behind a group or SRAM gate, at most 5 flops or leaf buffers | 12 (RTL) | 12 | 12 | 12 and 155 inferred (520 in synthesis, joined by enable) | 15 (RTL) and 167 inferred (549 in synthesis, joined by enable) | synthesis report, `runs/lp.rst` |
| Clock insertion, clk registers, slow | none; aim 20% over the floor (1.38 ns, fdl_g3 1.44 ns) | 1.676 to 2.125 ns (54% over) | same tree | same tree buffers | 1.730 to 2.300 ns (67% over) | 1.972 to 2.482 ns (72% over its 1.44 ns floor) | `make clock-report`, `lp-clock-report`, `g3-clock-report` |
| SRAM clock lead | 0.45 ns within 0.1 ns | 0.42 to 0.48 ns | same | same | 0.40 to 0.47 ns | 0.41 to 0.51 ns | routed repair report |
| Coverage (lines, branches) | 90% | 99.8%, 98.9% | same RTL and bench | 99.8%, 99.0% (patched) | same RTL and bench as fdl_rev2 | 99.5%, 96.9% (derivative's copy) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, 2 survivors | same | 29 of 30, 19 of 20, the same 2 survivors | same RTL and bench as fdl_rev2 | 28 of 30, 19 of 20, 3 survivors | sign-off mutants |
| Bench at GROUPS = 1 and 3 | 1,024 and 352 cycles | 1,024 and 352 | - | - | - | - | `make bench-groups` in CI |
| Synthesized standard cells | fdl_g3: under the 150,000 that sign-off fits (locked ceiling 232,000) | - | - | - | 76,007 | 109,876 (73%) | synthesis report, `runs/g3.rst` |
| Spare cells, counted on the routed layout | fdl_g3: islands on a regular pitch, about 0.5% of cell area | none | none | none | none | 71 islands, 710 cells, 0.51% | `make g3-check-spares` |

Figures of fdl_g3 are from its record run g3-r1 on the layout of run g3-1 (commit 1a61760, rebuilt the same at later commits) and from g3-1's flow reports and project checks (`runs/g3.rst`). Its worst setup path, the 48-bit accumulate of a lane, is in `runs/g3_worst_setup.rpt`.

Sign-off's own timing is flat timing here, because the block is one level. The worst paths of release 1.0's base are in `runs/release_fdl_worst_setup.rpt` and `runs/release_fdl_worst_hold.rpt`, those of its ECO revision in `runs/release_fdl_eco_worst_setup.rpt` and `runs/release_fdl_eco_worst_hold.rpt`; release 1.1 gives the same layouts. fdl_rev2's worst setup path is the new count's carry chain (`runs/rev2.rst`).

### Open and not checked

- fdl_g3's mutant 7 (history 4 read also while source 5 is issued) survives, beside the released levels' two. Closure found that it changes only reads that no output uses, which sign-off sets aside when its analysis finishes, and on fdl_g3 that analysis does not finish. The bench may not reach inside the unit, so no port test can see it.
- fdl_g3's bands are fenced by lane column in the first global placement only. Inside a band a column spreads over the band's width, and in the spine the columns of a band spread over 180 to 840 um; no column was placed under its own tap bits. Closure built no new placement, because g3-1 met timing with +0.420 ns.
- fdl_g3's outline was sized and declared on trial g3-t2, a placement without fences, spares or the scaled pins. g3-1 placed at -0.133 ns on it and routed at +0.420 ns and 65.08%, and the outline is now a locked goal.
- fdl_g3's routed netlist is proved in two steps, the second with registers free, because its 71 spare flops have no partner in the synthesized netlist. A copy with one gate changed ends that step in exit 2, no answer, not exit 1 (a failure either way); closure did not try the broken copy again. The direct proof against the RTL had 2,067 points undecided after 20 minutes.
- fdl_g3's clk tree reaches its registers 37% to 72% over its 1.44 ns floor (fdl 21% to 54%), and its latest register lies 1,982 um from the pin, so the tree's balance and not the distance sets the latency. No check failed on it, so no new tree was built. In the derivation the port's 0.06 ns, taken from fdl, measures 0.09 ns on g3-1 and is mostly wire, so the port and wire rows may count some wire twice, in fdl's floor too. On fdl's release layout the hclk registers lie within 735 um of the pin, not the 814 um that the Floorplan document gives, and the 814 um was not traced. `scripts/repeated_wire.tcl` runs only in the team's layout tool.
- fdl_g3's AHB outputs are driven by sg13g2_buf_1, so its views give them a load limit of 0.3 pF against fdl_lp's 1.2 pF; the 50 fF port load of the constraints let the flow keep them. Its clock-to-output delays are about 0.5 ns longer than fdl_lp's at the slow corner, with the later tree.
- The timing views of every level are written in mode func, so they hold no arc for the scan outputs, scan_en, test_mode or scan_in, and the chip cannot time scan shift across the block from them. `make g3-views-check` allows the 16 scan outputs by name for that reason. It does not compare the views' load and transition limits, pin capacitances or delays with a timing run, nor the LEF's pins with the DEF or GDS.

- CI routes the five levels and takes 1,344 s on an idle machine of 15 cores (run ci-24, commit d779ce7, a clean clone with an empty HOME, 43 steps), against the aim of 30 minutes, and took 1,750 s beside a whole sign-off run (run ci-22, commit 409b66a, 41 steps). fdl_lp's routing waits for revision 2's layout, whose pins it takes, so the chain of the base, the ECO revision, revision 2 and fdl_lp is its critical path.
- The release builds of 1.2 and 1.3 ran release runs only. The record rows of fdl, fdl_eco and fdl_rev2 come from release 1.1's record runs of the same layouts, fdl_lp's from its record runs of lp-7 and of commit 4debabb, and fdl_g3's from g3-r1 in the working build, not in a clean clone; the release build's DEF of each level is the same file as its record run's. The stepping's plan had `make signoff` run two sign-offs at a time; it runs one, as the build machine's notes ask.

- fdl_lp meets the power goal of 89.9 mW by 0.41 mW and misses the aim of 85 mW. What is left lies in the banks without a load enable (u_combiner.inputs and sums, u_coef.taps, u_history.samples, 1,093 flops), in the MAC groups, whose gates are open for most of the workload, and in the setup repair's buffers, which draw 1.7 mW more than in fdl_rev2. Gating the first needs an enable in the RTL that the proof against revision 2 can follow, and that was not tried (`runs/lp.rst`).
- fdl_lp's clk tree is not shorter than fdl_rev2's: the latest register comes at 2.300 ns at the slow corner against 2.122 ns. The port registers are held to fdl_rev2's mean arrival, and with them the depth of the tree.
- fdl_lp's port registers are held to fdl_rev2's arrival by a step in the routed repair that moves gates in front of the latest of them to earlier nets of the ungated tree, judged on the extraction from before the moves. The margin at the slow corner is 12 ps of the 50 ps.
- After fdl_lp's routing no cell was made smaller: power recovery on the routed database changed no cell in a trial, so the flow does not run it.
- fdl_lp's routed netlist is proved against the patched RTL in two steps, not directly: the direct proof reached no verdict in 28 minutes, since the layout's joined gates no longer match the synthesis's hints one for one, and that was not traced further. The synthesized netlist is proved against the RTL with the hints, and the routed netlist against the synthesized one in mode strict, register by register, in 5 s (`tools/README.rst`). Both steps fail on a copy with one gate's enable moved.

- The clk tree reaches its registers 54% over the floor that the die's size, the MAC group's clock gate and four fanout levels set, against an aim of 20%. Three attempts are recorded in `runs/clock_tree.rst`, and the best is kept. It is 28% shorter than the tree it replaced.
- The worst clock-net transition is 0.477 ns against 0.5 ns, at one leaf buffer behind a MAC group's clock gate, and 0.483 ns in fdl_lp.
- Every leaf that clocks u_core_regs already has the eight sinks that the fanout limit allows, and the tree's buffers are frozen, so fdl_rev2's 16 count registers hang on the nearest other ungated clk leaves with a spare sink, on stubs of 300 to 730 um. Their skew (up to 0.4 ns between count bits) is why the count's carry chain is fdl_rev2's worst setup path.
- fdl_rev2 keeps the 28 cells of the ID's old revision-bit logic in place with no register behind them, because no start cell may be removed.
- The 60 ps hold uncertainty and 0.8 ns data transition of fdl_eco and fdl_rev2 are in their constraints, which sign-off's slack and electrical checks time against. The locked limits hold 40 ps and 1.2 ns, and a sign-off configuration cannot tighten them, so sign-off's own constraint check compares those constraints with the locked bars only. `make eco-check` and `make rev2-check` fail on a data transition over 0.8 ns.
- DRC did not check density. The release runs also left out the kit's extra DRC rules, as the command does for a release over 10,000 cells; the record runs of the same layouts ran them and passed. The block carries no metal fill and leaves density to the chip (`doc/integration.rst`).
- The SRAMs are black boxes in DRC and LVS.
- Sign-off's RTL check rests 1,397 of 29,515 compare points (1,396 of 29,563 in fdl_rev2; the MAC lanes' partial sums) on 20,000 random cycles, not on a proof. The equivalence tool proves the three routed netlists equal to their RTL in full.
- The router's checker skips some LEF58_ENCLOSURE rules, and held the clock nets that carry a non-default rule to the LEF's spacing, not to that rule's.
- Two mutants survive: the MAC group clock-gate enable held on, and the bridge's host_valid left without reset. Neither shows at the ports. The first changes power alone, and the second leads to an outcome that the Interface document allows. The bridge's own assertion catches the second in the RTL bench, but the sign-off command simulates mutants without assertions (`tb/README.rst`).
- Power is computed at the typical corner from activity without cell delays, so glitch power is left out.
- The timing models of the five levels are abstracts at the slow and fast corners, without crosstalk.
- `make signoff` runs one whole sign-off at a time, as the build machine's notes ask. Releases 1.0 and 1.1 ran two side by side.

## RTL freeze

The RTL is frozen as of commit 6ef1bf0, its last change. The outline that 66% utilization at 5:4 gives for the frozen netlist is the flow's setting and the specification's outline goal:

| Item | Value |
|---|---|
| Synthesized standard cells (GROUPS = 2) | 81,293 cells, 1,121,736 um2 |
| Scan swap | 8,830 flops, +128,169 um2 |
| Placed cells, estimated (x 1.18) | 1,474,889 um2 |
| SRAMs | 10, 1,501,024 um2 |
| Core | 2374.08 x 1897.56 um, 4,504,989 um2 |
| Die | 2389.44 x 1912.68 um, 4,570,234 um2 |

The derivative fdl_g3's sources are frozen at their last patch, `g3/rtl_readback.patch` of commit 2279930, which registers the COEF read-back in two stages. Its RTL is the released RTL with revision 2's patches and `g3/rtl.patch` (GROUPS = 3, ID 0x46440203) and that patch. Its bench patch changed after the freeze (commit df3bd2b, the step limit from the pace), which leaves the RTL and the netlist as they were. A later change to the derivative's RTL patches needs its reason from a report, a review or a failing test. Its outline comes from the same rule, on its gated netlist of the frozen sources (the floorplan stage's log of g3-1), and is the locked goal `die_area_um2` of 5,872,500 to 5,875,000 um2:

| Item | Value |
|---|---|
| Synthesized standard cells (GROUPS = 3, gated) | 109,876 cells, 1,541,375 um2 |
| Scan swap | 11,994 flops, +174,095 um2 |
| Placed cells, estimated (x 1.18) | 2,024,254 um2 |
| SRAMs | 12, 1,801,229 um2 |
| Core | 2691.84 x 2154.60 um, 5,799,838 um2 |
| Die | 2707.20 x 2169.72 um, 5,873,866 um2 |

## Using the repository

The tools the project needs are the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator, Yosys, the team's synthesis, layout, simulation and equivalence tools (versions and the step each runs are in `tools/README.rst`), and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS from it is signed off.

| Command | Does |
|---|---|
| `make ci` | the test command (`scripts/ci.sh`): model self-checks, sign-off of the bench, coverage and mutants, the bench at GROUPS = 1 and 3, revision 2's and fdl_g3's benches, and all five levels at full size to their extracted, routed layouts, side by side: for each early sign-off on its own configuration and the proof of its last netlist; for fdl, fdl_lp and fdl_g3 the floorplan and scan check and the flow check (router violations, unrouted nets, unconstrained endpoints, slack), with early sign-off on the placed layout; for fdl_eco and fdl_rev2 their ECO stage's reports and instance shares, with early sign-off on that stage's layout |
| `make synth`, `place`, `cts`, `route`, `repair_routed`, `finish`, `views` | the base flow stage by stage; each stage saves a database in `build/pnr` |
| `make eco`, `eco-check`, `eco-changes` | the ECO revision in `build/eco`, its checks, and the list of changed instances |
| `make rev2`, `rev2-check`, `rev2-changes`, `rev2-equiv` | revision 2 in `build/rev2/layout`, its checks, its list of changed instances, and the proof of its netlist against the patched RTL |
| `make rev2-src`, `rev2-synth`, `rev2-model`, `rev2-bench` | the patched copy of the sources, its synthesis, the patched model's self-checks and the patched bench through the sign-off command |
| `make lp-synth`, `lp-place`, `lp`, `lp-views` | the low-power stepping: the gated synthesis of the patched RTL in `build/lp/synth`, and the flow on fdl_rev2's footprint in `build/lp/pnr` |
| `make lp-routed`, `lp-flow-check`, `lp-check`, `lp-port-arrival`, `lp-lef`, `lp-equiv`, `lp-equiv-synth`, `lp-equiv-placed` | its extracted layout without the GDS and the flow check on it, its project checks, its port registers' arrival against fdl_rev2's, its abstract against fdl_rev2's, and the proofs of its synthesized netlist against the patched RTL and of its routed (or placed) netlist against the synthesized one |
| `make g3-src`, `g3-model`, `g3-bench`, `g3-synth` | the derivative fdl_g3: its copy of the sources in `build/g3/src`, the model's self-checks on the cases for three groups, its bench through the sign-off command, and its gated synthesis |
| `make g3-place`, `g3-lanes`, `g3-routed`, `g3`, `g3-views`, `g3-picture`, `g3-feeds`, `g3-pins` | its flow in `build/g3/pnr` on its own floorplan (`g3/settings.tcl`) at 8 threads, where its lane columns lie, its extracted layout without the GDS, the GDS, its views, its feed points and its pin table `doc/pins_g3.csv` |
| `make g3-check`, `g3-flow-check`, `g3-views-check`, `g3-clock-report`, `g3-clock-distance`, `g3-equiv`, `g3-early`, `g3-signoff` | its project checks with the spare count and the flow check, its abstract and timing views against fdl_lp's, its insertion delays, its clock sinks and distances, the two-step proof of its routed netlist, and early or whole sign-off |
| `make views` | GDS, netlist, LEF, Liberty at slow and fast, SPEF and SDC of the five levels |
| `make clock-report`, `clock-distance`, `flow-check` | insertion delay and port-register skew per clock, corner and mode; each clock's sinks, gates and distances; the flow check of the base's routed layout |
| `make signoff` | rebuilds the five levels, runs the project's own checks, the five equivalence proofs and the whole sign-off of `fdl`, `fdl_eco`, `fdl_rev2`, `fdl_lp` and `fdl_g3`, one at a time (`SIGNOFF_JOBS`, 1 by default), and records their figures in `runs/signoff.csv`; with `SIGNOFF_FLAGS=--release` it compares them with the record instead |
| `make release-check` | `signoff run --release` on each level, one at a time, on what the last `make signoff` built |
| `make bench` | the testbench through the sign-off command |

A release is checked with `make release-check` after `make signoff`, because the release flag compares with the record and cannot write it; where the record already holds the figures of the same layouts, `make signoff SIGNOFF_FLAGS=--release` does both in one build, as for releases 1.2 and 1.3. `scripts/compare_gds.py` compares two builds' GDS streams, dates aside. `build/` may be a link to a cache folder, and every result rebuilds from the committed files. A miss that is not closed is listed with its figure in `signoff/pending`, which CI and the sign-off read. No miss is listed now, so the file is absent.

## Documents

- `doc/specification.rst`: the function, schedule, memories, clocking, resets and the physical plan.
- `doc/interface.rst`: ports, link framing, register map and every race outcome.
- `doc/floorplan.rst`: outline, macro rows, bands, grid, pins and clock tree, with their derivation.
- `doc/integration.rst`: the four levels and which one to use, clocks and insertion delays, resets, power feed, test and hand-off views for the chip, and a section for the chip that carries the derivative fdl_g3. `doc/pins_g3.csv`: fdl_g3's pin places, generated by `scripts/pin_table.py` (`make g3-pins`).
- `doc/design_review.rst`: review findings and the test or run covering each.
- `runs/`: the table of layout runs and the records of the runs that decided something, the release among them.
- `tb/README.rst`: the testbench runs and checks. `model/README.rst`: the reference model.
