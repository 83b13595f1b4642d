#!/usr/bin/env python3
# Clock tree slew

import argparse
import glob
import math
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CORNERS = ["SS", "TT", "FF"]
WORST_SHOWN = 10

parser = argparse.ArgumentParser(description="Report the slew at every pin of the clock tree, by mode and corner.")
parser.add_argument("--odb", required=True, help="routed database")
parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                    help="a mode and its constraints, once for each mode")
parser.add_argument("--parasitics", default="extract", metavar="extract|placement|SPEF",
                    help="extract with the kit's rules (default), estimate from placement, or read a SPEF")
parser.add_argument("--limit-ps", type=float, default=60.0, help="slew limit at every corner and mode")
parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "lib"))
parser.add_argument("--macro-libs", nargs="*", default=None)
parser.add_argument("--out", required=True, help="work folder under build/")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each OpenROAD session")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


def fail(message):
    print(f"clock_slew: {message}")
    print("clock_slew: FAIL")
    sys.exit(1)


def openroad(script, log):
    print(f"clock_slew: running openroad {os.path.basename(script)} (log {log})", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{script} ran past {args.timeout} s")
    except FileNotFoundError:
        fail("openroad is not installed")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "SLEW_DONE" not in text:
        fail(f"{script} failed (exit {result.returncode}):\n{text[-2000:]}")
    return text


# Collect the views
if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")
modes = []
for entry in args.mode:
    name, _, sdc = entry.partition("=")
    if not name or name in [mode for mode, _ in modes]:
        fail(f"mode {entry}: every mode needs its own name")
    if not sdc or not os.path.isfile(sdc):
        fail(f"mode {entry}: no constraints file")
    modes.append((name, os.path.abspath(sdc)))
libraries = {}
for corner in CORNERS:
    libraries[corner] = sorted(glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib")))
    if not libraries[corner]:
        fail(f"no {corner} Liberty files in {args.lib_dir}; run 'make libs' first")
macro_libs = args.macro_libs
if macro_libs is None:
    macro_libs = [os.path.join(platform, "lib", "NLDM", f"{name}.lib") for name in ("fakeram7_64x256", "fakeregfile_64x64")]
for path in macro_libs:
    if not os.path.isfile(path):
        fail(f"no macro Liberty {path}")

# Extract the parasitics once
# The kit has one set of extraction rules, so every corner reads the same SPEF.
spef = None
if args.parasitics == "extract":
    spef = os.path.abspath(os.path.join(args.out, "clock_slew.spef"))
    if os.path.exists(spef):
        os.remove(spef)
    rules = os.path.join(platform, "rcx_patterns.rules")
    script = os.path.join(args.out, "extract.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(args.odb)}\n"
                     f"define_process_corner -ext_model_index 0 X\n"
                     f"extract_parasitics -ext_model_file {rules}\n"
                     f"write_spef {spef}\n"
                     f"puts SLEW_DONE\n")
    openroad(script, os.path.join(args.out, "extract.log"))
    if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
        fail(f"extraction wrote no SPEF, so {args.odb} holds no routed wire (see extract.log)")
elif args.parasitics != "placement":
    spef = os.path.abspath(args.parasitics)
    if not os.path.isfile(spef):
        fail(f"no SPEF {spef}")
print(f"clock_slew: parasitics {'estimated from placement' if spef is None else 'from ' + spef}")

# Measure every mode at every corner
# Clock pins are the pins of every net of the clock network, which runs
# through buffers, inverters and clock gates to the flops and macros.
measure = """
set pin_count 0
foreach net [sta::find_all_clk_nets] {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[[$iterm getInst] getMaster] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName] port
    }
    foreach {name cell} $names {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "SLEW_MISSING $name"
            continue
        }
        puts "SLEW $name $cell [get_property $pin slew_max]"
        incr pin_count
    }
}
puts "SLEW_PINS $pin_count"
puts SLEW_DONE
"""
results = {}
for mode, sdc in modes:
    for corner in CORNERS:
        script = os.path.join(args.out, f"{mode}_{corner}.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(args.odb)}\n")
            for path in libraries[corner] + macro_libs:
                handle.write(f"read_liberty {os.path.abspath(path)}\n")
            handle.write(f"set ::clock_tree_built 1\n"
                         f"set ::sdc_mode {mode}\n"
                         f"read_sdc {sdc}\n"
                         f"set_propagated_clock [all_clocks]\n")
            if spef is None:
                handle.write(f"source {os.path.join(platform, 'setRC.tcl')}\nestimate_parasitics -placement\n")
            else:
                handle.write(f"read_spef {spef}\n")
            handle.write(measure)
        text = openroad(script, os.path.join(args.out, f"{mode}_{corner}.log"))
        pins = []
        for line in text.splitlines():
            if line.startswith("SLEW "):
                fields = line.split()
                try:
                    slew = float(fields[3])
                except (IndexError, ValueError):
                    slew = math.nan
                if len(fields) != 4 or math.isnan(slew):
                    fail(f"unparsed line in {mode}_{corner}.log: {line}")
                pins.append((slew, fields[1], fields[2]))
        counted = [line for line in text.splitlines() if line.startswith("SLEW_PINS ")]
        lost = [line.split()[1] for line in text.splitlines() if line.startswith("SLEW_MISSING ")]
        if lost:
            fail(f"{mode} at {corner}: {len(lost)} clock pins not found by the timer, first {lost[0]}")
        if not pins or not counted or int(counted[0].split()[1]) != len(pins):
            fail(f"{mode} at {corner}: no clock pin found or the count does not match")
        results[(mode, corner)] = sorted(pins, reverse=True)

# Write every pin
limit = f"{args.limit_ps:g}"
with open(os.path.join(args.out, "clock_slew.tsv"), "w") as handle:
    handle.write("mode\tcorner\tpin\tcell\tslew_ps\n")
    for mode, _ in modes:
        for corner in CORNERS:
            for slew, pin, cell in results[(mode, corner)]:
                handle.write(f"{mode}\t{corner}\t{pin}\t{cell}\t{slew:.1f}\n")

# Judge every mode at every corner
over = []
for mode, _ in modes:
    for corner in CORNERS:
        pins = results[(mode, corner)]
        worst = pins[0][0]
        failing = [pin for pin in pins if pin[0] > args.limit_ps]
        verdict = "FAIL" if failing else "PASS"
        print(f"clock_slew: {mode} {corner}: {len(pins)} clock pins, worst {worst:.1f} ps, "
              f"{len(failing)} over {limit} ps  {verdict}")
        for slew, pin, cell in pins[:WORST_SHOWN]:
            print(f"    {slew:7.1f} ps  {pin} ({cell})")
        print(f"FIGURE clock_slew_{mode}_{corner}_ps {worst:.1f} <={limit}")
        if failing:
            over.append(f"{mode} {corner} ({len(failing)} pins)")

if over:
    fail(f"clock pins over {limit} ps in {', '.join(over)}")
print(f"clock_slew: every clock pin within {limit} ps at {', '.join(CORNERS)} in {len(modes)} modes")
print("clock_slew: PASS")
