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

# The workload's frames: from the clk edge that takes the first sample beat to the one that takes
# the last result beat (make power-window derives both from the run and holds these to them).
[power]
workload = "+test=workload +cases=workload"
from_ns = 368.75
to_ns = 434693.75

# 85% of release 1.1's base revision in the same window, 170.930 mW ('signoff run --only power' on
# a build of 6ad5c89; runs/power-1.rst)
[[goal]]
figure = "power_mw"
max = 145.29
