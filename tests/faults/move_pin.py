#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# move_pin.py : deliberate test bug, a port pin on the wrong edge
# ------------------------------------------------------------------------------
# The pin keeps its layer and height and is mirrored onto the west edge.

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: move_pin.py LAYOUT.def PORT (rewritten in place)")
path, port = Path(sys.argv[1]), sys.argv[2]
text = path.read_text()
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) ", text).groups()]
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not pins:
    sys.exit("move_pin: no PINS section")
statement = re.search(r"^\s*- %s \+.*?\+ PLACED \( (-?\d+) (-?\d+) \)" % re.escape(port), pins.group(1), re.M | re.S)
if not statement:
    sys.exit("move_pin: no placed pin %s" % port)
start = pins.start(1) + statement.start(1)
end = pins.start(1) + statement.end(1)
text = text[:start] + str(die[0] + die[1] - int(statement.group(1))) + text[end:]
path.write_text(text)
print("%s moved from x = %s to the west edge" % (port, statement.group(1)))
