#!/usr/bin/env python3
# Reference model self-test

import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REFERENCE = os.path.join(ROOT, "model", "reference.py")
CASES = os.path.join(ROOT, "tests", "cases", "model")


def expected_message(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("# Expect:"):
                return line[len("# Expect:"):].strip()
    return None


def main():
    traces = sorted(glob.glob(os.path.join(CASES, "*.trace")))
    passed = 0
    failed = 0
    bad = 0
    for path in traces:
        name = os.path.basename(path)
        expect = expected_message(path)
        with open(path) as handle:
            result = subprocess.run([sys.executable, REFERENCE], stdin=handle,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        first = result.stdout.splitlines()[0] if result.stdout else ""
        if expect is None:
            ok = result.returncode == 0
            note = "passes" if ok else "should pass: " + first
        else:
            bad += 1
            ok = result.returncode != 0 and expect in result.stdout
            note = "fails as expected" if ok else "should fail with '%s': %s" % (expect, first)
        print("selftest: %-44s %s  %s" % (name, "PASS" if ok else "FAIL", note), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    if bad == 0 or passed + failed == bad:
        print("selftest: needs both good traces and traces that must fail")
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
