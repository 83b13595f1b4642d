# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7 at 900 MHz, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks, at `WINDOW_DEPTH` 192.

![Routed layout, rev B (run B2)](runs/routed-revb.png)

## Status

Rev A and rev B both pass sign-off. Run B2, at commit `b162b19`, ran `make signoff SIGNOFF_RECORD=--record` in the clone of run F5, whose rev A stages were all up to date by their stamps: `signoff` gave `SIGNOFF PASS` for rev A (`signoff/load_order_checker.toml`, 28 checks) and for rev B (`signoff/load_order_checker_revb.toml`, 29 checks, the frozen check among them), in both modes (`func`, `shift`) at SS, TT and FF, and every script of the project passed for both. Rev A's database is that of run F5 (synthesis to detailed routing at commit `f67ba70`, the routed-database stage, fill and GDS at `c6dc832`), and rev B is the ECO on it (`runs/revb.rst`). The figures below come from B2, and `signoff`'s are in `runs/signoff.csv`. The rev A figures are those of F5, F6 and B1 again, and run B1 had passed rev B before the margin stage, with 0.2 ps of setup. The runs before are recorded in `runs/`.

Run C1 then rebuilt both revisions from a fresh clone of commit `2e1f0c3` with an empty build folder, at 8 threads, through `make signoff` and the views. Its final DEFs and netlists are identical to B2's, its GDS differ only in their date fields, and `signoff` passed both revisions again with its record check against `runs/signoff.csv` (`runs/rebuild.rst`). So every figure below is also that of commit `2e1f0c3`. The project's scripts' figures in `runs/project-checks.csv` are C1's, the same as B2's.

One rev B item rests on an own check: `signoff` 1.6d holds the rev B constraints to the locked rev A port budgets, not to the rev B configuration's tighter entries, so `scripts/check_port_budgets.py` holds the constraints that `signoff` timed to 722 ps and 556 ps. It stands in `signoff/pending` as a fault of the tool, seen in four arrangements of the rev B configuration and again with the committed one on run B2's database (`runs/revb.rst`).

| Target | Required | Rev A (runs F5, F6, B1, B2) | Rev B (run B2) | State |
|---|---|---|---|---|
| Sustained allocations per cycle | 2.0 or more | 2.000 (bench `test=workload`) | same RTL | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention (bench `test=latency`) | same RTL | met |
| Testbench on RTL, synthesized and final netlists | all pass | 11 of 11 runs; 22 of 22 gate-level runs | 22 of 22 gate-level runs | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | met |
| Coverage | 90% of lines and branches | 846 of 846 lines, 277 of 278 branches | same | met |
| Equivalence and RTL match of the final netlist | proved | passed | passed | met |
| Scan chains shift (`scripts/scan_shift.py`) | 9 chains | 9 of 9, 6,642 flops | 9 of 9 | met |
| No unknown control output after reset (Icarus, `tests/fourstate`) | none | none in either reset order | same RTL | met |
| `clk_core` setup at SS, 5% OCV | slack 0 | +6.4 ps at rev A's budgets | +6.4 ps at rev B's, the same path inside the block | met |
| Hold at SS and FF, both modes | slack 0 | +3.1 ps at FF | +3.1 ps at FF | met |
| Port budgets in the timed constraints | LSU, snoop | 611 ps, 500 ps | 722 ps, 556 ps (`scripts/check_port_budgets.py`) | met |
| Port registers near the mean arrival | within 55.6 ps at SS | 38.0 ps | 38.0 ps | met |
| Clock slew, every tree pin, every corner and mode (`scripts/clock_slew.py`) | 60 ps | 58.8 ps at SS, 53.0 ps at TT, 51.8 ps at FF | 58.8 ps at SS, 53.0 ps at TT, 51.8 ps at FF | met |
| Clock slew at register clock pins, TT (`signoff`) | 60 ps | 42.5 ps | 42.5 ps | met |
| Slew, capacitance | Liberty limits | no pin over (worst 316 ps against 320 ps at SS) | no pin over | met |
| Routing, DRC, LVS | clean | clean | clean | met |
| Static IR drop | 3% per rail | 1.19% VDD, 1.43% VSS | 1.19% VDD, 1.43% VSS | met |
| Power on the sustained workload, TT | | 28.4 mW, an estimate (typical-only SRAM views) | 28.4 mW, an estimate | |
| Utilization (`scripts/check_floorplan.py`) | 48% routed | 46.77% (band 46 to 50%) | 46.77% | met |
| Outline | about 3:2, taller than wide | 1.501 | the same outline | met |
| SLVT share | 25% or less | 1.88% of cells | 1.88% of cells | met |
| Snoop pins (`scripts/check_revb.py`) | east edge, M6, rev A's order | north edge, M5 and M7 | 96 of 96 east on M6 in rev A's order | met |
| Frozen RTL, macros, clock tree and other pins | unchanged | | unchanged (`signoff` frozen, `scripts/check_revb.py`) | met |
| Cells added, resized or moved by the ECO | 1,500 or fewer | | 9 hold cells resized to a faster flavor, and 96 nets routed again | met |
| Placed setup at the trial stage | -56 ps or better | +15.2 ps (run P12) | | met |
| Cells | about 50,000 placed | 74,735 routed at the lowest depth allowed | 74,735 | over plan |

The locked limits carry no bound for the SLVT share, so the project's floorplan check holds it. The cell count stays above the plan with `WINDOW_DEPTH` at 192, the lowest that the requirements allow. Both are listed in `signoff/pending`. Rev B's worst setup path before the margin stage (run B1), from `lsu_ld_slot[30]` into an intake lane's error flag, kept only 0.2 ps at SS against the 722 ps budget, because its two RVT hold cells took 215 ps and the flow's own timing reads such paths about 9 ps better than `signoff` does. The margin stage took 9 hold cells one flavor faster, and the worst rev B path is now the one inside the block that rev A has.

## RTL freeze

The RTL is frozen at commit `c6c8ed1`, the last change to `rtl/` (WINDOW_DEPTH 192), which runs F2 and F3 implement. After freeze, an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it:

| Outline | Size | Area |
|---|---|---|
| core | 148.932 x 223.560 um | 33,295 um2 |
| die | 153.252 x 227.880 um | 34,923 um2 |

The utilization that the project's own floorplan check measures on the routed database of run F5 is 46.77% (cells, taps and macros over the core), 46.75% in run F3.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's self-test, sign-off of lock, design, testbench, coverage and mutants, the flow through placement with its checks and the floorplan check, and early sign-off on the placed database |
| `make synth`, `make place`, `make gds` | the flow's stages, each restarted only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS for rev A and rev B, `signoff run` on each with every group in both modes, the scan shift simulation, the four-state simulation, the routed floorplan check, clock slew at every corner, and the scripts' bad cases; writes `runs/project-checks.csv`, and with `SIGNOFF_RECORD=--record` lets `signoff` write `runs/signoff.csv` |
| `make views` | hand-off views: Liberty at SS, TT and FF (a session each), abstract LEF, netlist, SPEF and SDC |
| `make revb-gds`, `make revb-views` | the rev B ECO on rev A's final database, to GDS, and its views, under `build/revb` |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not run in CI) |

`.ci/run` calls `make ci`. The project needs these installed tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, handshakes, registers and resets, cycle by cycle
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: views, pins, supplies, clocks and timing for the top level
- `runs/runs.rst`: the table of runs and a record of each run that decided something, with the rev B ECO in `runs/revb.rst` and the clean rebuild in `runs/rebuild.rst`
- `runs/signoff.csv`: the figures that `signoff` recorded in run B2, which C1 matched
- `runs/project-checks.csv`: the figures of the project's own sign-off scripts in run C1, the same as in B2
- `signoff/pending`: every open sign-off item with its figure
