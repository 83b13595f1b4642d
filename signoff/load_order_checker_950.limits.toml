# Load-order checker, 950 MHz grade: clock and rev A port budgets

# Core clock, functional mode, 950.6 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.033]

# Vector LSU interface, 55% of the period
[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.5786]
output_ns = [0.0, 0.5786]

# Snoop channels, 45% of the period
[[timing.port]]
name = ["snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.4734]
output_ns = [0.0, 0.4734]

# Retire and flush from the vector ROB, 40% of the period
[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_ns = [0.0, 0.4208]
output_ns = [0.0, 0.4208]
