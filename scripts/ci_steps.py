#!/usr/bin/env python3
"""Continuous integration steps"""
import subprocess
import sys
import time

steps = sys.argv[1:]
if not steps:
    print("ci: no steps given")
    sys.exit(2)

failed = []
for step in steps:
    print(f"ci: step {step} starts", flush=True)
    start = time.time()
    result = subprocess.run(["make", "--no-print-directory", step])
    minutes = (time.time() - start) / 60.0
    verdict = "passed" if result.returncode == 0 else f"failed (exit {result.returncode})"
    print(f"ci: step {step} {verdict} after {minutes:.1f} min", flush=True)
    if result.returncode != 0:
        failed.append(step)

print(f"ci: failed steps: {' '.join(failed)}" if failed else "ci: every step passed")
print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
