# Load-order checker, rev A: sign-off configuration

include = ["signoff/load_order_checker.limits.toml", "signoff/load_order_checker.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/13_final.odb"
gds = "build/flow/13_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { budget_rev = "A" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload at 900 MHz
[power]
workload = "test=workload"
