# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7 at 900 MHz, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks, at `WINDOW_DEPTH` 192. It is delivered in two revisions on one outline: rev A on the current port budgets, and rev B, an ECO that moves the snoop pins from the north edge to the east edge and meets the revised LSU and snoop budgets.

![Routed layout of release 1.0, rev B (runs B4 and B5 draw the same picture)](runs/routed-b4.png)

## Results

Release 1.0 passes sign-off for both revisions. The figures come from the release run (runs F11 and B5, `runs/release-1.0.rst`), which built everything from a fresh clone of commit `6573148` with an empty build folder, at 8 threads, unless a row names another run. `signoff`'s own figures are recorded in `runs/signoff.csv` (runs F10 and B4, equal to the release run's) and the project scripts' in `runs/project-checks.csv`.

| Target | Required | Rev A (run F11) | Rev B (run B5) | State |
|---|---|---|---|---|
| Sustained allocations per cycle | 2.0 or more | 2.000 (bench `test=workload`) | same RTL | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention (bench `test=latency`) | same RTL | met |
| Testbench on RTL, synthesized and final netlists | all pass | 11 of 11 runs; 22 of 22 gate-level runs | 22 of 22 gate-level runs | met |
| Mutants, the design's own bench | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 28 of 30, 19 of 20 at `2ccb193` | same | met |
| Coverage | 90% of lines and branches | 846 of 846 lines, 277 of 278 branches | same | met |
| Equivalence and RTL match of the final netlist | proved | passed | passed | met |
| Scan chains shift (`scripts/scan_shift.py`) | 9 chains | 9 of 9, 6,642 flops | 9 of 9 | met |
| No unknown control output after reset (Icarus, `tests/fourstate`) | none | none in either reset order | same RTL | met |
| `clk_core` setup at SS, 5% OCV | slack 0 | +3.6 ps at rev A's budgets | +3.6 ps at rev B's | met, thin |
| Hold at SS, TT and FF, both modes | slack 0 | +4.2 ps at FF | +4.2 ps at FF | met, thin |
| Port budgets in the timed constraints (`signoff` sdc) | LSU, snoop | 611 ps, 500 ps | 722 ps, 556 ps; rev A's constraints fail under rev B's configuration (run B4) | met |
| Port registers near the mean arrival | within 55.6 ps at SS | 33.1 ps | 33.1 ps | met |
| Clock slew, every tree pin, every corner and mode (`scripts/clock_slew.py`) | 60 ps | 56.8 ps at SS, 50.0 ps at TT, 48.8 ps at FF | 56.8 ps at SS, 50.0 ps at TT, 48.8 ps at FF | met |
| Clock slew at register clock pins, TT (`signoff`) | 60 ps | 37.3 ps | 37.3 ps | met |
| Slew, capacitance | Liberty limits | no pin over (worst 315 ps against 320 ps at SS) | no pin over | met |
| Routing, DRC, LVS | clean | clean | clean | met |
| Static IR drop | 3% per rail | 1.19% VDD, 1.41% VSS | 1.19% VDD, 1.41% VSS | met |
| Power on the sustained workload, TT | | 28.4 mW, an estimate (typical-only SRAM views) | 28.4 mW, an estimate | |
| Die area (`signoff` goal) | 34,100 um2 or less | 34,084 um2 (151.362 x 225.180 um) | the same outline | met |
| Utilization (`scripts/check_floorplan.py`) | 48% routed, band 47 to 49% | 47.84% | 47.84% | met |
| Outline | about 3:2, taller than wide | 1.502 | the same outline | met |
| SLVT share (`scripts/check_floorplan.py`) | 25% or less | 2.48% of cells | 2.48% of cells | met |
| Snoop pins (`scripts/check_revb.py`) | east edge, M6, rev A's order | north edge, M5 and M7 | 96 of 96 east on M6 in rev A's order | met |
| Frozen RTL, macros, clock tree and other pins | unchanged | | unchanged (`signoff` frozen, `scripts/check_revb.py`) | met |
| Cells added, resized or moved by the ECO | 1,500 or fewer | | 0 cells; the 96 snoop nets and one scan-enable net routed again | met |
| Placed setup at the trial stage | -56 ps or better | +25.5 ps (run F9, before the tree) | | met |
| Placed cells (`signoff`, taps aside) | about 50,000 estimated; about 75,000 in the corrected plan | 74,316 | 74,316 | as planned |

`signoff` has no figure for the SLVT share, so the project's floorplan check (`scripts/check_floorplan.py`) holds that target. The requirements' cell count is an estimate. The specification's section Parameters and sizes corrects the plan from the units' sizes to about 61,000 synthesized and about 75,000 placed cells at `WINDOW_DEPTH` 192, the lowest allowed, and the locked ceiling of 100,000 stands.

## Release 1.0

The release commit is `6573148`. A fresh clone of it, with an empty build folder and 8 threads, ran `make release` and then `make views revb-views` (`runs/release-1.0.rst`). That built both revisions to GDS, ran every project script and bad case, and ran `signoff run --release` on both configurations, which leaves nothing open and compares the figures with `runs/signoff.csv`.

| Revision | Configuration | Verdict under `--release` |
|---|---|---|
| rev A | `signoff/load_order_checker.toml` | SIGNOFF PASS, 28 checks passed |
| rev B | `signoff/load_order_checker_revb.toml` | SIGNOFF PASS, 29 checks passed, the frozen check among them |

`signoff`'s lock check compares the limits with a locked copy kept outside the repository, so it was not applicable in the fresh clone, and it passed for both configurations in the working checkout at the same `signoff/` files.

Rev B's tighter port budgets stand in `signoff/load_order_checker_revb.limits.toml`, which `signoff` merges ahead of the locked limits, so its own sdc check holds rev B to 722 ps and 556 ps. Every project script passed for both revisions, and each bad case failed as it must. The commits after `6573148` add the release record, the integration notes, `scripts/pin_table.py`, which printed the notes' pin tables and is not part of the flow, and two bench checks that catch two more mutants. With those checks, `make release` ran again at `2ccb193` in the release clone, reusing every flow stage, and passed for both revisions.

The hand-off of each revision is one folder of views, which `make views` (rev A, `build/flow/views`) and `make revb-views` (rev B, `build/revb/views`) build from the repository: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each mode. The routed databases stay under `build/flow` and `build/revb` and are not committed. `doc/integration.rst` is the guide for the chip team: outline, pins, supplies and feed points, clocks, budgets, exceptions, scan, and the figures that are estimates.

## Open items and weaknesses

Nothing is open in `signoff/pending`. These weaknesses stand:

- The timing margins are thin. Setup keeps +3.6 ps at SS, against +10.5 ps in run F8 on the first outline. The worst path is the enable of window group 25's clock gate, from `alloc_seq[29]_reg` through 15 cells that are all SLVT already, so the routed-database stage, which changes only threshold voltages, cannot widen it, and only sizing with new routes could. The next is the replay output gate's enable from `lsu_replay_ready` (+12.0 ps at rev B's budget in a slow-corner session, run B4), and every data endpoint keeps 21 ps or more. Hold keeps +4.2 ps at FF, on the scan link from `scan_in[0]` into `lsu_replay_addr[205]_reg`.
- The worst slew is 315 ps against the 320 ps limit at SS.
- Three mutants of `signoff`'s draw survive the bench at `2ccb193`, within its bars (28 of 30 caught, 19 of 20 in control logic): the replay engine's present condition (`rtl/replay_engine.sv`, `|lane_offered` stuck at 1), which changes only `lsu_replay_slot` while no lane is valid, the reset value of the snoop port's compare-valid bit, which adds one empty compare after reset, and replay bank 3's write enable held high at the macro pin, which matters only in scan shift. None changes an output that the specifications define, so no test answers them (`runs/release-1.0.rst`). Release 1.0 itself left five, 27 of 30 and 18 of 20.
- Power, static IR drop and every timing arc at an SRAM rest on the SRAMs' typical-only Liberty and are estimates (`doc/integration.rst`, section Estimates).
- Rev B's reroute takes the wires off one scan-enable net before routing (`REVB_UNREACHED_PINS` in `make/revb.mk`), because the router's first pass over the existing wires stopped on one of its pins (`runs/outline-48.rst`). The cause was traced to the router's worker setup, not fixed, and another placement can meet it on another pin.
- In the flow's two-corner sessions the port budgets' reference register is the one nearest the mean at both corners, while `signoff` picks one per corner. On rev B's worst LSU path in run B3 the two differed by 0.04 ps.

## RTL freeze

The RTL is frozen at commit `c6c8ed1`, the last change to `rtl/` (WINDOW_DEPTH 192), which runs F2 and later implement. After freeze, an RTL change needs a reason from a report, a review or a failing test. The outline was fixed with the RTL and sized once more at commit `f99b680`, because the first one missed the requirements' 48%. It came from a projection of 8,800 um2 of routed cells and taps, while the routed runs held about 8,405 um2, so run F8 measured 46.75%. The core is now sized from F8's measured area, and the specification's limits hold the die to 34,100 um2 at most.

| Outline | Size | Area |
|---|---|---|
| core | 147.042 x 220.860 um | 32,476 um2 |
| die | 151.362 x 225.180 um | 34,084 um2 |

The utilization that the project's own floorplan check measures on the routed database of run F11 is 47.84% (cells, taps and macros over the core). The first outline (core 148.932 x 223.560 um, die 34,923 um2) gave 46.75% in run F8.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's self-test, sign-off of lock, design, testbench, coverage and mutants, the flow through placement with its checks and the floorplan check, and early sign-off on the placed database |
| `make synth`, `make place`, `make gds` | the flow's stages, each restarted only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS for rev A and rev B, `signoff run` on each with every group in both modes, the scan shift simulation, the four-state simulation, the routed floorplan check, clock slew at every corner, and the scripts' bad cases; writes `runs/project-checks.csv`, and with `SIGNOFF_RECORD=--record` lets `signoff` write `runs/signoff.csv` |
| `make release` | the flow and the rev B ECO to GDS, every project script and bad case, and `signoff run --release` on both revisions, which fails on anything open and compares the figures with `runs/signoff.csv`; writes `build/signoff-runs/release-checks.csv` |
| `make views` | rev A's hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty at SS, TT and FF (a session each), netlist, SPEF, and the SDC of each mode |
| `make revb-gds`, `make revb-views` | the rev B ECO on rev A's final database, to GDS, and its views in `build/revb/views` |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not run in CI) |

`.ci/run` calls `make ci`. The project needs these installed tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, handshakes, registers and resets, cycle by cycle
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: views, pins, supplies, clocks and timing for the top level
- `runs/runs.rst`: the table of runs and a record of each run that decided something, with the rev B ECO in `runs/revb.rst`, the clean rebuild in `runs/rebuild.rst`, runs F8 and B3 on the first outline in `runs/port-reference.rst`, the signed-off runs F10 and B4 on the 48% outline in `runs/outline-48.rst`, and the release run F11 and B5 in `runs/release-1.0.rst`
- `runs/signoff.csv`: the figures that `signoff` recorded in runs F10 and B4
- `runs/project-checks.csv`: the figures of the project's own sign-off scripts in runs F10 and B4
- `signoff/pending`: every open sign-off item with its figure (empty)
