# Load-order checker, rev B: port budgets

# Vector LSU interface, rev B
[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# Snoop channels, rev B
[[timing.port]]
name = ["snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]
