# Gavdos-FDL

`fdl` is the frequency-dependent line unit of a real-time grid simulator's network solver. Every 5 us step it takes the terminal voltages and currents of one six-conductor double-circuit line at both ends, convolves its own history of waves and voltages with programmable propagation and admittance taps in two MAC groups of twelve lanes, and returns twelve history currents within 24 cycles of the 128 MHz core clock. It is one flat block in IHP SG13G2 with ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, an AHB-Lite slave on a 50 MHz fabric clock, and full scan.

![Routed layout of fdl](doc/layout.png)

The picture is the routed layout of the clean rebuild at commit e60377b, drawn by `flow/final_picture.tcl` (SRAM rows on the east, lane bands between them, the spine on the west). `doc/placed.png` shows its placement.

## Status

**Signed off.** `make signoff` on a clean checkout of commit e60377b rebuilt the block from synthesis to GDS, passed the project's own checks and ended SIGNOFF PASS, with all 29 sign-off checks passed in modes func and shift at the slow, typical and fast corners. That run wrote its figures to `runs/signoff.csv` (`--record`), so its record check compared nothing. Against the figures recorded from the same layout before it, only power moved, by 0.6%. The RTL is frozen (see below). The hold and transition ECO revision is not started. `runs/` has the table of runs and their records, and `runs/signoff_clean_rebuild.rst` the report lines of the last whole sign-off.

Figures are from `make signoff` on a clean checkout of commit e60377b unless the source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Step time (`bench_max_step_cycles`) | 600 cycles | 520 | bench, RTL and gate netlists |
| Latency (`bench_max_latency_cycles`) | 24 cycles | 17 | bench, RTL and gate netlists |
| Setup WNS, every mode and corner, 5% OCV, 0.25 ns | >= 0 | +0.237 ns (func, slow) | sign-off slack |
| Hold WNS, every mode and corner, 40 ps | >= 0 | +0.133 ns | sign-off slack |
| Data-net transition | 1.2 ns | no pin over | sign-off electrical |
| Clock-net transition (own check, every tree pin) | 0.5 ns | 0.399 ns slow, 0.164 ns fast | `make check-clock-slew` |
| Hold buffers | < 2% of cell area | 0.76% | `make check-hold-buffers` |
| Static IR drop per rail, 200 um TopMetal2 feed pitch | 3% | 0.101% | sign-off ir |
| Utilization (cells and SRAMs over core), 5:4 | 66% | 66.06% planned, 64.8% routed | floorplan log and sign-off placement |
| Router DRC, antennas, LVS, KLayout DRC | 0 | 0 each | sign-off routing, antenna, lvs, drc |
| Scan chains (own shift simulation of the routed netlist) | 16 chains, every flop | 16 chains, 8,830 flops | `make scan-shift` |
| Power on the steady workload | none | 91.7 mW | sign-off power |
| Equivalence of the synthesized and routed netlists to the RTL | proof | proved | `make equiv` in CI, commit cf98c5a |
| Coverage (lines, branches) | 90% | pass | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, 2 survivors | sign-off mutants |

Sign-off's own timing is flat timing here, because the block is one level.

## RTL freeze

The RTL is frozen as of commit 6ef1bf0, its last change. From then on an RTL change needs a reason from a report, a review or a failing test. The outline that 66% utilization at 5:4 gives for the frozen netlist:

| Item | Value |
|---|---|
| Synthesized standard cells (GROUPS = 2) | 81,293 cells, 1,121,736 um2 |
| Scan swap | 8,830 flops, +128,169 um2 |
| Placed cells, estimated (x 1.18) | 1,474,889 um2 |
| SRAMs | 10, 1,501,024 um2 |
| Core | 2374.08 x 1897.56 um, 4,504,989 um2 |
| Die | 2389.44 x 1912.68 um, 4,570,234 um2 |

## Using the repository

The tools the project needs are the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator, Yosys, the team's synthesis, layout, simulation and equivalence tools (versions and the step each runs are in `tools/README.rst`), and the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS from it is signed off.

| Command | Does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off of the bench, coverage and mutants, the flow at full size to the routed layout, early sign-off on the placed layout, the floorplan check, the routed layout's reports, and equivalence of the routed netlist |
| `make synth`, `place`, `cts`, `route`, `repair_routed`, `finish`, `views` | the flow stage by stage; each stage saves a database in `build/pnr` |
| `make signoff` | rebuilds everything, runs the project's own checks and the whole sign-off, and records the sign-off figures in `runs/signoff.csv` |
| `make bench` | the testbench through the sign-off command |

`build/` may be a link to a cache folder, and every result rebuilds from the committed files. A miss that is not closed is listed with its figure in `signoff/pending`, which CI and the sign-off read. The file is absent while nothing is open.

## Documents

- `doc/specification.rst`: the function, schedule, memories, clocking, resets and the physical plan.
- `doc/interface.rst`: ports, link framing, register map and every race outcome.
- `doc/floorplan.rst`: outline, macro rows, bands, grid and pins, with their derivation.
- `doc/integration.rst`: clocks, resets, power feed and hand-off views for the chip.
- `doc/design_review.rst`: review findings and the test or run covering each.
- `runs/`: the table of layout runs and the records of the runs that decided something.
- `tb/README.rst`: the testbench runs and checks. `model/README.rst`: the reference model.
