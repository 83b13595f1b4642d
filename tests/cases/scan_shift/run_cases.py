#!/usr/bin/env python3
# Scan shift simulation on small netlists

import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "scripts", "scan_shift.py")
out = sys.argv[1] if len(sys.argv) > 1 else "build/scan_shift/cases"

with open(os.path.join(HERE, "cases.json")) as handle:
    cases = json.load(handle)

failed = 0
for case in cases:
    command = [sys.executable, SCRIPT, "--top", "scan_case", "--netlist", os.path.join(HERE, case["netlist"]),
               "--chains", os.path.join(HERE, case["chains"]), "--out", os.path.join(out, case["name"])]
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"

    # Judge the exit code and the message
    if case["passes"]:
        good = result.returncode == 0 and verdict == "scan_shift: PASS"
    else:
        good = result.returncode == 1 and verdict == "scan_shift: FAIL" and case["says"] in result.stdout
    print(f"[{case['name']}] {'ok' if good else 'FAIL'}: exit {result.returncode}, {verdict}", flush=True)
    if not good:
        print(result.stdout + result.stderr)
        failed += 1

print(f"{len(cases) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
