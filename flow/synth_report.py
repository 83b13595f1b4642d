#!/usr/bin/env python3
"""Synthesis cell counts."""

import json
import re
import sys

VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if cell.startswith(("BUF", "HB", "INV", "CKINV")):
        return "buffer or inverter"
    return "logic"


def macro_area(liberty_paths, name):
    for path in liberty_paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"cell\s*\(\s*" + name + r"\s*\)\s*\{[^}]*?area\s*:\s*([0-9.]+)", text)
        if match:
            return float(match.group(1))
    raise SystemExit(f"synth_report: no area for {name} in the macro Liberty files")


def main():
    stat_path, design, report_path = sys.argv[1:4]
    macro_liberty = sys.argv[4:]
    with open(stat_path) as handle:
        text = handle.read()
    stat = json.loads(text[text.index("{"):])
    module = stat["modules"].get("\\" + design) or stat["modules"][design]

    # sort every instance into kit cell, macro or other
    cells = module["num_cells_by_type"]
    by_vt = {"LVT": 0, "RVT": 0, "SLVT": 0}
    by_kind = {}
    macros = {}
    unknown = {}
    for cell, count in cells.items():
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", cell)
        if match:
            by_vt[VT_OF_SUFFIX[match.group(2)]] += count
            kind = kind_of(match.group(1))
            by_kind[kind] = by_kind.get(kind, 0) + count
        elif cell.startswith(("fakeram", "fakeregfile")):
            macros[cell] = count
        else:
            unknown[cell] = count

    standard = sum(by_vt.values())
    area = float(module.get("area", 0.0))
    macros_um2 = sum(count * macro_area(macro_liberty, name) for name, count in macros.items())
    lines = [
        f"design                 {design}",
        f"standard cells         {standard}",
        f"flops                  {by_kind.get('flop', 0)}",
    ]
    for kind in sorted(by_kind):
        if kind != "flop":
            lines.append(f"{kind:<23}{by_kind[kind]}")
    for vt, count in by_vt.items():
        share = 100.0 * count / standard if standard else 0.0
        lines.append(f"{vt:<23}{count} ({share:.1f}% of standard cells)")
    for name, count in sorted(macros.items()):
        lines.append(f"macro {name:<20}{count}")
    lines.append(f"cell area um2          {area - macros_um2:.1f}")
    lines.append(f"macro area um2         {macros_um2:.1f}")
    for name, count in sorted(unknown.items()):
        lines.append(f"UNMAPPED {name:<14}{count}")

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unknown:
        print("synth_report: the netlist holds cells that are neither kit cells nor macros", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
