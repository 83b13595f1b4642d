# Load-order checker: sign-off settings of both revisions

patience = 4

# Macros and their behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched by the flow after synthesis"

# Lane numbers in the replay slots
[[allow]]
what = "constant_output"
names = ["lsu_replay_slot[0]", "lsu_replay_slot[1]", "lsu_replay_slot[8]", "lsu_replay_slot[9]",
         "lsu_replay_slot[16]", "lsu_replay_slot[17]", "lsu_replay_slot[24]", "lsu_replay_slot[25]"]
reason = "replay lane n always carries slot {word, n}, so bits [1:0] of each lane's slot are the lane number"

# Resets, released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs, asserted at once and released through a two-stage synchronizer in every domain that they clear. In clk_reg the core reset reaches the register port's handshake only through a flop that samples it on the falling edge and settles for half a period before a rising-edge flop uses it, so no other flop takes its assertion at a data input"

# Register port, clk_reg to clk_core and back
# Scan shift needs no entry, because a mode that only shifts the chains is
# not searched, and no chain crosses a clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q_reg", "u_register_port.core_ack_q_reg"]
modes = ["func"]
reason = "the four-phase request and its acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write_q_reg", "u_register_port.held_addr_q[*]_reg", "u_register_port.held_wdata_q[*]_reg"]
modes = ["func"]
reason = "the held access loads at the edge that raises the request and is captured in clk_core only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data_q[*]_reg"]
modes = ["func"]
reason = "the read word loads at the edge that raises the core acknowledge and is taken in clk_reg only at the end of the request, which the synchronized acknowledge starts"

# Power, fed at the bump sites
# The M9 feed points lie on a 40 um bump pitch for each rail, each moved onto
# the nearest strap of its net. They were written by scripts/feed_points.py
# from the power grid database, and must be written again if the outline moves.
[power]

# Add only what the macros' Liberty falls short of the stated bank power
# Run F2 gave 2.11 mW for each filter macro against 2.5 mW, and 1.09 mW for
# each replay macro against 1.2 mW, on the sustained workload at TT.
macro_mw.fakeram7_64x256 = 0.39
macro_mw.fakeregfile_64x64 = 0.11
sources.VDD = [
  ["M9", 8.16, 12.16], ["M9", 51.36, 12.16], ["M9", 94.56, 12.16], ["M9", 137.76, 12.16],
  ["M9", 8.16, 52.16], ["M9", 51.36, 52.16], ["M9", 94.56, 52.16], ["M9", 137.76, 52.16],
  ["M9", 8.16, 92.16], ["M9", 51.36, 92.16], ["M9", 94.56, 92.16], ["M9", 137.76, 92.16],
  ["M9", 8.16, 132.16], ["M9", 51.36, 132.16], ["M9", 94.56, 132.16], ["M9", 137.76, 132.16],
  ["M9", 8.16, 172.16], ["M9", 51.36, 172.16], ["M9", 94.56, 172.16], ["M9", 137.76, 172.16],
  ["M9", 8.16, 212.16], ["M9", 51.36, 212.16], ["M9", 94.56, 212.16], ["M9", 137.76, 212.16],
]
sources.VSS = [
  ["M9", 27.76, 32.16], ["M9", 70.96, 32.16], ["M9", 114.16, 32.16],
  ["M9", 27.76, 72.16], ["M9", 70.96, 72.16], ["M9", 114.16, 72.16],
  ["M9", 27.76, 112.16], ["M9", 70.96, 112.16], ["M9", 114.16, 112.16],
  ["M9", 27.76, 152.16], ["M9", 70.96, 152.16], ["M9", 114.16, 152.16],
  ["M9", 27.76, 192.16], ["M9", 70.96, 192.16], ["M9", 114.16, 192.16],
]
