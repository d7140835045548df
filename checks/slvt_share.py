#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slvt_share.py : SLVT share of the standard cells
# ------------------------------------------------------------------------------
"""Counts SLVT cells (suffix _SL) against every standard cell of a netlist or DEF.

Tap, fill and decap cells and the SRAM macros are left out. Exits 1 when the
share is over the limit and 2 when the input cannot be read.
"""

import argparse
import re
import sys

LIMIT_PCT = 25.0
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")
EXCLUDED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
MACROS = {"fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x34", "fakeram7_128x64"}

VERILOG_SKIP = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|reg|assign|//|/\*|\)|\.|$)")
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def verilog_masters(path):
    masters = []
    modules = 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if line.startswith("module"):
                modules += 1
            if VERILOG_SKIP.match(line):
                continue
            match = VERILOG_INSTANCE.match(line)
            if match:
                masters.append(match.group(1))
            elif line.strip().startswith(("(", ",")) or line.strip().endswith(",") or line.strip().endswith(";"):
                continue
            else:
                raise ReadError("%s:%d: unparsed line: %s" % (path, number, line.strip()[:80]))
    if modules != 1:
        raise ReadError("%s: expected one flat module, found %d" % (path, modules))
    return masters


def def_masters(path):
    with open(path) as layout:
        text = layout.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError("%s: no COMPONENTS section" % path)
    statements = [s.split() for s in section.group(2).split(";") if s.strip()]
    masters = [words[2] for words in statements if len(words) >= 3 and words[0] == "-"]
    if len(masters) != int(section.group(1)) or len(masters) != len(statements):
        raise ReadError("%s: COMPONENTS declares %s, parsed %d" % (path, section.group(1), len(masters)))
    return masters


# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        else:
            masters = verilog_masters(args.design)
    except (OSError, ReadError) as error:
        print("FAIL: %s" % error)
        return 2

    counts = {}
    unknown = set()
    for master in masters:
        if master in MACROS:
            continue
        match = CELL_NAME.match(master)
        if not match:
            unknown.add(master)
            continue
        if master.startswith(EXCLUDED_PREFIXES):
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    if unknown:
        print("FAIL: cells of no known library: %s" % ", ".join(sorted(unknown)[:10]))
        return 2
    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cells in %s" % args.design)
        return 2

    share = 100.0 * counts.get("SL", 0) / total
    print("%-12s %8s %8s" % ("Flavour", "Cells", "Share"))
    for flavour in sorted(counts):
        print("%-12s %8d %7.2f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
    print("%-12s %8d" % ("Total", total))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print("%s: SLVT share %.2f%% (limit %.0f%%) in %s" % (verdict, share, LIMIT_PCT, args.design))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
