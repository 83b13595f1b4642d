# Load-order checker, rev B at the 950 MHz grade: port budgets

# Vector LSU interface, 65% of the period
[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.6838]
output_ns = [0.0, 0.6838]

# Snoop channels, 50% of the period
[[timing.port]]
name = ["snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.526]
output_ns = [0.0, 0.526]
