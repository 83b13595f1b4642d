# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks, at `WINDOW_DEPTH` 192. It is delivered in two revisions on one outline: rev A on the current port budgets, and rev B, an ECO that moves the snoop pins from the north edge to the east edge and meets the revised LSU and snoop budgets. Each revision is one layout closed at the 950 MHz speed grade, and each is signed off at 900 MHz and at 950 MHz.

![Routed layout of rev A, run F19, closed at 950 MHz](runs/routed-f19.png)

## Status

The RTL changed after freeze to mend seven faults where two events meet at one edge or where the core reset crosses into `clk_reg`, each shown by a case of the bench run `test=races`, and to gate the ready and valid outputs by the reset pins, so that the reset-to-output bound is met and timed (`runs/race-repairs.rst`). Rev A was laid out again from that RTL at the 950 MHz grade (run F19), with three changes to the flow: the port budgets count from each corner's own reference register, as `signoff` counts them, the tree stage delays the clock pin of a clock gate whose port registers it clocks well ahead of the mean, which gives the `lsu_replay_ready` enable of the replay output's gate the time that it lacked, and the resize stage sizes any slew driver, moves a buffer that no size helps and sizes setup paths to a margin by size or flavor (`runs/replay-ready.rst`). Rev B was redone by its ECO on F19's database (run B8).

The sign-off of commit `ff79982`, whose RTL, constraints and flow built F19 and B8, ran the steps of `make signoff` in the working build folder, up to two `signoff` runs at a time, with `--record`. Rev A and rev B each gave SIGNOFF PASS at 900 MHz and at 950 MHz, and every project script and bad case passed. `runs/signoff.csv` and `runs/project-checks.csv` hold the figures. `signoff/pending` is empty. CI from a fresh clone of `d5f2c41` with an empty home folder passed in 10.2 minutes on 14 cores (2.7 for lock, design, bench, coverage and mutants, 6.7 for the flow through placement with its checks, 0.8 for the four early sign-offs).

The two SRAM models are locked with the specification's limits, and `signoff lock` passes. The testbench is the project's own, and the cases of `test=races` were added to it without changing any existing check.

Release 1.1 is not cut. The last release is 1.0, commit `6573148`, which was signed off at 900 MHz only.

## Results

All figures come from the sign-off of commit `ff79982`: `signoff`'s four runs and the project scripts on runs F19 (rev A) and B8 (rev B), unless a row names another source. Both grades of a revision are the same layout, so a figure that does not depend on the clock is given once.

| Target | Required | Rev A, 900 MHz | Rev A, 950 MHz | Rev B, 900 MHz | Rev B, 950 MHz | State |
|---|---|---|---|---|---|---|
| `clk_core` period | 1,111 ps; 1,052 ps at 950 MHz | 1,111 ps | 1,052 ps | 1,111 ps | 1,052 ps | met |
| Setup at SS, 5% OCV | slack 0 | +42.6 ps | +4.8 ps | +36.0 ps | +4.8 ps | met, thin at 950 MHz |
| Hold at SS, TT and FF, both modes | slack 0 | +4.6 ps at FF | +4.6 ps at FF | +4.6 ps at FF | +4.6 ps at FF | met, thin |
| LSU and snoop budgets in the timed constraints (`signoff` sdc) | the grade's | 611, 500 ps | 578.6, 473.4 ps | 722, 556 ps | 683.8, 526.0 ps | met |
| Reset to ready and valid outputs, one period less the output's budget (`signoff` setup paths) | slack 0 | +161.3 ps | +134.7 ps | +50.3 ps | +29.5 ps | met |
| Port registers from the mean arrival, SS | 5% of the period | 25.4 ps (limit 55.6) | 25.4 ps (limit 52.6) | 25.6 ps | 25.6 ps | met |
| Sustained allocations per cycle | 2.0 or more | 2.000 (bench `test=workload`) | same RTL | same RTL | same RTL | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention (bench `test=latency`) | same RTL | same RTL | same RTL | met |
| Testbench on RTL, synthesized and final netlists | all pass | 12 of 12 runs; 24 of 24 gate-level runs | same | 24 of 24 gate-level runs | same | met |
| Mutants, the design's own bench | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | same | same | same | met |
| Coverage | 90% of lines and branches | 873 of 873 lines, 279 of 280 branches | same | same | same | met |
| Equivalence and RTL match of the final netlist | proved | passed | passed | passed | passed | met |
| Scan chains shift (`scripts/scan_shift.py`) | 9 chains | 9 of 9, 6,884 flops | same layout | 9 of 9 | same layout | met |
| No unknown control output after reset (Icarus, `tests/fourstate`) | none | none in either reset order | same RTL | same RTL | same RTL | met |
| Clock slew, every tree pin, every corner and mode (`scripts/clock_slew.py`) | 60 ps | 50.8 ps at SS, 46.5 at TT, 46.3 at FF | same layout | 50.8 ps at SS, 46.5 at TT, 46.3 at FF | same layout | met |
| Clock slew at register clock pins, TT (`signoff`) | 60 ps | 35.7 ps | 35.7 ps | 35.7 ps | 35.7 ps | met |
| Slew, capacitance | Liberty limits | no pin over (worst 308.2 ps against 320 ps at SS) | same | no pin over (worst 308.2 ps) | same | met |
| Routing, DRC, LVS | clean | clean | clean | clean | clean | met |
| Static IR drop, VDD and VSS | 3% per rail | 1.23%, 1.40% | 1.29%, 1.46% | 1.23%, 1.40% | 1.29%, 1.46% | met |
| Power on the sustained workload at the grade's clock, TT | | 28.71 mW | 30.06 mW | 28.71 mW | 30.06 mW | estimates (typical-only SRAM views) |
| Die area (`signoff` goal) | 34,100 um2 or less | 34,084 um2 (151.362 x 225.180 um) | same | same outline | same | met |
| Utilization (`scripts/check_floorplan.py`) | 48% routed, band 47 to 49% | 48.74% | same | 48.74% | same | met |
| Outline | about 3:2, taller than wide | 1.502 | same | same outline | same | met |
| SLVT share (`scripts/check_floorplan.py`) | 25% or less | 5.5% of cells | same | 5.5% | same | met |
| Snoop pins (`scripts/check_revb.py`) | east edge, M6, rev A's order | north edge, M5 and M7 | | 96 of 96 east on M6 in rev A's order | same | met |
| Frozen RTL, macros, clock tree and other pins | unchanged | | | unchanged (`signoff` frozen, `scripts/check_revb.py`) | same | met |
| Cells added, resized or moved by the ECO | 1,500 or fewer | | | 3 cells, all flavor swaps; the 96 snoop nets routed again | same | met |
| Placed cells (`signoff`, taps aside) | about 50,000 estimated; about 75,000 in the corrected plan | 76,273 | same | 76,273 | same | as planned |

Against the sign-off of F15 and B7, `lsu_replay_ready` to the enable of the replay output's clock gate went from -4.1 ps to +15.2 ps at rev B's 950 MHz budget (a timing session on `signoff`'s parasitics of B8), rev B's worst setup at 950 MHz from -4.1 ps to +4.8 ps, and rev A's from +1.0 ps to +4.8 ps. The tree stage's buffer on that gate's clock pin moved the gate and its 214 registers 21 ps later, and F19 places 127 more cells than F15 on the same synthesized netlist and placement. `signoff` has no figure for the SLVT share, so the project's floorplan check holds that target. The requirements' cell count is an estimate, and the specification's section Parameters and sizes corrects the plan to about 75,000 placed cells at `WINDOW_DEPTH` 192, the lowest allowed, under the locked ceiling of 100,000.

## Release 1.0

Release 1.0 is commit `6573148`. It was closed at 900 MHz only, and it stays buildable from its own checkout: a fresh clone of it ran `make release` and `make views revb-views` and gave SIGNOFF PASS under `--release` for rev A (28 checks) and rev B (29 checks), in runs F11 and B5 (`runs/release-1.0.rst`). Its views are written under their release 1.0 names (`load_order_checker_SS.lib`, `load_order_checker_func.sdc` and so on). The commits after it change the flow, so a checkout of `main` no longer rebuilds release 1.0's layout.

## Open items and weaknesses

`signoff/pending` is empty, and these items and weaknesses stand:

- The margins at 950 MHz are thin. Both revisions keep +4.8 ps of setup at SS, on replay bank 0's read enable, and `lsu_replay_ready` keeps +15.2 ps to the replay output gate's enable in rev B. Hold keeps +4.6 ps at FF in both revisions, on a scan link of the window. The flow's extraction reads a few ps better than `signoff`'s (F19's final report +0.5 ps where `signoff` read -4.7 ps on one path), which the resize stage's 8 ps setup margin covers.
- The tree stage's delay buffer on a clock gate's clock pin is judged on estimated wires. In F19 it moved the replay output's branch to +6.2 to +17.7 ps after the mean, inside the 25 ps tolerance, and `signoff` reads the port registers within 25.4 ps of the mean.
- The resize stage's setup rounds make one change a round, on the worst path, and stop at the first path that no size or flavor helps. They use the estimate of the extracted wires before the changed nets are routed again, and they swapped one hold buffer to SLVT in F19, whose hold the final report and `signoff` then found met.
- The bench's check that `reg_ack` never rises while `rst_core_n` is asserted is stricter than the interface, which lets it rise when the core reset is asserted in the second half of the acknowledge's `clk_reg` cycle and held past its end. No run asserts the reset that way, so the check holds. The falling-edge flop that samples the core reset in `clk_reg` gives it half a period (5 ns) to settle, where the other synchronizers have a second stage.
- A lane element whose slot has retired still takes part in the snoop compare, which can add an extra squash that the specification allows.
- The wire values fitted from extraction (`flow/layer_rc.tcl`) come from one routed database (F10) and must be fitted again when the floorplan or the layers change (`runs/correlation.rst`).
- The route sessions that rev B's ECO and rev A's resize stage share look for pins that the router's first pass cannot reach by modelling this OpenROAD build's worker grid (7 gcells, offsets 0 to -6). A tool with another grid can stop the route with DRT-1231, which fails the stage rather than passing it.
- Three mutants of `signoff`'s draw survive the bench, within its bars (28 of 30 caught, 19 of 20 in control logic): the replay engine's present condition (`|lane_offered` stuck at 1), which changes only `lsu_replay_slot` while no lane is valid, the reset value of the snoop port's compare-valid bit, which adds one empty compare after reset, and replay bank 3's write enable held high at the macro pin, which matters only in scan shift. None changes an output that the specifications define (`runs/release-1.0.rst`).
- Power, static IR drop and every timing arc at an SRAM rest on the SRAMs' typical-only Liberty and are estimates (`doc/integration.rst`, section Estimates).

## RTL freeze

The RTL was frozen at commit `c6c8ed1` (WINDOW_DEPTH 192). After freeze, an RTL change needs a reason from a report, a review or a failing test. It changed once since, from commit `0ef6436` to `52554c3`, to mend the faults that the cases of `test=races` show and to gate the ready and valid outputs by the reset pins (`runs/race-repairs.rst`). Runs F15 and later implement that RTL, except F16 to F18, which laid out two changes to the replay output that commit `8c7688d` took back (`runs/replay-ready.rst`). The outline was fixed with the RTL and sized once more at commit `f99b680`, because the first one missed the requirements' 48%. The core is sized from run F8's measured area, and the specification's limits hold the die to 34,100 um2 at most.

| Outline | Size | Area |
|---|---|---|
| core | 147.042 x 220.860 um | 32,476 um2 |
| die | 151.362 x 225.180 um | 34,084 um2 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's self-test, sign-off of lock, design, testbench, coverage and mutants, the flow through placement with its checks and the floorplan check, and early sign-off of all four configurations on the placed database |
| `make synth`, `make place`, `make gds` | the flow's stages, each restarted only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS for rev A and rev B, `signoff run` on the four configurations (each revision at 900 MHz and at 950 MHz) with every group in both modes, the scan shift simulation, the four-state simulation, the routed floorplan check, clock slew at every corner and mode, and the scripts' bad cases; writes `runs/project-checks.csv`, and with `SIGNOFF_RECORD=--record` lets `signoff` write `runs/signoff.csv` |
| `make release` | the flow, the rev B ECO and the views of both revisions, every project script and bad case, and `signoff run --release` on the four configurations, which fails on anything open and compares the figures with `runs/signoff.csv`; writes `build/signoff-runs/release-checks.csv` |
| `make views` | rev A's hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty at SS, TT and FF for each grade (a session each), netlist, SPEF, the functional SDC of each grade and the shift SDC |
| `make revb-gds`, `make revb-views` | the rev B ECO on rev A's final database, to GDS, and its views in `build/revb/views` |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not run in CI) |

| Configuration | Revision | Grade |
|---|---|---|
| `signoff/load_order_checker.toml` | rev A | 900 MHz |
| `signoff/load_order_checker_950.toml` | rev A | 950 MHz |
| `signoff/load_order_checker_revb.toml` | rev B | 900 MHz |
| `signoff/load_order_checker_revb_950.toml` | rev B | 950 MHz |

`.ci/run` calls `make ci`. The project needs these installed tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power, budgets and the speed grades with their margin
- `doc/interface.rst`: ports, handshakes, registers and resets, cycle by cycle
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: views, pins, supplies, clocks and timing of both grades for the top level
- `runs/runs.rst`: the table of runs and a record of each run that decided something; the runs F16 to F19 and B8, which mend the replay ready path, are in `runs/replay-ready.rst`, the runs of the mended RTL, F15 and B7, in `runs/race-repairs.rst`, the 950 MHz runs F12 to F14 and B6 in `runs/grade-950.rst`, the correlation of global route with the routed database in `runs/correlation.rst`, and the release 1.0 run in `runs/release-1.0.rst`
- `runs/signoff.csv`: the figures that `signoff` recorded in the sign-off of commit `ff79982`
- `runs/project-checks.csv`: the figures of the project's own sign-off scripts in that sign-off
- `signoff/pending`: every open sign-off item with its figure
