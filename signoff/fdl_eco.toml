include = ["signoff/fdl.limits.toml", "signoff/fdl.feeds.toml", "signoff/fdl.common.toml", "signoff/fdl.workload.toml"]
name = "fdl_eco"
design = "design.json"

[vars]
layout = "build/eco/final"
base = "build/pnr/final"

[files]
synth = "build/synth/fdl.v"
def = "$layout.def"
gds = "$layout.gds"

# The ECO revision's hold uncertainty (0.06 ns) and transition limit (0.8 ns) are the specification's, set in
# fdl_eco.sdc, against which slack and electrical judge. The sdc check still holds them only to the locked
# bars of fdl.limits.toml, which no configuration can tighten.
[[mode]]
name = "func"
sdc = ["constraints/fdl_func.sdc", "constraints/fdl_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdl_shift.sdc", "constraints/fdl_eco.sdc"]

[frozen]
start = "$base.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The ECO may add, resize, move or remove 3% of the base's instances. The base's count is its
# placed_cells (standard cells without fill, as scripts/eco_changes.py counts them), which is the ECO
# layout's placed_cells less the cells it added plus those it removed. A cell that was resized and
# moved counts in both figures.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 3.0
