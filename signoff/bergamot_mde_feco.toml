include = ["signoff/bergamot_mde.limits.toml", "signoff/bergamot_mde.common.toml"]
design = "$build/feco/src/design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/feco/synth/bergamot_mde.v"
def = "$build/feco/feco.def"
gds = "$build/feco/bergamot_mde.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "12.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Revision 1.1 adds a register and its logic, so neither the logic nor the clock tree of the 12.0 ns
# revision can stay as it was; every start cell keeps its place.
[frozen]
start = "$build/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "period_ns"
max = 12.0

[power]
workload = "+test=workload +cases=workload +period_ns=12.0"

# The testbench of revision 1.1 must fail on the 12.0 ns revision's layout, which lacks the change.
[[fault]]
name = "without_change"
build = "cp build/flow/eco/eco.def build/flow/feco/feco.def"
fails = "gatesim"
