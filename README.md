# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7 at 900 MHz, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks, at `WINDOW_DEPTH` 192.

![Routed layout, run F3](runs/routed.png)

## Status

The design is not signed off. Run F3 took commit `0f2dedc` (whose stages up to detailed routing equal those of `687230a`) from synthesis to a routed database and GDS with no change by hand, and `make -o gds signoff` then ran every sign-off step on it (not yet a rebuild from a clean checkout). `signoff` passes 22 checks, among them routing, DRC, LVS, clocks, IR, gate-level simulation, equivalence and the RTL match. Setup slack, slew and the figures record are open, and so is the project's own clock slew check; each is in `signoff/pending` with its figure. The run itself ended SIGNOFF FAIL only because four rows of the open list, for routing, DRC, LVS and clocks, had nothing failing under them any more. Those rows are removed, and the run has not been repeated since. The recorded figures are in `runs/signoff.csv`, and run F2, the first and dirtier pass, is recorded beside F3 in `runs/first-routed.rst`. Rev B has not started.

| Target | Required | Measured (run F3 unless named) | State |
|---|---|---|---|
| Sustained allocations per cycle | 2.0 or more | 2.000 (bench `test=workload`) | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention (bench `test=latency`) | met |
| Testbench on RTL, synthesized and final netlists | all pass | 11 of 11 runs; 22 of 22 gate-level runs | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | met |
| Coverage | 90% of lines and branches | 846 of 846 lines, 277 of 278 branches | met |
| Equivalence and RTL match of the final netlist | proved | passed | met |
| Scan chains shift (`scripts/scan_shift.py`) | 9 chains | 9 of 9 (815 or 816 flops on `clk_core`, 118 on `clk_reg`) | met |
| No unknown control output after reset (Icarus, `tests/fourstate`) | none | none in either reset order | met |
| `clk_core` setup at SS, 5% OCV | slack 0 | -147.6 ps, 52 of 14,682 endpoints (F2: -241 ps) | open |
| Hold at SS and FF, both modes | slack 0 | met (F2: -1.2 ps) | met |
| Port registers near the mean arrival | within 55.6 ps at SS | 31.8 ps (F2: 96.4 ps) | met |
| Clock slew at TT | 60 ps | 33.3 ps at register clock pins (`signoff`); 67.9 ps at 7 tree pins (`scripts/clock_slew.py`) | open |
| Slew, capacitance | Liberty limits | 64 pins over 320 ps at SS | open |
| Routing, DRC, LVS | clean | clean (F2: 200 routing violations) | met |
| Static IR drop | 3% per rail | 1.20% VDD, 1.42% VSS | met |
| Utilization (`scripts/check_floorplan.py`) | 48% routed | 46.75% (band 46 to 50%) | met |
| Outline | about 3:2, taller than wide | 1.501 | met |
| SLVT share | 25% or less | 2.6% (1,928 of 74,816 cells) | met |
| Cells | about 50,000 placed | 74,816 routed at the lowest depth allowed | over plan |
| Rev B ECO | signed off | not started | open |

Placement at the trial stage (run P11) reached -61.4 ps against the trial target of -56 ps.

## RTL freeze

The RTL is frozen at commit `c6c8ed1`, the last change to `rtl/` (WINDOW_DEPTH 192), which runs F2 and F3 implement. After freeze, an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it:

| Outline | Size | Area |
|---|---|---|
| core | 148.932 x 223.560 um | 33,295 um2 |
| die | 153.252 x 227.880 um | 34,923 um2 |

The utilization that the project's own floorplan check measures on the routed database of run F3 is 46.75% (cells, taps and macros over the core), 46.97% in run F2.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's self-test, sign-off of lock, design, testbench, coverage and mutants, the flow through placement with its checks and the floorplan check, and early sign-off on the placed database |
| `make synth`, `make place`, `make gds` | the flow's stages, each restarted only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, `signoff run` with every group in both modes, the scan shift simulation, the four-state simulation, the routed floorplan check, clock slew at every corner, and the scripts' bad cases; writes `runs/signoff.csv` |
| `make views` | hand-off views: Liberty at SS, TT and FF (a session each), abstract LEF, netlist, SPEF and SDC |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not run in CI) |

`.ci/run` calls `make ci`. The project needs these installed tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, handshakes, registers and resets, cycle by cycle
- `doc/design_review.rst`: the review findings and what covers each
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `runs/signoff.csv`: the figures of the last full sign-off run
- `signoff/pending`: every open sign-off item with its figure
