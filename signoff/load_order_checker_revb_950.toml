# Load-order checker, rev B at the 950 MHz grade: sign-off configuration

# The grade's rev B budgets come first, then its clock. signoff merges the
# included limits files ahead of the others, in the order listed, and for
# each key the first matching entry binds.
include = [
  "signoff/load_order_checker_revb_950.limits.toml",
  "signoff/load_order_checker_950.limits.toml",
  "signoff/load_order_checker.limits.toml",
  "signoff/load_order_checker.common.toml",
]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/revb/13_final.odb"
gds = "build/revb/13_final.gds"

# Modes at the grade, with the rev B port budgets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { budget_rev = "B", speed_grade = "950" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload at the grade's clock
# The bench reads the first period on its command line, and signoff adds
# the 900 MHz period after this one.
[power]
workload = "test=workload +period_ns=1.052"

# Rev A's signed-off layout, which the ECO starts from
# Only the snoop pins may leave their rev A place, edge and order.
[frozen]
start = "build/flow/13_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["snoop_*"]
reason = "rev B moves the snoop pins from the north edge to the east edge, in the same order from the north-east corner"

# Cells that the ECO adds, resizes or moves
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1500
