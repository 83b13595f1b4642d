# Load-order checker (Larches-VMC)

The load-order checker watches the load elements that a vector LSU performs out of order. It records the cache line of every performed element in a four-bank snoop filter, and when an L2 invalidation or an L1 eviction hits a line that an early-performed element has read, it squashes that element and every younger one and replays their addresses to the LSU. The block is hardened flat as `load_order_checker` in ASAP7 at 900 MHz, with four `fakeram7_64x256` filter banks and four `fakeregfile_64x64` replay banks.

![Placed trial layout](runs/placed.png)

STATUS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and testbench, the flow through placement with its checks, early sign-off on the placed database, the floorplan check |
| `make synth`, `make place` | the flow's stages, each restarted only when the content of its inputs changes |
| `make model` | the Murphi protocol models (needs Debian's `rumur`; not run in CI) |
| `make bench` | the testbench runs on the RTL with Verilator |

`.ci/run` calls `make ci`. The project needs these installed tools: Yosys with `read_slang`, OpenROAD, Verilator, Python 3, the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off. `build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, handshakes, registers and resets, cycle by cycle
- `doc/design_review.rst`: the review findings and what covers each
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
