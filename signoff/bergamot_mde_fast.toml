include = ["signoff/bergamot_mde.limits.toml", "signoff/bergamot_mde.common.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/synth/bergamot_mde.v"
def = "$build/route/route.def"
gds = "$build/final/bergamot_mde.gds"

# the base layout at 10.0 ns, cfg_clk at 20.0 ns; the I/O delays stay in ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[goal]]
figure = "period_ns"
max = 10.0

# The workload's frames at 10.0 ns (make power-window).
[power]
workload = "+test=workload +cases=workload +period_ns=10.0"
from_ns = 295.0
to_ns = 347755.0

# recorded, with no bound
[[goal]]
figure = "power_mw"
