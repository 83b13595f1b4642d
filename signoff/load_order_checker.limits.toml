# Load-order checker, rev A: limits of the specification

kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Register clock, functional mode
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Vector LSU interface: intake, squash, replay
[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]

# Snoop channels
[[timing.port]]
name = ["snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Retire and flush from the vector ROB
[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Register port, 40% of clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode, 40% of their clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift, 40% of the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained allocations per cycle, from the workload run
[[goal]]
figure = "bench_allocations_per_cycle"
min = 2.0

# Snoop to squash without contention, longest over the runs
[[goal]]
figure = "bench_max_squash_latency_cycles"
max = 8.0

# Outline fixed at RTL freeze: the die whose 3:2 core holds the routed cells,
# taps and macros of the signed-off design (15,565 um2) at 48% utilization,
# with a 2.16 um core margin
[[goal]]
figure = "die_area_um2"
max = 34100.0
