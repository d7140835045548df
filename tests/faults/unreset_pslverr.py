#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unreset_pslverr.py : deliberate test bug, pslverr flop loses its reset
# ------------------------------------------------------------------------------
# The flop's D input takes its own QN, so its next state never depends on the
# reset and an unknown start state stays unknown at the pslverr port.

import re
import sys
from pathlib import Path

FLOP = r"\u_apb_bridge.pslverr$_DFFE_PP_"

if len(sys.argv) != 2:
    sys.exit("usage: unreset_pslverr.py NETLIST.v (rewritten in place)")
path = Path(sys.argv[1])
text = path.read_text()
start = text.find(FLOP + " ")
if start < 0:
    sys.exit("unreset_pslverr: no instance %s" % FLOP)
end = text.index(";", start)
cell = text[start:end]
output = re.search(r"\.QN\(([^()]*)\)", cell)
data = re.search(r"\.D\(([^()]*)\)", cell)
if not output or not data:
    sys.exit("unreset_pslverr: %s has no QN or D connection" % FLOP)
cell = cell[:data.start(1)] + output.group(1) + cell[data.end(1):]
path.write_text(text[:start] + cell + text[end:])
print("%s: D now %s (was %s)" % (FLOP, output.group(1), data.group(1)))
