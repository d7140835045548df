#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_buffers.py : hold-buffer area against standard-cell area
# ------------------------------------------------------------------------------
"""Sums the area of hold buffers in a DEF against the standard-cell area.

Hold buffers are found by the instance names that the timing repair gives
them, hold followed by a number (hold1, hold2, ...), unless --pattern names
another regular expression. Cell areas are the LEF sizes. Tap, fill
and decap cells and the macros are left out of the standard-cell area. Exits 1
when the share is at or over the limit and 2 when an input cannot be read or
no instance carries a hold-buffer name.
"""

import argparse
import re
import sys

LIMIT_PCT = 7.0
EXCLUDED_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"}
EXCLUDED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": None, "area": None}
                elif name and words[:1] == ["CLASS"] and cells[name]["class"] is None:
                    cells[name]["class"] = " ".join(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    if cells[name]["area"] is None:
                        raise ReadError("%s: %s has no SIZE" % (path, name))
                    name = None
    if not cells:
        raise ReadError("no MACRO in the LEF files")
    return cells


def read_components(path):
    with open(path) as layout:
        text = layout.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError("%s: no COMPONENTS section" % path)
    statements = [s.split() for s in section.group(2).split(";") if s.strip()]
    components = [(words[1], words[2]) for words in statements if len(words) >= 3 and words[0] == "-"]
    if len(components) != int(section.group(1)) or len(components) != len(statements):
        raise ReadError("%s: COMPONENTS declares %s, parsed %d" % (path, section.group(1), len(components)))
    return components


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--pattern", default=r"hold\d+", help="regular expression for hold-buffer names")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        components = read_components(args.def_path)
    except (OSError, ReadError) as error:
        print("FAIL: %s" % error)
        return 2

    missing = sorted({master for _, master in components if master not in cells})
    if missing:
        print("FAIL: no LEF for %s" % ", ".join(missing[:10]))
        return 2

    pattern = re.compile(args.pattern)
    standard_area = 0.0
    hold_area = 0.0
    hold_masters = {}
    for name, master in components:
        cell = cells[master]
        if not (cell["class"] or "").startswith("CORE") or cell["class"] in EXCLUDED_CLASSES:
            continue
        if master.startswith(EXCLUDED_PREFIXES):
            continue
        standard_area += cell["area"]
        if pattern.fullmatch(name.replace("\\", "")):
            hold_area += cell["area"]
            hold_masters[master] = hold_masters.get(master, 0) + 1

    if standard_area == 0.0:
        print("FAIL: no standard cells in %s" % args.def_path)
        return 2
    if not hold_masters:
        print("FAIL: no instance named %s in %s, so either the repair has not run or it names its buffers otherwise"
              % (args.pattern, args.def_path))
        return 2

    print("%-28s %8s" % ("Hold buffer cell", "Count"))
    for master in sorted(hold_masters):
        print("%-28s %8d" % (master, hold_masters[master]))
    share = 100.0 * hold_area / standard_area
    print("Hold buffers %d, %.2f um2 of %.2f um2 standard-cell area" % (sum(hold_masters.values()), hold_area, standard_area))
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print("%s: hold-buffer area %.2f%% (limit under %.0f%%) in %s" % (verdict, share, LIMIT_PCT, args.def_path))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
