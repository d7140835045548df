#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_scan.py : scan chain order against the hand-off netlist
# ------------------------------------------------------------------------------
"""Holds the scan chain file of the hand-off against its netlist.

Every chain must run from scan_in[k] to scan_out[k], list as many flops as its
length, and name only scan flops and lockup latches of the netlist, and every
scan flop of the netlist must be on exactly one chain. Exits 1 on a finding
and 2 when an input cannot be read.
"""

import argparse
import json
import re
import sys

CHAINS = 24
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class ReadError(Exception):
    pass


def read_netlist(path):
    """Cell of every instance in a flat Verilog netlist."""
    cells = {}
    try:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    cells[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not cells:
        raise ReadError(f"no instances in {path}")
    return cells


def read_chains(path):
    try:
        with open(path) as chains:
            return json.load(chains)["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise ReadError(f"cannot read the chains of {path}: {error}")


def check(chains, cells):
    findings = []
    if len(chains) != CHAINS:
        findings.append(f"{len(chains)} chains, not {CHAINS}")
    seen = {}
    ends = set()
    for chain in chains:
        scan_in, scan_out = chain["scan_in"], chain["scan_out"]
        index = re.fullmatch(r"scan_in\[(\d+)\]", scan_in)
        if not index or scan_out != f"scan_out[{index.group(1)}]":
            findings.append(f"chain {scan_in} ends at {scan_out}")
        ends.add(scan_in)
        flops = [name for name, kind, _ in chain["cells"] if kind == "flop"]
        lockups = [name for name, kind, _ in chain["cells"] if kind == "lockup"]
        if len(flops) != chain["length"] or len(lockups) != chain["lockups"]:
            findings.append(f"chain {scan_in} lists {len(flops)} flops and {len(lockups)} lockups "
                            f"against {chain['length']} and {chain['lockups']}")
        for name, kind, _ in chain["cells"]:
            plain = name.replace("\\", "")
            cell = cells.get(plain)
            if cell is None:
                findings.append(f"chain {scan_in}: {plain} is not in the netlist")
            elif kind == "flop" and not cell.startswith("SDF"):
                findings.append(f"chain {scan_in}: {plain} is a {cell}, no scan flop")
            elif kind == "lockup" and not cell.startswith(("DLL", "DHL")):
                findings.append(f"chain {scan_in}: lockup {plain} is a {cell}, no latch")
            if plain in seen:
                findings.append(f"{plain} is on chains {seen[plain]} and {scan_in}")
            seen[plain] = scan_in
    if len(ends) != CHAINS:
        findings.append(f"{len(ends)} distinct scan inputs, not {CHAINS}")
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
    unchained = sorted(scan_flops - set(seen))
    if unchained:
        findings.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")

    lengths = [chain["length"] for chain in chains]
    print(f"Scan: {len(chains)} chains, {sum(lengths)} flops, "
          f"{sum(chain['lockups'] for chain in chains)} lockup latches, "
          f"lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(chain['inverting'] for chain in chains)} inverting; netlist {len(scan_flops)} scan flops")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    try:
        findings = check(read_chains(arguments.chains), read_netlist(arguments.netlist))
    except ReadError as error:
        print(f"FAIL: {error}")
        return 2
    for finding in findings[:20]:
        print(f"FAIL: {finding}")
    if findings:
        print(f"FAIL: scan chains, {len(findings)} finding(s)")
        return 1
    print("PASS: scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
