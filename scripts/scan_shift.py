#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PERIOD_NS = 10
MARGIN_CYCLES = 64
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("--chains", required=True, help="chain list as the stitch step writes it")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--netlist", help="gate-level Verilog")
source.add_argument("--odb", help="database to write the netlist from")
parser.add_argument("--top", default="load_order_checker")
parser.add_argument("--liberty", nargs="+", help="Liberty files of the cells (default: the flow's SS views)")
parser.add_argument("--models", nargs="*", default=sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv"))),
                    help="behavioural models of the macros")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--out", required=True, help="work folder under build/")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
args = parser.parse_args()


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


def run(command, log, timeout):
    print(f"scan_shift: running {' '.join(command[:3])} ... (log {log})", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        fail(f"{command[0]} exited with {result.returncode}:\n{tail}")


os.makedirs(args.out, exist_ok=True)

# Read the chain list
try:
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    for chain in chains:
        for key in ("name", "clock", "scan_in", "scan_out", "flops"):
            if key not in chain:
                raise ValueError(f"a chain has no '{key}'")
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {args.chains}: {error}")
if not chains:
    fail(f"{args.chains} lists no chain")
print(f"scan_shift: {len(chains)} chains in {args.chains}, "
      f"{min(len(chain['flops']) for chain in chains)} to {max(len(chain['flops']) for chain in chains)} flops")

# Write the netlist from the database
netlist = args.netlist
if args.odb:
    netlist = os.path.join(args.out, "netlist.v")
    script = os.path.join(args.out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.odb)}\n"
                     f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {os.path.abspath(netlist)}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(args.out, "write_netlist.log"), 1800)
if not os.path.isfile(netlist):
    fail(f"no netlist {netlist}")

# Read the top module's ports and instances
with open(netlist) as handle:
    text = handle.read()
top = re.search(rf"module\s+{re.escape(args.top)}\b(.*?)\bendmodule", text, flags=re.S)
if top is None:
    fail(f"{netlist} has no module {args.top}")
body = top.group(1)
ports = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, flags=re.M):
    for name in names.split(","):
        ports[plain(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
if not ports:
    fail(f"no port declarations found in {args.top}")

driver = {}
pins_of = {}
cell_of = {}
statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", flags=re.S | re.M)
for cell, name, connections in statement.findall(body):
    if cell in ("input", "output", "wire", "assign", "module"):
        continue
    name = plain(name)
    cell_of[name] = cell
    pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)}
    pins_of[name] = pins
    for pin, net in pins.items():
        if pin in ("Y", "QN", "Q", "GCLK", "rd_out", "CON", "SN") or pin.startswith("rd_out"):
            driver[net] = (name, pin)
for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, flags=re.M):
    driver[plain(left)] = ("assign", plain(right))
print(f"scan_shift: {netlist}: {len(cell_of)} instances, {len(ports)} port declarations")


def walk_back(net, target, steps=32):
    """Inversions from net back to target through buffers and inverters, or the cell that breaks the path."""
    inversions = 0
    for _ in range(steps):
        if net == target:
            return inversions, None
        if net not in driver:
            return None, f"net {net} has no driver"
        inst, pin = driver[net]
        if inst == "assign":
            net = pin
            continue
        cell = cell_of[inst]
        if cell.startswith(INVERTERS):
            inversions += 1
        elif not cell.startswith(BUFFERS):
            return None, f"net {net} is driven by {inst} ({cell})"
        net = pins_of[inst].get("A")
        if net is None:
            return None, f"{inst} ({cell}) has no input A"
    return None, f"no path within {steps} cells"


# Trace each chain in the netlist
# The expected output follows the inversions of the path. Every SDFH flop
# gives QN, and the path may hold inverters. A path that does not reach the
# listed predecessor is a fault by itself, and its simulation fails as well.
structure_faults = []
parities = []
for chain in chains:
    parity = 0
    previous = chain["scan_in"]
    if previous not in ports and re.sub(r"\[\d+\]$", "", previous) not in ports:
        structure_faults.append(f"{chain['name']}: no port {previous}")
    for flop in chain["flops"]:
        pins = pins_of.get(flop)
        if pins is None or "SI" not in pins or "QN" not in pins:
            structure_faults.append(f"{chain['name']}: {flop} is not a scan flop of the netlist")
            break
        inversions, fault = walk_back(pins["SI"], previous)
        if fault:
            structure_faults.append(f"{chain['name']}: scan input of {flop}: {fault}, not {previous}")
            break
        parity ^= (inversions + 1) % 2
        previous = pins["QN"]
    else:
        inversions, fault = walk_back(chain["scan_out"], previous)
        if fault:
            structure_faults.append(f"{chain['name']}: {chain['scan_out']}: {fault}, not {previous}")
        else:
            parity ^= inversions % 2
    parities.append(parity)
    print(f"scan_shift: {chain['name']} on {chain['clock']}: {len(chain['flops'])} flops, "
          f"{chain['scan_in']} to {chain['scan_out']}, output {'inverted' if parity else 'true'}", flush=True)

# Make the cell models
# Yosys leaves out the integrated clock gates, whose Liberty gives a state
# table, so they get the model below: a latch open while CLK is low passes
# ENA or SE, and GCLK is CLK and the latch.
libraries = args.liberty or sorted(glob.glob(os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "lib", "*_SS_*.lib")))
libraries = [path for path in libraries if "fakeram" not in path and "fakeregfile" not in path]
if not libraries:
    fail("no Liberty files; run 'make libs' first")
cells_file = os.path.join(args.out, "cells.v")
yosys_script = os.path.join(args.out, "cells.ys")
with open(yosys_script, "w") as handle:
    for path in libraries:
        handle.write(f"read_liberty -ignore_miss_func {os.path.abspath(path)}\n")
    handle.write(f"write_verilog -noattr {os.path.abspath(cells_file)}\n")
run(["yosys", "-q", "-s", yosys_script], os.path.join(args.out, "cells.log"), 600)
with open(cells_file) as handle:
    modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))

gates = set()
for path in libraries:
    with open(path) as handle:
        gates |= set(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read()))
gates -= modelled
with open(os.path.join(args.out, "clock_gates.v"), "w") as handle:
    for name in sorted(gates):
        handle.write(f"module {name}(input CLK, input ENA, input SE, output GCLK);\n"
                     f"  reg open;\n"
                     f"  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n"
                     f"  assign GCLK = CLK & open;\n"
                     f"endmodule\n")
missing = sorted(set(cell_of.values()) - modelled - gates - {os.path.basename(path).split(".")[0] for path in args.models})
if missing:
    fail(f"no model for the cells {' '.join(missing[:10])}")
print(f"scan_shift: {len(modelled)} cell models from {len(libraries)} Liberty files, {len(gates)} clock gates modelled here")

# Write the patterns and the testbench
cycles = max(len(chain["flops"]) for chain in chains) + MARGIN_CYCLES
generator = random.Random(args.seed)
patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
clocks = sorted({chain["clock"] for chain in chains})
for name in clocks + [args.scan_enable]:
    if name not in ports:
        fail(f"{args.top} has no port {name}")


def declare(name, direction, msb, lsb):
    width = f"[{msb}:{lsb}] " if msb is not None else ""
    return f"  {'reg' if direction == 'input' else 'wire'} {width}{verilog_name(name)};\n"


def bit(port):
    if port in ports:
        return verilog_name(port)
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if match is None or match.group(1) not in ports:
        fail(f"{args.top} has no port {port}")
    return port


bench = os.path.join(args.out, "scan_shift_tb.v")
with open(bench, "w") as handle:
    handle.write("`timescale 1ns/1ps\nmodule scan_shift_tb;\n")
    for name, (direction, msb, lsb) in sorted(ports.items()):
        handle.write(declare(name, direction, msb, lsb))
    handle.write(f"  {args.top} dut (" + ", ".join(f".{verilog_name(name)}({verilog_name(name)})"
                                             for name in sorted(ports)) + ");\n")
    for index, pattern in enumerate(patterns):
        handle.write(f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{pattern[::-1]};\n"
                     f"  reg [{cycles - 1}:0] seen_{index};\n")
    handle.write("  integer cycle;\n  initial begin\n")
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if direction == "input" and name not in clocks:
            handle.write(f"    {verilog_name(name)} = 0;\n")
    handle.write(f"    {verilog_name(args.scan_enable)} = 1;\n")
    for name in clocks:
        handle.write(f"    {verilog_name(name)} = 0;\n")
    handle.write(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin\n      #1;\n")
    for index, chain in enumerate(chains):
        handle.write(f"      seen_{index}[cycle] = {bit(chain['scan_out'])};\n"
                     f"      {bit(chain['scan_in'])} = pattern_{index}[cycle];\n")
    handle.write(f"      #{PERIOD_NS // 2 - 1};\n")
    for name in clocks:
        handle.write(f"      {verilog_name(name)} = 1;\n")
    handle.write(f"      #{PERIOD_NS // 2};\n")
    for name in clocks:
        handle.write(f"      {verilog_name(name)} = 0;\n")
    handle.write("      if (cycle % 200 == 0) $display(\"SHIFT cycle %0d\", cycle);\n")
    handle.write("    end\n")
    for index in range(len(chains)):
        handle.write(f"    $display(\"SEEN {index} %b\", seen_{index});\n")
    handle.write("    $finish;\n  end\nendmodule\n")

# Build and run the simulation
simulation = os.path.join(args.out, "scan_shift.vvp")
run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, netlist, cells_file,
     os.path.join(args.out, "clock_gates.v")] + args.models, os.path.join(args.out, "iverilog.log"), 1800)
sim_log = os.path.join(args.out, "simulation.log")
run(["vvp", "-n", simulation], sim_log, args.timeout)
with open(sim_log) as handle:
    seen = {int(index): bits[::-1] for index, bits in re.findall(r"^SEEN (\d+) ([01xz]+)", handle.read(), flags=re.M)}
if len(seen) != len(chains):
    fail(f"the simulation printed {len(seen)} of {len(chains)} chain outputs")

# Compare each scan output with its pattern
# The output sampled in cycle t + N is the bit shifted in at cycle t, after N
# flops, inverted when the path inverts. A chain whose output matches at
# another delay is reported with that delay, which shows a short chain.
faults = list(structure_faults)
for index, chain in enumerate(chains):
    length = len(chain["flops"])
    expected = "".join(str(int(value) ^ parities[index]) for value in patterns[index])
    output = seen[index]
    compared = output[length:]
    wanted = expected[:cycles - length]
    wrong = [cycle for cycle, (got, want) in enumerate(zip(compared, wanted)) if got != want]
    if not wrong:
        print(f"scan_shift: {chain['name']}: {len(compared)} bits out after {length} cycles, all as shifted in")
        continue
    other = [delay for delay in range(1, cycles - 16) for flip in (0, 1)
             if all(int(got) ^ flip == int(want) for got, want in zip(output[delay:], patterns[index]) if got in "01")
             and output[delay:].count("x") == 0]
    hint = f", the output matches a delay of {other[0]} cycles" if other else ""
    faults.append(f"{chain['name']}: {len(wrong)} of {len(compared)} bits wrong, first at cycle "
                  f"{wrong[0] + length} (seen {compared[wrong[0]]}, expected {wanted[wrong[0]]}){hint}")
    print(f"scan_shift: {faults[-1]}", flush=True)

print(f"FIGURE scan_chains_failing {len({fault.split(':')[0] for fault in faults})} 0")
if faults:
    for fault in structure_faults:
        print(f"scan_shift: {fault}")
    fail(f"{len(faults)} faults in {len(chains)} chains")
print(f"FIGURE scan_chains {len(chains)}")
print(f"FIGURE scan_flops {sum(len(chain['flops']) for chain in chains)}")
print(f"scan_shift: {len(chains)} chains shift {cycles} bits through every flop")
print("scan_shift: PASS")
