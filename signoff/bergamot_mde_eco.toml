include = ["signoff/bergamot_mde.limits.toml", "signoff/bergamot_mde.common.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/bergamot_mde.v"
def = "$build/eco/eco.def"
gds = "$build/eco/bergamot_mde.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "12.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "$build/route/route.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 12.0

[power]
workload = "+test=workload +cases=workload +period_ns=12.0"
