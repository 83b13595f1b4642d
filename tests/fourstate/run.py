#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ORDERS = ["core_first", "both_first"]

parser = argparse.ArgumentParser(description="Judge the outputs for unknown values around each reset, in Icarus.")
parser.add_argument("--design", nargs="+", help="sources in place of the RTL of design.json")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "fourstate"))
parser.add_argument("--seconds", type=int, default=600, help="limit for each run")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def fail(message):
    print(f"fourstate: {message}")
    print("fourstate: FAIL")
    sys.exit(1)


# Collect the sources
if args.design:
    sources = args.design
else:
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    sources += sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))

    # Add the kit's model of the clock-gate cell that clock_gate wraps
    kit_models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell",
                              "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources.append(kit_models)
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    fail(f"missing sources: {' '.join(missing)}")

# Build the bench
# Icarus keeps the immediate assertions that it supports and drops the
# concurrent ones, which are judged in the other simulators.
simulation = os.path.join(args.out, "fourstate.vvp")
command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", simulation, "-s", "fourstate_tb",
           os.path.join(HERE, "fourstate_tb.sv")] + sources
print(f"fourstate: building {len(sources)} sources with {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}", flush=True)
try:
    built = subprocess.run(command, capture_output=True, text=True, timeout=900)
except FileNotFoundError:
    fail("iverilog is not installed")
except subprocess.TimeoutExpired:
    fail("iverilog ran past 900 s")
with open(os.path.join(args.out, "iverilog.log"), "w") as handle:
    handle.write(built.stdout + built.stderr)
if built.returncode != 0:
    lines = [line for line in (built.stdout + built.stderr).splitlines() if line.strip()]
    units = sorted({os.path.basename(line.split(":")[0]) for line in lines if ".sv:" in line or ".v:" in line})
    print("\n".join(lines[:30]))
    fail(f"Icarus cannot build the design ({len(lines)} messages, in {' '.join(units) or 'no named file'}); "
         f"no run was made")

# Run each order of resets
failed = []
for order in ORDERS:
    log = os.path.join(args.out, f"{order}.log")
    print(f"fourstate: run {order}", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", simulation, f"+order={order}"], capture_output=True, text=True,
                                timeout=args.seconds)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"vvp ran past {args.seconds} s\n"
        result = None
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith("FOURSTATE")]
    for line in lines:
        print(f"    {line}")
    counted = [line.split()[2] for line in lines if line.startswith("FOURSTATE FAIL:") and "unknown values" in line]
    if lines and lines[-1] == "FOURSTATE PASS":
        counted = ["0"]
    print(f"FIGURE fourstate_{order}_unknown_values {counted[0] if counted else 'none'} 0")
    if result is None or result.returncode != 0 or not lines or lines[-1] != "FOURSTATE PASS":
        failed.append(order)

if failed:
    fail(f"runs {' '.join(failed)} failed (logs in {args.out})")
print(f"fourstate: {len(ORDERS)} runs, no unknown control output after reset")
print("fourstate: PASS")
