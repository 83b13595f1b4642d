# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks, at `WINDOW_DEPTH` 192. It is delivered in two revisions on one outline: rev A on the current port budgets, and rev B, an ECO that moves the snoop pins from the north edge to the east edge and meets the revised LSU and snoop budgets. Each revision is one layout, closed at the 950 MHz speed grade and signed off at both 900 MHz and 950 MHz.

![Routed layout of rev A, run F14, closed at 950 MHz](runs/routed-f14.png)

## Status

The closure run of the 950 MHz grade, runs F14 (rev A) and B6 (rev B), gave SIGNOFF PASS on all four configurations: each revision at 900 MHz and at 950 MHz, on one layout each. Every project script and bad case passed. The run is `make signoff SIGNOFF_RECORD=--record` at commit `cbf6207`, in the working build folder at 8 threads, and it recorded `runs/signoff.csv` and `runs/project-checks.csv`. The flow's files at `cbf6207` are those that built F14 and B6, each stage restarted only where its inputs' content changed. `make views revb-views` then wrote the views of both revisions from the same databases, with Liberty at SS, TT and FF and the functional SDC for each grade.

The testbench (`tb/load_order_checker_tb.sv`) and its two SRAM models are now locked with the specification's limits, unchanged from release 1.0, and `signoff lock` passes in the working checkout.

Release 1.1 is not cut yet. Its release run, `make release` from a fresh clone with an empty build folder, which also builds the views of both revisions and runs `signoff run --release` on the four configurations, has not been run. The last release is 1.0, commit `6573148`, which was signed off at 900 MHz only.

## Results

All figures come from the closure run at commit `cbf6207`: `signoff`'s four runs and the project scripts on runs F14 (rev A) and B6 (rev B), unless a row names another source. `signoff`'s figures are recorded in `runs/signoff.csv` and the project scripts' in `runs/project-checks.csv`. Both grades of a revision are the same layout, so a figure that does not depend on the clock is given once.

| Target | Required | Rev A, 900 MHz | Rev A, 950 MHz | Rev B, 900 MHz | Rev B, 950 MHz | State |
|---|---|---|---|---|---|---|
| `clk_core` period | 1,111 ps; 1,052 ps at 950 MHz | 1,111 ps | 1,052 ps | 1,111 ps | 1,052 ps | met |
| Setup at SS, 5% OCV | slack 0 | +63.4 ps | +4.4 ps | +24.4 ps | +3.6 ps | met, thin at 950 MHz |
| Hold at SS, TT and FF, both modes | slack 0 | +2.3 ps at FF | +2.3 ps at FF | +2.1 ps at FF | +2.1 ps at FF | met, thin |
| LSU and snoop budgets in the timed constraints (`signoff` sdc) | the grade's | 611, 500 ps | 578.6, 473.4 ps | 722, 556 ps | 683.8, 526.0 ps | met |
| Port registers from the mean arrival, SS | 5% of the period | 37.8 ps (limit 55.6) | 37.8 ps (limit 52.6) | 37.8 ps | 37.8 ps | met |
| Sustained allocations per cycle | 2.0 or more | 2.000 (bench `test=workload`) | same RTL | same RTL | same RTL | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention (bench `test=latency`) | same RTL | same RTL | same RTL | met |
| Testbench on RTL, synthesized and final netlists | all pass | 11 of 11 runs; 22 of 22 gate-level runs | same | 22 of 22 gate-level runs | same | met |
| Mutants, the design's own bench | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | same | same | same | met |
| Coverage | 90% of lines and branches | 846 of 846 lines, 277 of 278 branches | same | same | same | met |
| Equivalence and RTL match of the final netlist | proved | passed | passed | passed | passed | met |
| Scan chains shift (`scripts/scan_shift.py`) | 9 chains | 9 of 9, 6,642 flops | same layout | 9 of 9 | same layout | met |
| No unknown control output after reset (Icarus, `tests/fourstate`) | none | none in either reset order | same RTL | same RTL | same RTL | met |
| Clock slew, every tree pin, every corner and mode (`scripts/clock_slew.py`) | 60 ps | 55.6 ps at SS, 50.6 at TT, 49.1 at FF | same layout | 55.6 ps at SS, 50.6 at TT, 49.1 at FF | same layout | met |
| Clock slew at register clock pins, TT (`signoff`) | 60 ps | 42.4 ps | 42.4 ps | 42.4 ps | 42.4 ps | met |
| Slew, capacitance | Liberty limits | no pin over (worst 295.7 ps against 320 ps at SS) | same | no pin over | same | met |
| Routing, DRC, LVS | clean | clean | clean | clean | clean | met |
| Static IR drop, VDD and VSS | 3% per rail | 1.20%, 1.41% | 1.25%, 1.46% | 1.20%, 1.41% | 1.25%, 1.46% | met |
| Power on the sustained workload at the grade's clock, TT | | 28.45 mW | 29.79 mW | 28.45 mW | 29.79 mW | estimates (typical-only SRAM views) |
| Die area (`signoff` goal) | 34,100 um2 or less | 34,084 um2 (151.362 x 225.180 um) | same | same outline | same | met |
| Utilization (`scripts/check_floorplan.py`) | 48% routed, band 47 to 49% | 48.17% | same | 48.17% | same | met |
| Outline | about 3:2, taller than wide | 1.502 | same | same outline | same | met |
| SLVT share (`scripts/check_floorplan.py`) | 25% or less | 4.26% of cells | same | 4.26% | same | met |
| Filter bank 0's macro clock from the register mean (flow's final report, SS) | near the mean | -17.7 ps (release 1.0: +105.9 ps) | same | same tree | same | met |
| Snoop pins (`scripts/check_revb.py`) | east edge, M6, rev A's order | north edge, M5 and M7 | | 96 of 96 east on M6 in rev A's order | same | met |
| Frozen RTL, macros, clock tree and other pins | unchanged | | | unchanged (`signoff` frozen, `scripts/check_revb.py`) | same | met |
| Cells added, resized or moved by the ECO | 1,500 or fewer | | | 0 cells; the 96 snoop nets and two scan-enable nets routed again | same | met |
| Placed cells (`signoff`, taps aside) | about 50,000 estimated; about 75,000 in the corrected plan | 75,347 | same | 75,347 | same | as planned |

Against release 1.0 (runs F11 and B5 at 900 MHz), the layouts gained 59.8 ps of setup at 900 MHz on rev A and 20.8 ps on rev B, whose worst path is now the `lsu_replay_ready` enable, and lost 1.9 ps and 2.1 ps of hold at FF. The cells grew by 1,031 (1.4%), utilization by 0.33 points and the SLVT share from 2.48% to 4.26%. `signoff` has no figure for the SLVT share, so the project's floorplan check holds that target. The requirements' cell count is an estimate, and the specification's section Parameters and sizes corrects the plan to about 75,000 placed cells at `WINDOW_DEPTH` 192, the lowest allowed, under the locked ceiling of 100,000.

## Release 1.0

Release 1.0 is commit `6573148`. It was closed at 900 MHz only, and it stays buildable from its own checkout: a fresh clone of it ran `make release` and `make views revb-views` and gave SIGNOFF PASS under `--release` for rev A (28 checks) and rev B (29 checks), in runs F11 and B5 (`runs/release-1.0.rst`). Its views are written under their release 1.0 names (`load_order_checker_SS.lib`, `load_order_checker_func.sdc` and so on). The commits after it change the flow, so a checkout of `main` no longer rebuilds release 1.0's layout.

## Open items and weaknesses

Nothing is open in `signoff/pending`. These items and weaknesses stand:

- Release 1.1's release run from a fresh clone has not been run (see Status), so `runs/release-1.1.rst` does not exist yet.
- The margins at 950 MHz are thin. Setup keeps +4.4 ps at SS in rev A, on the enable of window group 23's clock gate, and +3.6 ps in rev B, on the enable of the replay output's clock gate from `lsu_replay_ready` at rev B's 683.8 ps budget. At 900 MHz they keep +63.4 ps and +24.4 ps. Hold keeps +2.3 ps at FF in rev A and +2.1 ps in rev B at both grades, from `lsu_ld_addr[137]` into its pin register, because the LSU inputs have a minimum input delay of 0.
- The enable of the replay output's clock gate from `lsu_replay_ready` has the least room of any port path. The gate clocks 214 registers through three buffer levels, so its clock pin sits about 190 ps ahead of the register mean. Trial T1 split that gate and the skid gate into four each, which helped that path but broke the clock slew of a free leaf and moved the worst paths to the window's gates, so it was not taken (`runs/grade-950.rst`).
- The wire values fitted from extraction (`flow/layer_rc.tcl`) come from one routed database (F10) and must be fitted again when the floorplan or the layers change. As averages they still read dense parts of the window optimistic and sparse parts pessimistic (`runs/correlation.rst`).
- Rev B's search for pins that the router's first pass cannot reach models this OpenROAD build's worker grid (7 gcells, offsets 0 to -6) and the access points that rev A's wires show. A tool with another grid can stop the reroute with DRT-1231, which fails the stage rather than passing it.
- Three mutants of `signoff`'s draw survive the bench, within its bars (28 of 30 caught, 19 of 20 in control logic): the replay engine's present condition (`|lane_offered` stuck at 1), which changes only `lsu_replay_slot` while no lane is valid, the reset value of the snoop port's compare-valid bit, which adds one empty compare after reset, and replay bank 3's write enable held high at the macro pin, which matters only in scan shift. None changes an output that the specifications define (`runs/release-1.0.rst`).
- Power, static IR drop and every timing arc at an SRAM rest on the SRAMs' typical-only Liberty and are estimates (`doc/integration.rst`, section Estimates). The 950 MHz grade keeps the 900 MHz grade's additions to the macros' Liberty power, which charges each macro more than its stated power.
- In the flow's two-corner sessions the port budgets' reference register is the one nearest the mean at both corners, while `signoff` picks one per corner. On rev B's worst LSU path in run B3 the two differed by 0.04 ps.

## RTL freeze

The RTL is frozen at commit `c6c8ed1`, the last change to `rtl/` (WINDOW_DEPTH 192), which runs F2 and later implement. After freeze, an RTL change needs a reason from a report, a review or a failing test. The 950 MHz grade changed no RTL and no test. The outline was fixed with the RTL and sized once more at commit `f99b680`, because the first one missed the requirements' 48%. The core is sized from run F8's measured area, and the specification's limits hold the die to 34,100 um2 at most.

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
- `runs/runs.rst`: the table of runs and a record of each run that decided something; the 950 MHz runs F12 to F14 and B6 are in `runs/grade-950.rst`, the correlation of global route with the routed database in `runs/correlation.rst`, and the release 1.0 run in `runs/release-1.0.rst`
- `runs/signoff.csv`: the figures that `signoff` recorded in the closure run
- `runs/project-checks.csv`: the figures of the project's own sign-off scripts in the closure run
- `signoff/pending`: every open sign-off item with its figure
