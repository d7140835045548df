#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# repeat_hold_buffers.py : deliberate test bug, hold repair repeated
# ------------------------------------------------------------------------------
# Every hold buffer of the DEF gets COPIES twins of the same cell beside it
# (one by default), with the next free holdN names, as further repair passes
# at a larger margin would add.

import re
import sys
from pathlib import Path

if len(sys.argv) not in (2, 3):
    sys.exit("usage: repeat_hold_buffers.py LAYOUT.def [COPIES] (rewritten in place)")
path = Path(sys.argv[1])
copies = int(sys.argv[2]) if len(sys.argv) == 3 else 1
text = path.read_text()
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit("repeat_hold_buffers: no COMPONENTS section")

buffers = re.findall(r"^\s*- (hold(\d+)) (\S+) (.*?;)\s*$", section.group(2), re.M)
if not buffers:
    sys.exit("repeat_hold_buffers: no holdN instance")
number = max(int(found[1]) for found in buffers)
twins = []
for _, _, master, rest in buffers:
    for _ in range(copies):
        number += 1
        twins.append("    - hold%d %s %s\n" % (number, master, rest))

count = int(section.group(1)) + len(twins)
text = (text[:section.start(1)] + str(count) + text[section.end(1):section.end(2)] + "".join(twins)
        + text[section.end(2):])
path.write_text(text)
print("added %d hold buffers, %d components" % (len(twins), count))
