# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7 at 900 MHz, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks, at `WINDOW_DEPTH` 192.

![Routed layout, run F2](runs/routed.png)

## Status

The design is not signed off. The first full pass has run: run F2 took commit `b356191` from synthesis to a routed database and GDS (with the two hand changes that its record names), and `make -o gds signoff` ran every sign-off step on it. That was not yet a rebuild from a clean checkout, because F2's flow stages were run one by one with those changes. `signoff` gave SIGNOFF FAIL with 22 checks passed and routing, drc, lvs, slack, clocks, electrical and record failed; every miss is in `signoff/pending` with its figure, and the recorded figures are in `runs/signoff.csv`. The clock tree has since been rebuilt by latency (commit `b7c8de2`), which run F3 took to -108 ps at global route; F3 is not yet routed or signed off. Rev B has not started.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Sustained allocations per cycle | 2.0 or more | 2.000 | bench `test=workload`, F2 sign-off | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention | bench `test=latency` | met |
| Testbench, RTL and gate level | all runs pass | 11 of 11 on the RTL; 22 of 22 gate-level runs | F2 sign-off | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | F2 sign-off | met |
| Coverage | 90% of lines and branches | 846 of 846 lines, 277 of 278 branches | F2 sign-off | met |
| Equivalence and RTL match of the final netlist | proved | passed | F2 sign-off | met |
| Scan chains | 9 chains shift | 9 of 9 (815 to 816 flops on `clk_core`, 118 on `clk_reg`) | `scripts/scan_shift.py` on F2 | met |
| Unknown control outputs after reset (Icarus) | none | none in either reset order | `tests/fourstate` | met |
| `clk_core` setup at SS, 5% OCV | slack 0 | -241 ps (F2); -108 ps at global route (F3) | F2 sign-off, F3 report | open |
| Hold at FF | slack 0 | -1.2 ps (F2) | F2 sign-off | open |
| Port registers near the mean arrival | within 55.6 ps | 96.4 ps (F2); 26.5 ps at global route (F3) | F2 sign-off, F3 report | open |
| Clock slew at TT | 60 ps | 33.5 ps at the register clock pins (`signoff`); 109.9 ps at the SRAM clock gates' clock pins, 22 tree pins over (`scripts/clock_slew.py`) | F2 | open |
| Routing and DRC | clean | 200 routing violations, 6 DRC markers, 16 LVS shorts | F2 sign-off | open |
| Static IR drop | 3% per rail | 1.20% VDD, 1.23% VSS | F2 sign-off | met |
| Utilization | 48% routed | 46.97% (band 46 to 50%) | `scripts/check_floorplan.py` on F2 | met |
| Outline | about 3:2, taller than wide | core 148.932 x 223.560 um | floorplan | met |
| SLVT share | 25% or less | 3.4% (2,574 of 75,601 cells) | `scripts/check_floorplan.py` on F2 | met |
| Cells | about 50,000 placed | 75,601 routed at the lowest depth allowed | F2 final report | over plan |
| Rev B ECO | signed off | not started | | open |

Placement at the trial stage (run P11) reached -61.4 ps against the trial target of -56 ps.

## RTL freeze

The RTL is frozen at commit `c6c8ed1`, the last change to `rtl/` (WINDOW_DEPTH 192), which runs F2 and F3 implement. After freeze, an RTL change needs a reason from a report, a review or a failing test. The outline is fixed with it:

| Outline | Size | Area |
|---|---|---|
| core | 148.932 x 223.560 um | 33,295 um2 |
| die | 153.252 x 227.880 um | 34,923 um2 |

The utilization that the project's own final report measures on run F2 is 46.97% (cells, taps and macros over the core).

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
