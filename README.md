# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7 at 900 MHz, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks.

![Placed trial layout](runs/placed.png)

## Status

The design is not signed off. The RTL, testbench, protocol models, constraints and the flow through placement are in place. Clock tree, routing, GDS and the full sign-off run are not done yet, and placed timing is far from closed. The figures below come from commit `ccb9f6c`: the testbench through `signoff`, and placement run P4 recorded in `runs/runs.rst`, made from a clean clone of that commit.

| Target | Required | Measured | State |
|---|---|---|---|
| Sustained allocations per cycle | 2.0 or more | 2.000 (bench `test=workload`) | met |
| Snoop-to-squash latency without contention | 8 cycles or fewer | 6, and 8 with contention (bench `test=latency`) | met |
| Testbench runs on the RTL | all pass | 9 of 9 pass | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 63% (19 of 30) | open, better tests needed |
| Clock `clk_core` at SS with 5% OCV | 1,111 ps, slack 0 | -484 ps after placement (run P4) | open |
| Placed cells | about 50,000 | 96,572 at `WINDOW_DEPTH` 256 (run P4) | open, over plan |
| Utilization | 48% routed | 45.5% placed (run P4) | open until routing |
| Outline | about 3:2, taller than wide | core 157.5 x 236.5 um (run P4) | trial; fixed at RTL freeze |
| SLVT share | 25% or less | 0.04% (run P4) | met |
| Port budgets, rev A and rev B | LSU 611/722 ps, snoop 500/556 ps | constraints in place; `signoff --early` passes on the placed database | timing open |
| Static IR drop | 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| Rev B ECO | signed off | not started | open |

Open items with their figures are listed in `signoff/pending`. RTL freeze has not been declared.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: the reference model's self-test, sign-off of lock, design, testbench and mutants, the flow through placement with its checks and the floorplan check, and early sign-off on the placed database |
| `make synth`, `make place` | the flow's stages, each restarted only when the content of its inputs changes |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not run in CI) |
| `make signoff-function` | `signoff`'s lock, design, bench and mutants checks on the RTL |
| `make signoff-early` | `signoff --early` on the placed database |

`.ci/run` calls `make ci`. The project needs these installed tools: Yosys with `read_slang`, OpenROAD, Verilator, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, handshakes, registers and resets, cycle by cycle
- `doc/design_review.rst`: the review findings and what covers each
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
