#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# own_summary.py : verdict and main figure of each own check
# ------------------------------------------------------------------------------
"""Prints one row for each own check from its log and exit status.

Each check CHECK left CHECK.log and CHECK.status (its exit code) in the given
folder. A check without a status, or with a status other than 0, fails.
Exits 1 when any check failed.
"""

import argparse
import csv
import re
import sys
from pathlib import Path


def last(pattern, text, default="-"):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else default


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def clock_rows(path):
    try:
        with open(path) as table:
            return list(csv.DictReader(table))
    except OSError:
        return []


def floorplan(text, _):
    failures = last(r"^floorplan check: \w+ \((\d+) failures\)", text)
    return "utilization %s, %s failures" % (last(r"^note: utilization ([\d.]+%)", text), failures)


def clocks(_, folder):
    rows = [row for row in clock_rows(folder / "clock_tree.csv") if row["limit_ps"] and row["value_ps"]]
    if not rows:
        return "-"
    skews = [row for row in rows if row["measure"] == "skew"]
    worst = max(skews, key=lambda row: float(row["value_ps"]) / float(row["limit_ps"]))
    text = "skew %s ps (%s, %s %s)" % (worst["value_ps"], worst["item"], worst["mode"], worst["corner"])
    insertion = [row for row in rows if row["measure"] == "insertion"]
    if insertion:
        text += ", insertion %s ps" % max(float(row["value_ps"]) for row in insertion)
    return text


def slew(_, folder):
    rows = clock_rows(folder / "clock_slew.csv")
    if not rows:
        return "-"
    worst = max(rows, key=lambda row: float(row["worst_ps"]))
    limits = sorted({"%g" % float(row["limit_ps"]) for row in rows if row["limit_ps"]})
    limit = "limit %s ps" % "/".join(limits) if limits else "no SDC limit"
    return "worst %s ps (%s, %s %s), %s" % (worst["worst_ps"], worst["clock"], worst["mode"], worst["corner"], limit)


def scan(text, _):
    return last(r"(\d+ bits compared, \d+ wrong)", text)


def xcheck(text, _):
    passed = len(re.findall(r"^XCHECK PASS", text, re.M))
    unknown = len(re.findall(r"^XCHECK FAIL [\d.]+ ns", text, re.M))
    return "%d of 2 runs clean" % passed + (", %d unknown samples shown" % unknown if unknown else "")


def bench_full(text, _):
    return last(r"^BENCH FULL (?:PASS|FAIL): (.*)", text)


def power(text, _):
    shares = re.findall(r"armed standard-cell power is ([\d.]+%) of accumulation .*?corner (\w+)", text)
    return ", ".join("%s %s" % (corner, share) for share, corner in shares) or "-"


FIGURES = {
    "check-floorplan": floorplan,
    "check-clocks": clocks,
    "check-slew": slew,
    "check-hold": lambda text, _: "hold buffers " + last(r"hold-buffer area ([\d.]+%)", text),
    "check-slvt": lambda text, _: "SLVT " + last(r"SLVT share ([\d.]+%)", text),
    "check-scan": scan,
    "check-xcheck": xcheck,
    "check-bench-full": bench_full,
    "check-power": power,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, type=Path, help="folder with CHECK.log and CHECK.status")
    parser.add_argument("--checks", required=True, help="check targets, separated by spaces")
    parser.add_argument("--tables", default="build/checks", type=Path, help="folder of the clock checks' CSV files")
    args = parser.parse_args()

    failed = 0
    rows = []
    for check in args.checks.split():
        log = args.dir / (check + ".log")
        status = args.dir / (check + ".status")
        text = log.read_text(errors="replace") if log.exists() else ""
        code = status.read_text().strip() if status.exists() else ""
        verdict = "PASS" if code == "0" else "FAIL"
        failed += verdict == "FAIL"
        figure = FIGURES.get(check, lambda *_: "-")(text, args.tables)
        if not code:
            figure = "did not run"
        rows.append((check, verdict, figure, log))

    print()
    print("%-16s %-8s %s" % ("Own check", "Verdict", "Main figure"))
    for check, verdict, figure, _ in rows:
        print("%-16s %-8s %s" % (check, verdict, figure))
    print("Logs: %s" % args.dir)
    print("OWN CHECKS %s: %d of %d passed" % ("FAIL" if failed else "PASS", len(rows) - failed, len(rows)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
