include = ["signoff/fdl.limits.toml", "signoff/fdl.feeds.toml", "signoff/fdl.common.toml", "signoff/fdl.workload.toml"]
name = "fdl_rev2"
# Revision 2 names the patched RTL and bench, which make copies into build/rev2/src (make rev2-src).
design = "eco/rev2/design.json"

[vars]
layout = "build/rev2/layout/final"
start = "build/eco/final"

[files]
# A fresh synthesis of the patched RTL (make rev2-synth): equivalence is judged against it, since the
# function changes.
synth = "build/rev2/synth/fdl.v"
def = "$layout.def"
gds = "$layout.gds"

# The ECO revision's constraints, which revision 2 keeps: hold uncertainty 0.06 ns, transition limit 0.8 ns.
[[mode]]
name = "func"
sdc = ["constraints/fdl_func.sdc", "constraints/fdl_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdl_shift.sdc", "constraints/fdl_eco.sdc"]

# Logic is not kept, since the function changes; equivalence with the patched RTL's synthesis stands in
# for it. The new registers hang on existing leaves of the clk tree, which the clock_tree item counts as
# a change of its sinks, so they are excepted from it.
[frozen]
start = "$start.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_core_regs.drops*"]
reason = "the sixteen DROPS registers are new sinks on existing leaves of the ungated clk branch of the core registers; no tree buffer is added, moved or resized"

# Revision 2 may add, resize, move or remove 0.5% of its start's instances. The start's count is fdl_eco's
# placed_cells (standard cells without fill), which is this layout's placed_cells less the cells added
# plus those removed.
[[goal]]
figure = "rev2_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 0.5
