# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7 at 900 MHz, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks, at `WINDOW_DEPTH` 192.

![Routed layout, rev B (run B3)](runs/routed-b3.png)

## Status

The last signed-off databases are those of runs F8 (rev A) and B3 (rev B), at commit `4ed8684`, on the first frozen outline: `make signoff SIGNOFF_RECORD=--record` and then `make views revb-views` at 8 threads gave `SIGNOFF PASS` for rev A (`signoff/load_order_checker.toml`, 28 checks) and rev B (`signoff/load_order_checker_revb.toml`, 29 checks), in both modes at SS, TT and FF, and every script of the project passed. The figures below come from F8 and B3.

That outline misses the requirements' 48% utilization: it was sized from a projected 8,800 um2 of routed cells and taps, and the routed runs hold about 8,405 um2, so F8 measured 46.75%. The specification's limits now hold the die to at most 34,100 um2, and the flow sizes the core from F8's measured area (core 147.042 x 220.860 um, die 151.362 x 225.180 um, 34,084 um2). Both revisions must be built and signed off again on that outline; until then the die-area goal is open and F8/B3 stay the signed-off runs.

The rev B port budgets now stand in `signoff/load_order_checker_revb.limits.toml`, which `signoff` merges ahead of the locked limits, so its own `sdc` check holds rev B to 722 ps and 556 ps: on B3's database it fails rev A's constraints under the rev B configuration and passes rev B's (`runs/revb.rst`). Under the earlier file name the rev B entries never bound, and an own script stood in; that script is removed.

| Target | Required | Rev A (run F8) | Rev B (run B3) | State |
|---|---|---|---|---|
| Sustained allocations per cycle | 2.0 or more | 2.000 (bench `test=workload`) | same RTL | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention (bench `test=latency`) | same RTL | met |
| Testbench on RTL, synthesized and final netlists | all pass | 11 of 11 runs; 22 of 22 gate-level runs | 22 of 22 gate-level runs | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | met |
| Coverage | 90% of lines and branches | 846 of 846 lines, 277 of 278 branches | same | met |
| Equivalence and RTL match of the final netlist | proved | passed | passed | met |
| Scan chains shift (`scripts/scan_shift.py`) | 9 chains | 9 of 9, 6,642 flops | 9 of 9 | met |
| No unknown control output after reset (Icarus, `tests/fourstate`) | none | none in either reset order | same RTL | met |
| `clk_core` setup at SS, 5% OCV | slack 0 | +10.5 ps at rev A's budgets | +10.5 ps at rev B's, the same path inside the block | met |
| Hold at SS and FF, both modes | slack 0 | +3.5 ps at FF | +3.5 ps at FF | met |
| Port budgets in the timed constraints (`signoff` sdc) | LSU, snoop | 611 ps, 500 ps | 722 ps, 556 ps (probe on B3 at `8a7e777`) | met |
| Port registers near the mean arrival | within 55.6 ps at SS | 40.6 ps | 40.6 ps | met |
| Clock slew, every tree pin, every corner and mode (`scripts/clock_slew.py`) | 60 ps | 56.9 ps at SS, 49.8 ps at TT, 48.4 ps at FF | 56.9 ps at SS, 49.8 ps at TT, 48.4 ps at FF | met |
| Clock slew at register clock pins, TT (`signoff`) | 60 ps | 43.2 ps | 43.2 ps | met |
| Slew, capacitance | Liberty limits | no pin over (worst 307 ps against 320 ps at SS) | no pin over | met |
| Routing, DRC, LVS | clean | clean | clean | met |
| Static IR drop | 3% per rail | 1.19% VDD, 1.42% VSS | 1.19% VDD, 1.42% VSS | met |
| Power on the sustained workload, TT | | 28.4 mW, an estimate (typical-only SRAM views) | 28.4 mW, an estimate | |
| Utilization (`scripts/check_floorplan.py`) | 48% routed, band 47 to 49% | 46.75% | 46.75% | open |
| Die area (`signoff` goal) | 34,100 um2 or less | 34,923 um2 | 34,923 um2 | open |
| Outline | about 3:2, taller than wide | 1.501 | the same outline | met |
| SLVT share (`scripts/check_floorplan.py`) | 25% or less | 2.02% of cells | 2.03% of cells | met |
| Snoop pins (`scripts/check_revb.py`) | east edge, M6, rev A's order | north edge, M5 and M7 | 96 of 96 east on M6 in rev A's order | met |
| Frozen RTL, macros, clock tree and other pins | unchanged | | unchanged (`signoff` frozen, `scripts/check_revb.py`) | met |
| Cells added, resized or moved by the ECO | 1,500 or fewer | | 3 hold cells resized to a faster flavor, and 96 nets routed again | met |
| Placed setup at the trial stage | -56 ps or better | +15.2 ps (run P12) | | met |
| Placed cells (`signoff`, taps aside) | about 50,000 estimated; about 75,000 in the corrected plan | 74,662 | 74,662 | as planned |

`signoff` has no figure for the SLVT share, so the project's floorplan check (`scripts/check_floorplan.py`) holds that target. The requirements' cell count is an estimate; the specification's section Parameters and sizes corrects the plan from the units' sizes to about 61,000 synthesized and about 75,000 placed cells at `WINDOW_DEPTH` 192, the lowest allowed, and the locked ceiling of 100,000 stands. The margins are thin. The worst setup path at SS runs inside the block, from `hit_start[6]_reg` into the squash select's match register, with 10.5 ps, and the worst hold path at FF, 3.5 ps, is a scan link in the register file. Rev B's worst LSU input path, `lsu_replay_ready` into the replay output's clock gate, keeps 18.5 ps at SS against the 722 ps budget (`runs/port-reference.rst`).

## RTL freeze

The RTL is frozen at commit `c6c8ed1`, the last change to `rtl/` (WINDOW_DEPTH 192), which runs F2 and F3 implement. After freeze, an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it:

| Outline | Size | Area |
|---|---|---|
| core | 148.932 x 223.560 um | 33,295 um2 |
| die | 153.252 x 227.880 um | 34,923 um2 |

The utilization that the project's own floorplan check measures on the routed database of run F8 is 46.75% (cells, taps and macros over the core), 46.77% in run F5 and 46.75% in run F3.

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
- `runs/runs.rst`: the table of runs and a record of each run that decided something, with the rev B ECO in `runs/revb.rst`, the clean rebuild in `runs/rebuild.rst` and the signed-off runs F8 and B3 in `runs/port-reference.rst`
- `runs/signoff.csv`: the figures that `signoff` recorded in runs F8 and B3
- `runs/project-checks.csv`: the figures of the project's own sign-off scripts in runs F8 and B3
- `signoff/pending`: every open sign-off item with its figure
