#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# idle_power.py : armed against accumulation standard-cell power
# ------------------------------------------------------------------------------
"""Compares standard-cell power in the armed window with the accumulation window.

The windows come from the FIGURE lines of the workload's log
(armed_start_ns, armed_end_ns, accumulate_start_ns, accumulate_end_ns). Each
window has a VCD of its own, WINDOW.vcd in the given folder, dumped from the
netlist that the layout holds over exactly that window, and
checks/idle_power.tcl gives its power in openroad, at each corner asked for.
Exits 1 when the armed power is over the limit at any corner and 2 when an
input cannot be read.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LIMIT_PCT = 15.0
WINDOWS = ("armed", "accumulate")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def read_windows(path):
    figures = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    windows = {}
    for window in WINDOWS:
        start, end = figures.get(window + "_start_ns"), figures.get(window + "_end_ns")
        if start is None or end is None:
            raise ReadError("%s: no FIGURE %s_start_ns and %s_end_ns" % (path, window, window))
        if end <= start:
            raise ReadError("%s: the %s window is empty (%g to %g ns)" % (path, window, start, end))
        windows[window] = (start, end)
    return windows


# ------------------------------------------------------------------------------
# VCD windows
# ------------------------------------------------------------------------------
# The timer takes a VCD's activity over its span, from the first time stamp
# to the last, so each file must begin and end on its window's bounds.

def vcd_span(path):
    with open(path, "rb") as vcd:
        timescale = ""
        for line in vcd:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
            if line.lstrip().startswith(b"$timescale") or (timescale and "$end" not in timescale):
                timescale += line.decode(errors="replace")
        else:
            raise ReadError("%s: no time stamp" % path)
        scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", timescale)
        if not scale or scale.group(2) not in UNITS:
            raise ReadError("%s: cannot read $timescale" % path)
        tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]

        size = vcd.seek(0, os.SEEK_END)
        tail = 1 << 16
        while True:
            vcd.seek(max(0, size - tail))
            stamps = re.findall(rb"^#(\d+)\s*$", vcd.read(), re.M)
            if stamps or tail >= size:
                break
            tail *= 4
        last = int(stamps[-1])
    return first * tick_ns, last * tick_ns, tick_ns


def check_span(path, window, bounds):
    first, last, tick_ns = vcd_span(path)
    start, end = bounds
    if abs(first - start) > tick_ns or abs(last - end) > tick_ns:
        raise ReadError("%s spans %g to %g ns, not the %s window of %g to %g ns"
                        % (path, first, last, window, start, end))


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def window_power(args, corner, window, vcd):
    environment = dict(os.environ, CHECK_DEF=args.def_path, CHECK_CORNER=corner, CHECK_SDC=args.sdc,
                       CHECK_SPEF=args.spef or "", CHECK_SCOPE=args.scope, CHECK_VCD=vcd)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    folder = os.path.join(args.out, corner)
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, window + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run([args.openroad, "-exit", "-no_init", "-threads", str(args.threads), script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    match = re.search(r"^POWER window_mw (\S+)$", text, re.M)
    if result.returncode != 0 or not match:
        failures = re.findall(r"^(?:FAIL|Error).*$", text, re.M)
        raise ReadError("%s window at %s: %s (see %s)" % (window, corner, "; ".join(failures) or "no power", log_path))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="workload log with the FIGURE lines")
    parser.add_argument("--vcd-dir", required=True, help="folder with armed.vcd and accumulate.vcd")
    parser.add_argument("--scope", required=True, help="instance path of the block in the VCDs, e.g. tb/dut")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose netlist was simulated")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corner", action="append", choices=("SS", "TT", "FF"),
                        help="corner of the power analysis (repeat); TT when none is given")
    parser.add_argument("--jobs", type=int, default=3, help="openroad sessions side by side")
    parser.add_argument("--out", default="build/checks/idle_power")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    corners = list(dict.fromkeys(args.corner or ["TT"]))

    os.makedirs(args.out, exist_ok=True)
    try:
        windows = read_windows(args.log)
        vcds = {}
        for window in WINDOWS:
            vcds[window] = os.path.join(args.vcd_dir, window + ".vcd")
            check_span(vcds[window], window, windows[window])
    except (OSError, ReadError) as error:
        print("FAIL: %s" % error)
        return 2

    # The accumulation VCD is by far the larger, so its sessions start first.
    tasks = [(corner, window) for window in reversed(WINDOWS) for corner in corners]
    power, errors = {}, []
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool:
        futures = {pool.submit(window_power, args, corner, window, vcds[window]): (corner, window)
                   for corner, window in tasks}
        for future in concurrent.futures.as_completed(futures):
            try:
                power[futures[future]] = future.result()
            except (OSError, ReadError) as error:
                errors.append(str(error))
    if errors:
        for error in sorted(errors):
            print("FAIL: %s" % error)
        return 2

    print("%-8s %-12s %10s %10s %12s" % ("Corner", "Window", "Start ns", "End ns", "Cells mW"))
    for corner in corners:
        for window in WINDOWS:
            print("%-8s %-12s %10g %10g %12.4f" % (corner, window, windows[window][0], windows[window][1],
                                                  power[corner, window]))
    status = 0
    for corner in corners:
        if power[corner, "accumulate"] <= 0.0:
            print("FAIL: no accumulation power at %s" % corner)
            status = 2
            continue
        share = 100.0 * power[corner, "armed"] / power[corner, "accumulate"]
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        print("%s: armed standard-cell power is %.1f%% of accumulation (limit %.0f%%), corner %s, %s"
              % (verdict, share, LIMIT_PCT, corner, "SPEF" if args.spef else "placement estimate"))
        if verdict == "FAIL" and status == 0:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
