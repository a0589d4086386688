include = ["signoff/fdl_lp.limits.toml", "signoff/fdl.feeds.toml", "signoff/fdl.common.toml"]
name = "fdl_lp"
# The low-power stepping has revision 2's function: the patched RTL and bench, which make copies into
# build/rev2/src (make rev2-src).
design = "eco/rev2/design.json"

[vars]
layout = "build/lp/pnr/final"
start = "build/rev2/layout/final"

[files]
# The synthesis with inferred clock gates (make lp-synth), from which the layout was built.
synth = "build/lp/synth/fdl.v"
def = "$layout.def"
gds = "$layout.gds"

# The ECO revision's constraints: hold uncertainty 0.06 ns, transition limit 0.8 ns.
[[mode]]
name = "func"
sdc = ["constraints/fdl_func.sdc", "constraints/fdl_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdl_shift.sdc", "constraints/fdl_eco.sdc"]

# The stepping replaces fdl_rev2 on the chip's floorplan, so its die and its pins, their shapes and
# their order stay those of fdl_rev2. Cells, placement and the clock tree are built anew.
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "fdl_lp is a drop-in for fdl_rev2: the chip keeps its floorplan, so the die, the ports and every pin shape stay as in fdl_rev2's final layout"
