#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bench_full.py : full sweeps of the top-level testbench
# ------------------------------------------------------------------------------
"""Runs the testbench runs that sign-off's bench check shortens, with +full.

Every run must end with BENCH PASS and a zero exit status within the time
limit. A build failure, a crash, a time-out or a log without a verdict fails.
Exits 1 when any run failed.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUNS = {
    "abort":         ["+test=abort", "+full", "+stride=1"],
    "arm_window":    ["+test=arm_window", "+full"],
    "memory_access": ["+test=memory_access", "+full"],
    "resets":        ["+test=resets", "+full"],
}


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run_command(command, timeout):
    """Runs a command in its own process group, which a time-out ends whole."""
    start = time.monotonic()
    process = subprocess.Popen(command, start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        code = None
    return code, time.monotonic() - start


def judge(code, log):
    text = log.read_text(errors="replace") if log.exists() else ""
    simulated = re.findall(r"^simulated time (\d+) ns", text, re.M)
    simulated_us = int(simulated[-1]) / 1000.0 if simulated else None
    failures = re.findall(r"^BENCH FAIL.*", text, re.M)
    if code is None:
        return "TIMEOUT", simulated_us, "no verdict within the time limit"
    if failures:
        return "FAIL", simulated_us, failures[0]
    if code < 0:
        return "FAIL", simulated_us, "ended by signal %d" % -code
    if code != 0:
        return "FAIL", simulated_us, "exit status %d" % code
    if re.search(r"^BENCH PASS$", text, re.M):
        return "PASS", simulated_us, ""
    return "FAIL", simulated_us, "no verdict in the log"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="script that builds and runs the testbench")
    parser.add_argument("--build", required=True, type=Path, help="build folder")
    parser.add_argument("--rtl", default="rtl", help="folder of the design files")
    parser.add_argument("--runs", default=" ".join(RUNS), help="runs, separated by spaces")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--timeout", type=float, default=1200.0, help="wall-time limit of each run (s)")
    args = parser.parse_args()

    names = args.runs.split()
    unknown = [name for name in names if name not in RUNS]
    if unknown or not names:
        print("BENCH FULL FAIL: unknown runs %s" % " ".join(unknown))
        return 1

    # Build
    start = time.monotonic()
    code, seconds = run_command([args.simulator, "build", str(args.build), args.rtl], args.timeout)
    if code != 0:
        log = args.build / "elab.log"
        if log.exists():
            print("\n".join(log.read_text(errors="replace").splitlines()[-10:]))
        print("BENCH FULL FAIL: the testbench did not build (status %s, see %s)" % (code, log))
        return 1
    print("testbench built from %s in %.1f s" % (args.rtl, seconds))

    # Runs
    def one(name):
        log = args.build / "logs" / (name + ".log")
        code, seconds = run_command([args.simulator, "run", str(args.build), str(log)] + RUNS[name],
                                    args.timeout)
        return (name,) + judge(code, log) + (seconds, log)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, names))
    total = time.monotonic() - start

    # Table
    print()
    print("%-14s %-8s %14s %9s  %s" % ("Run", "Result", "Simulated (us)", "Wall (s)", "Plusargs"))
    for name, result, simulated_us, _, seconds, _ in results:
        simulated = "%.0f" % simulated_us if simulated_us is not None else "-"
        print("%-14s %-8s %14s %9.1f  %s" % (name, result, simulated, seconds, " ".join(RUNS[name])))
    for name, result, _, detail, _, log in results:
        if result != "PASS":
            print("%s: %s (%s)" % (name, detail, log))

    failed = [name for name, result, *_ in results if result != "PASS"]
    passed = len(results) - len(failed)
    if failed:
        print("BENCH FULL FAIL: %d of %d runs passed, %s failed, %.0f s" %
              (passed, len(results), " ".join(failed), total))
        return 1
    print("BENCH FULL PASS: %d of %d runs passed, %.0f s" % (passed, len(results), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
