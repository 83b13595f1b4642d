# Load-order checker, rev A at the 950 MHz grade: sign-off configuration

# The grade's clock and budgets come first. signoff merges the included
# limits files ahead of the others, in the order listed, and for each key
# the first matching entry binds.
include = [
  "signoff/load_order_checker_950.limits.toml",
  "signoff/load_order_checker.limits.toml",
  "signoff/load_order_checker.common.toml",
]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/13_final.odb"
gds = "build/flow/13_final.gds"

# Modes at the grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { budget_rev = "A", speed_grade = "950" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload at the grade's clock
# The bench reads the first period on its command line, and signoff adds
# the 900 MHz period after this one.
[power]
workload = "test=workload +period_ns=1.052"
