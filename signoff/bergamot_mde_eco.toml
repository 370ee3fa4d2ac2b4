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

# The workload's frames at 12.0 ns (make power-window).
[power]
workload = "+test=workload +cases=workload +period_ns=12.0"
from_ns = 354.0
to_ns = 417306.0

# 85% of release 1.1's 12.0 ns revision in the same window, 176.714 mW ('signoff run --only power'
# on a build of 6ad5c89; runs/power-1.rst)
[[goal]]
figure = "power_mw"
max = 150.20
