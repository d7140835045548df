#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# force_clock_gates.py : deliberate test bug, root clock gates forced on
# ------------------------------------------------------------------------------

import re
import sys
from pathlib import Path

GATES = ["u_clock_reset.u_fe_gate.u_icg", "u_clock_reset.u_lanes_gate.u_icg", "u_clock_reset.u_solver_gate.u_icg"]

if len(sys.argv) != 2:
    sys.exit("usage: force_clock_gates.py NETLIST.v (rewritten in place)")
path = Path(sys.argv[1])
text = path.read_text()
for gate in GATES:
    pattern = re.compile(r"(\\%s\s+\(.*?\.ENA\()([^()]*)(\))" % re.escape(gate), re.S)
    text, count = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
    if count != 1:
        sys.exit("force_clock_gates: no ENA pin of %s in %s" % (gate, path))
    print("%s: ENA tied high" % gate)
path.write_text(text)
