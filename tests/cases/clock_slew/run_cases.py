#!/usr/bin/env python3
# Clock slew on small placed trees

import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "clock_slew.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
out = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else "build/clock_slew/cases")

# Each case: flops, buffers that share them, the corners that must fail
# The four branch buffers of loaded_branches drive 24 flops each. They stay near 50 ps at TT and
# rise above 60 ps only at SS, so the case fails at the slow corner alone.
CORNERS = ["SS", "TT", "FF"]
CASES = [
    ("buffered_tree", 32, 4, []),
    ("one_small_buffer", 160, 0, ["SS", "TT", "FF"]),
    ("loaded_branches", 96, 4, ["SS"]),
]


def netlist(flops, branches):
    """A clock from one root buffer, through branch buffers when there are any, with one gated flop."""
    lines = ["module slew_case (clk, enable, scan_en, data, out);",
             "  input clk, enable, scan_en, data;", "  output out;"]
    root = "BUFx4_ASAP7_75t_R" if branches else "BUFx2_ASAP7_75t_R"
    lines.append(f"  {root} root_buffer (.A(clk), .Y(clk_root));")
    leaves = ["clk_root"] * flops
    for branch in range(branches):
        lines.append(f"  BUFx4_ASAP7_75t_R branch_buffer_{branch} (.A(clk_root), .Y(clk_branch_{branch}));")
        leaves[branch::branches] = [f"clk_branch_{branch}"] * len(leaves[branch::branches])
    lines.append("  ICGx1_ASAP7_75t_R gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));")
    leaves[0] = "clk_gated"
    for index, leaf in enumerate(leaves):
        source = "data" if index == 0 else f"q{index - 1}"
        lines.append(f"  DFFHQNx1_ASAP7_75t_R flop_{index} (.CLK({leaf}), .D({source}), .QN(q{index}));")
    lines.append(f"  BUFx2_ASAP7_75t_R out_buffer (.A(q{flops - 1}), .Y(out));")
    wires = ["clk_root", "clk_gated"] + [f"clk_branch_{branch}" for branch in range(branches)] + \
            [f"q{index}" for index in range(flops)]
    return "\n".join(lines[:3] + [f"  wire {name};" for name in wires] + lines[3:] + ["endmodule", ""])


failed = 0
for name, flops, branches, failing in CASES:
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)

    # Place the case
    with open(os.path.join(folder, "case.v"), "w") as handle:
        handle.write(netlist(flops, branches))
    with open(os.path.join(folder, "case.sdc"), "w") as handle:
        handle.write("create_clock -name clk -period 1000 [get_ports clk]\n")
    libraries = sorted(glob.glob(os.path.join(os.environ.get("FLOW_OUT", "build/flow"), "lib", "*_R*_TT_*.lib")))
    with open(os.path.join(folder, "place.tcl"), "w") as handle:
        handle.write(f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef\n"
                     f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef\n")
        for path in libraries:
            handle.write(f"read_liberty {os.path.abspath(path)}\n")
        handle.write(f"read_verilog {folder}/case.v\nlink_design slew_case\n"
                     f"initialize_floorplan -utilization 20 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t\n"
                     f"source {PLATFORM}/openRoad/make_tracks.tcl\n"
                     f"place_pins -hor_layers M4 -ver_layers M5\n"
                     f"global_placement -density 0.3\ndetailed_placement\n"
                     f"write_db {folder}/case.odb\n")
    placed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(folder, "place.tcl")],
                            capture_output=True, text=True)
    if placed.returncode != 0 or not os.path.isfile(os.path.join(folder, "case.odb")):
        print(f"[{name}] FAIL: the case was not placed\n{placed.stdout[-2000:]}{placed.stderr}")
        failed += 1
        continue

    # Measure and judge
    result = subprocess.run([sys.executable, SCRIPT, "--odb", os.path.join(folder, "case.odb"),
                             "--mode", f"case={folder}/case.sdc", "--parasitics", "placement", "--macro-libs",
                             "--out", folder], capture_output=True, text=True)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
    corners = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^clock_slew: case (\w+): .* (PASS|FAIL)$", line)
        if match:
            corners[match.group(1)] = match.group(2)
    expected = {corner: "FAIL" if corner in failing else "PASS" for corner in CORNERS}
    overall = "FAIL" if failing else "PASS"
    good = result.returncode == (1 if failing else 0) and verdict == f"clock_slew: {overall}" and corners == expected
    wanted = f"FAIL at {' '.join(failing)}" if failing else "PASS"
    print(f"[{name}] {'ok' if good else 'FAIL'}: exit {result.returncode}, {verdict}, expected {wanted}", flush=True)
    for line in result.stdout.splitlines():
        if line.startswith("clock_slew: case "):
            print(f"    {line}")
    if not good:
        print(result.stdout + result.stderr)
        failed += 1

print(f"{len(CASES) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
