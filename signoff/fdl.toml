include = ["signoff/fdl.limits.toml", "signoff/fdl.feeds.toml", "signoff/fdl.common.toml", "signoff/fdl.workload.toml"]
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/fdl.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdl_shift.sdc"]
