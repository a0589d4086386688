include = ["signoff/fdl_g3.limits.toml", "signoff/fdl_g3.feeds.toml", "signoff/fdl.common.toml"]
name = "fdl_g3"
# The derivative names its own copy of the sources: the released RTL with the revision 2 patch and the
# derivative's patches, which make copies into build/g3/src (make g3-src).
design = "g3/design.json"

[vars]
layout = "build/g3/pnr/final"

[files]
# The synthesis with inferred clock gates at GROUPS = 3 (make g3-synth), from which the layout is built.
synth = "build/g3/synth/fdl.v"
def = "$layout.def"
gds = "$layout.gds"

# The ECO revision's constraints: hold uncertainty 0.06 ns, transition limit 0.8 ns.
[[mode]]
name = "func"
sdc = ["constraints/fdl_func.sdc", "constraints/fdl_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdl_shift.sdc", "constraints/fdl_eco.sdc"]
