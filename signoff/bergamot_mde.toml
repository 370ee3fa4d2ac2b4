include = ["signoff/bergamot_mde.limits.toml", "signoff/bergamot_mde.common.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/bergamot_mde.v"
def = "$build/route/route.def"
gds = "$build/final/bergamot_mde.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
