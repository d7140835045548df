#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# shift_macro.py : deliberate test bug, a macro moved off its keep-out
# ------------------------------------------------------------------------------
# The macro moves and its placement blockages stay, as after a hand edit of
# the macro script that left the halo behind.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Moves one macro of a placed DEF, in place.")
parser.add_argument("--def", dest="def_path", required=True, type=Path)
parser.add_argument("--macro", required=True, help="instance name, without escapes")
parser.add_argument("--dx-um", type=float, default=0.0)
parser.add_argument("--dy-um", type=float, default=0.0)
args = parser.parse_args()

text = args.def_path.read_text()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
for match in pattern.finditer(text):
    if match.group(2).replace("\\", "") == args.macro:
        x = int(match.group(3)) + round(args.dx_um * dbu)
        y = int(match.group(4)) + round(args.dy_um * dbu)
        args.def_path.write_text(text[:match.start(3)] + "%d %d" % (x, y) + text[match.end(4):])
        print("%s moved to (%d %d)" % (args.macro, x, y))
        break
else:
    sys.exit("shift_macro: no placed instance %s" % args.macro)
