#!/usr/bin/env python3
# Murphi model runs

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))

PIPELINE_BASE = {"PROGRAMS": "0x10", "FLUSHES": "0"}

# Every run: name, model, constant settings, whether the liveness property is
# kept, time-out in seconds, and the message that a counterexample run must
# report (None for a run that must pass).
RUNS = [
    ("messages", "messages.m", {}, True, 120, None),
    ("pipeline_4", "pipeline.m", {"PROGRAMS": "0x10", "FLUSHES": "0"}, False, 200, None),
    ("pipeline_3_flush", "pipeline.m",
     {"SLOTS": "3", "PROGRAMS": "0x26", "FOLD_SEARCH": "true", "ROB_WAIT": "10"},
     False, 200, None),
    ("pipeline_3_live", "pipeline.m",
     {"SLOTS": "3", "PROGRAMS": "0x6", "FLUSHES": "0", "FOLD_SEARCH": "true",
      "ROB_WAIT": "10"}, True, 150, None),

    ("messages_no_replay_allocation", "messages.m",
     {"EVERY_INTAKE_ALLOCATES": "false"}, False, 60,
     'invariant "untracked performed element is never early" failed'),
    ("messages_no_replay_purge", "messages.m",
     {"PURGE_REPLAY_ON_SQUASH": "false"}, False, 60,
     'invariant "replays in order" failed'),
    ("messages_lsu_keeps_replay", "messages.m",
     {"LSU_DROPS_TAKEN_REPLAY": "false"}, False, 60,
     "intake of a replay into an entry that was not replayed"),
    ("messages_write_before_snoop", "messages.m",
     {"WRITE_WAITS_FOR_SNOOP": "false"}, False, 60,
     "data load retired with old data after a flag load retired with the new flag"),

    ("pipeline_no_pending_match", "pipeline.m",
     dict(PIPELINE_BASE, PENDING_MATCH="false"), False, 120,
     "data load retired with old data after a flag load retired with the new flag"),
    ("pipeline_read_during_write", "pipeline.m",
     dict(PIPELINE_BASE, WRITE_BLOCKS_READ="false"), False, 60,
     "allocation read a row that changed before its write"),
    ("pipeline_no_carry", "pipeline.m",
     dict(PIPELINE_BASE, CARRY_SQUASH="false"), False, 60,
     'invariant "LSU waits only for a squashed entry" failed'),
    ("pipeline_check_rejects_carry", "pipeline.m",
     dict(PIPELINE_BASE, CHECK_ALLOWS_CARRY="false"), False, 120,
     "intake of an entry that is performed or squashed"),
    ("pipeline_replay_passes_carry", "pipeline.m",
     dict(PIPELINE_BASE, REPLAY_WAITS_FOR_CARRY="false"), False, 60,
     'invariant "no squashed entry behind the replay position" failed'),
    ("pipeline_rob_wait_8", "pipeline.m",
     dict(PIPELINE_BASE, ROB_WAIT="8"), False, 60,
     "ROB retires a slot that a squash in the same cycle names"),
    ("pipeline_rob_wait_11", "pipeline.m",
     dict(PIPELINE_BASE, ROB_WAIT="11"), False, 120,
     "ROB retires a slot that a squash in the same cycle names"),
]

MODEL_BUDGET = 300


def configure(source, settings, keep_liveness):
    text = source
    for name, value in settings.items():
        pattern = re.compile(r"^(\s+%s : )[^;]+;" % re.escape(name), re.MULTILINE)
        text, count = pattern.subn(r"\g<1>%s;" % value, text)
        if count != 1:
            raise SystemExit("model constant %s not found exactly once" % name)
    if not keep_liveness:
        text, count = re.subn(r"^liveness [^;]*;", "", text, flags=re.MULTILINE | re.DOTALL)
        if count == 0:
            raise SystemExit("no liveness property to remove")
    return text


def run(name, model, settings, keep_liveness, timeout, expect, build, threads, cc):
    with open(os.path.join(MODEL_DIR, model)) as handle:
        text = configure(handle.read(), settings, keep_liveness)
    base = os.path.join(build, name)
    with open(base + ".m", "w") as handle:
        handle.write(text)

    # use one thread for counterexamples, so that the first error found is
    # the same on every run
    run_threads = threads if expect is None else 1
    subprocess.run(["rumur", "--threads", str(run_threads), "--deadlock-detection", "off",
                    "--colour", "off", base + ".m", "--output", base + ".c"],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run([cc, "-std=c11", "-O2", "-mcx16", base + ".c", "-o", base, "-lpthread"],
                   check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([base], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as timed_out:
        output = (timed_out.stdout or b"").decode(errors="replace")
        code = None
    seconds = time.monotonic() - start
    with open(base + ".log", "w") as handle:
        handle.write(output)

    found = re.search(r"(\d+) states, (\d+) rules fired", output)
    states = int(found.group(1)) if found else None
    if code is None:
        return False, seconds, states, "timed out after %d s" % timeout
    if expect is None:
        if code == 0 and "No error found" in output:
            return True, seconds, states, "no error"
        error = re.search(r"error trace for the error:\s*\n\s*(.*)", output)
        return False, seconds, states, error.group(1) if error else "exit code %d" % code
    if code != 0 and expect in output:
        return True, seconds, states, "found: " + expect
    return False, seconds, states, "expected counterexample not found: " + expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/model")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=None)
    args = parser.parse_args()

    cc = os.environ.get("CC", "cc")
    for tool in ("rumur", cc):
        if shutil.which(tool) is None:
            print("model: %s is not installed" % tool)
            print("0 passed, 1 failed")
            return 1
    os.makedirs(args.build, exist_ok=True)

    passed = 0
    failed = 0
    model_seconds = {}
    for name, model, settings, keep_liveness, timeout, expect in RUNS:
        if args.only and name not in args.only:
            continue
        print("model: running %s ..." % name, flush=True)
        try:
            ok, seconds, states, note = run(name, model, settings, keep_liveness, timeout,
                                            expect, args.build, args.threads, cc)
        except subprocess.CalledProcessError as error:
            ok, seconds, states, note = False, 0.0, None, "build failed: %s" % error
        if expect is None:
            model_seconds[model] = model_seconds.get(model, 0.0) + seconds
        print("model: %-32s %-4s %8.1f s %12s states  %s"
              % (name, "PASS" if ok else "FAIL", seconds,
                 states if states is not None else "-", note), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    # hold each model's own runs to the time budget
    for model, seconds in model_seconds.items():
        if seconds > MODEL_BUDGET:
            print("model: %s took %.0f s, over the %d s budget" % (model, seconds, MODEL_BUDGET))
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
