#!/usr/bin/env python3
# Sign-off figures table

import argparse
import csv
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Write the figures of the project's own sign-off scripts.")
parser.add_argument("--report", action="append", required=True, help="report.json of a full signoff run")
parser.add_argument("--logs", nargs="*", default=[], metavar="NAME=LOG", help="a script's name and its log")
parser.add_argument("--out", default="runs/project-checks.csv")
parser.add_argument("--commit", help="the commit that the run was made from, read before it started")
args = parser.parse_args()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"signoff_table: cannot read the commit: {error}")
    return head + ("-modified" if changed else "")


revision = commit() if args.commit is None else args.commit
if not revision:
    sys.exit("signoff_table: no commit given")
rows = []
problems = []

# Read the verdict of the signoff run
# signoff keeps its own figures in runs/signoff.csv (written by its --record
# option), so only the verdict is carried over here.
for path in args.report:
    try:
        with open(path) as handle:
            report = json.load(handle)
        name = report["name"]
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        rows.append([os.path.basename(os.path.dirname(path)), "verdict", 0, "signoff", "", "MISSING", revision])
        problems.append(f"cannot read {path}: {error}")
        continue
    print(f"signoff_table: {path}: {name}, SIGNOFF {verdict}, {len(checks)} checks")
    failed = sorted(check for check, result in checks.items() if result.get("status") not in ("pass", "n/a"))
    rows.append([name, "verdict", 1 if verdict == "PASS" else 0, "signoff", "", verdict, revision])
    if verdict != "PASS":
        problems.append(f"{name}: SIGNOFF {verdict}")
    if report.get("not_run"):
        problems.append(f"{name}: signoff checks that did not run: {' '.join(report['not_run'])}")
    if failed:
        print(f"signoff_table: {name}: signoff checks not passed: {' '.join(failed)}")

# Read each script's log
# Every script prints FIGURE lines (name, value, limit) and ends with its
# verdict. A log without a verdict counts as a failure.
for entry in args.logs:
    script, _, log = entry.partition("=")
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        rows.append([script, "verdict", 0, script, "", "MISSING", revision])
        problems.append(f"{script}: no log ({error})")
        continue
    verdicts = [match.group(1) for line in lines for match in [re.match(r"^\S+: (PASS|FAIL)\b", line)] if match]
    status = verdicts[-1] if verdicts else "NO VERDICT"
    figures = 0
    for line in lines:
        match = re.match(r"^FIGURE (\S+) (\S+)(?: (.*))?$", line)
        if match:
            rows.append([script, match.group(1), match.group(2), script, match.group(3) or "", status, revision])
            figures += 1
    rows.append([script, "verdict", 1 if status == "PASS" else 0, script, "", status, revision])
    if status != "PASS":
        problems.append(f"{script}: {status}")
    print(f"signoff_table: {script}: {status}, {figures} figures from {log}")

# Write the table
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["name", "figure", "value", "check", "limit", "verdict", "commit"])
    writer.writerow(["source", "written_by", 0, "scripts/signoff_table.py", "", "", revision])
    writer.writerows(rows)
print(f"signoff_table: wrote {len(rows)} rows to {args.out}")
for problem in problems:
    print(f"signoff_table: {problem}")
