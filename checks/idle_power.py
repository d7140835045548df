#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# idle_power.py : armed against accumulation standard-cell power
# ------------------------------------------------------------------------------
"""Compares standard-cell power in the armed window with the accumulation window.

The windows come from the FIGURE lines of the workload's log
(armed_start_ns, armed_end_ns, accumulate_start_ns, accumulate_end_ns). The
VCD of the netlist that the layout holds is cut into the two windows, and
checks/idle_power.tcl gives the power of each in openroad. Exits 1 when the
armed power is over the limit and 2 when an input cannot be read.

The VCD must come from a simulation of the netlist written from the same
layout (write_verilog of the DEF given here), so that its net and instance
names match, and must span both windows. The workload run of the top-level
testbench on that netlist gives both the VCD and the FIGURE lines. Any other
netlist simulation serves while that run does not exist, with a log that
gives the four figures.
"""

import argparse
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
# Each window starts with a dump of every value at its start time, so the
# timer sees the state that the window opens with. Times are rebased to zero.

def cut_vcd(path, windows, folder):
    with open(path) as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise ReadError("%s: no $enddefinitions" % path)
        scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", " ".join(header))
        if not scale or scale.group(2) not in UNITS:
            raise ReadError("%s: cannot read $timescale" % path)
        tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]

        bounds = {w: (round(s / tick_ns), round(e / tick_ns)) for w, (s, e) in windows.items()}
        outputs = {w: open(os.path.join(folder, w + ".vcd"), "w") for w in windows}
        for output in outputs.values():
            output.writelines(header)
        state = {w: "before" for w in windows}
        values = {}
        time = 0

        def open_window(window):
            output = outputs[window]
            output.write("#0\n$dumpvars\n")
            output.writelines(values.values())
            output.write("$end\n")
            state[window] = "open"

        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                for window, (start, end) in bounds.items():
                    if state[window] == "before" and time >= start:
                        open_window(window)
                    if state[window] == "open":
                        if time > end:
                            outputs[window].write("#%d\n" % (end - start))
                            state[window] = "closed"
                        else:
                            outputs[window].write("#%d\n" % (time - start))
                if all(s == "closed" for s in state.values()):
                    break
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] in "bBrR":
                parts = text.split()
                if len(parts) != 2:
                    raise ReadError("%s: unparsed value change: %s" % (path, text[:60]))
                key = parts[1]
            elif text[0] in "01xXzZ":
                key = text[1:]
            else:
                raise ReadError("%s: unparsed line: %s" % (path, text[:60]))
            values[key] = line if line.endswith("\n") else line + "\n"
            for window in windows:
                if state[window] == "open":
                    outputs[window].write(values[key])

        for output in outputs.values():
            output.close()
        for window, (start, end) in bounds.items():
            if state[window] != "closed" and time < end:
                raise ReadError("%s ends at %g ns, before the %s window ends at %g ns"
                                % (path, time * tick_ns, window, end * tick_ns))


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def window_power(args, window, folder):
    environment = dict(os.environ, CHECK_DEF=args.def_path, CHECK_CORNER=args.corner, CHECK_SDC=args.sdc,
                       CHECK_SPEF=args.spef or "", CHECK_SCOPE=args.scope,
                       CHECK_VCD=os.path.join(folder, window + ".vcd"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    log_path = os.path.join(folder, window + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run([args.openroad, "-exit", "-no_init", "-threads", str(args.threads), script],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    match = re.search(r"^POWER window_mw (\S+)$", text, re.M)
    if result.returncode != 0 or not match:
        failures = re.findall(r"^(?:FAIL|Error).*$", text, re.M)
        raise ReadError("%s window: %s (see %s)" % (window, "; ".join(failures) or "no power", log_path))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="workload log with the FIGURE lines")
    parser.add_argument("--vcd", required=True, help="VCD of the netlist over both windows")
    parser.add_argument("--scope", required=True, help="instance path of the block in the VCD, e.g. tb/dut")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose netlist was simulated")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corner", default="TT", choices=("SS", "TT", "FF"))
    parser.add_argument("--out", default="build/checks/idle_power")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        windows = read_windows(args.log)
        cut_vcd(args.vcd, windows, args.out)
        power = {window: window_power(args, window, args.out) for window in WINDOWS}
    except (OSError, ReadError) as error:
        print("FAIL: %s" % error)
        return 2
    if power["accumulate"] <= 0.0:
        print("FAIL: no accumulation power")
        return 2

    print("%-12s %10s %10s %12s" % ("Window", "Start ns", "End ns", "Cells mW"))
    for window in WINDOWS:
        print("%-12s %10g %10g %12.4f" % (window, windows[window][0], windows[window][1], power[window]))
    share = 100.0 * power["armed"] / power["accumulate"]
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("%s: armed standard-cell power is %.1f%% of accumulation (limit %.0f%%), corner %s, %s"
          % (verdict, share, LIMIT_PCT, args.corner, "SPEF" if args.spef else "placement estimate"))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
