#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# swap_links.py : stitched netlist with two chain links swapped
# ------------------------------------------------------------------------------
"""Writes a copy of a stitched netlist in which two flops of different chains
have their SI connections exchanged, as a bad input for checks/scan_shift.py.
"""

import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*\w+\s+)(\\\S+\s|\w+)(\s*\()(.*?)(\);)", re.M | re.S)


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--first", default="scan_in[3]:0.125", help="chain port and flop position or fraction")
    parser.add_argument("--second", default="scan_in[17]:0.5", help="chain port and flop position or fraction")
    args = parser.parse_args()

    chains = {chain["scan_in"]: chain for chain in json.loads(args.chains.read_text())["chains"]}
    targets = []
    for choice in (args.first, args.second):
        port, position = choice.rsplit(":", 1)
        flops = [cell[0] for cell in chains[port]["cells"] if cell[1] == "flop"]

        # A fraction of the chain's length keeps the pick inside chains that
        # another layout makes shorter.
        index = int(float(position) * len(flops)) if "." in position else int(position)
        if not 0 <= index < len(flops):
            sys.exit(f"swap_links: {port} has {len(flops)} flops, no position {position}")
        targets.append(plain(flops[index]))

    text = args.netlist.read_text()
    found = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name in targets:
            pins = re.search(r"\.SI\(([^()]*)\)", match.group(4))
            found[name] = (match.start(4) + pins.start(1), match.start(4) + pins.end(1), pins.group(1))
    if len(found) != 2:
        sys.exit(f"swap_links: found {sorted(found)} of {targets}")

    # Later span first, so the earlier offsets stay valid
    first, second = (found[name] for name in targets)
    spans = sorted([(first, second[2]), (second, first[2])], key=lambda item: item[0][0], reverse=True)
    for (start, end, _), net in spans:
        text = text[:start] + net + text[end:]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"swapped SI of {targets[0]} ({first[2]}) and {targets[1]} ({second[2]}) into {args.out}")


if __name__ == "__main__":
    main()
