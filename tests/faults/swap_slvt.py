#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# swap_slvt.py : deliberate test bug, one cell family swapped to SLVT
# ------------------------------------------------------------------------------
# Every LVT cell whose name starts with the given family (INV, for example)
# becomes its SLVT twin, as a timing repair that ignored the SLVT cap would
# leave it. Registers, clock gates and physical cells keep their cells.

import re
import sys
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "TAPCELL", "FILLER", "DECAP")

if len(sys.argv) != 3:
    sys.exit("usage: swap_slvt.py LAYOUT.def FAMILY (rewritten in place)")
path, family = Path(sys.argv[1]), sys.argv[2]
text = path.read_text()
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit("swap_slvt: no COMPONENTS section")


def swap(match):
    cell = match.group(3)
    if not cell.startswith(family) or cell.startswith(SEQUENTIAL):
        return match.group(0)
    swap.count += 1
    return match.group(1) + cell + "_ASAP7_75t_SL "


swap.count = 0
body = re.sub(r"^(\s*- (\S+) )(\w+)_ASAP7_75t_L ", swap, section.group(1), flags=re.M)
if swap.count == 0:
    sys.exit("swap_slvt: no LVT %s cell" % family)
path.write_text(text[:section.start(1)] + body + text[section.end(1):])
print("swapped %d %s cells to SLVT" % (swap.count, family))
