#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_skewed_def.py : layout copy with one register taken off its tree
# ------------------------------------------------------------------------------
"""Writes a copy of a DEF in which the clock pin of one APB register
(u_apb_bridge.pready) hangs on the pclk root net, ahead of every tree buffer.
Its arrival then falls short of the others by the insertion delay of the
pclk tree, which is far more than the skew limit.

Usage: tests/cases/checks/make_skewed_def.py IN.def OUT.def
"""

import re
import sys

VICTIM = r"u_apb_bridge\.pready\S*"
ROOT_PIN = "( u_clock_reset.u_pclk_mux.u_ao Y )"

if len(sys.argv) != 3:
    sys.exit(__doc__)
with open(sys.argv[1]) as layout:
    text = layout.read()

nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not nets:
    sys.exit("make_skewed_def: no NETS section")
body = nets.group(1)
statements = body.split(";")

victim_pin = None
leaf = root = None
for index, statement in enumerate(statements):
    match = re.search(r"\( (%s) CLK \)" % VICTIM, statement)
    if match:
        victim_pin = match.group(0)
        leaf = index
    if ROOT_PIN in statement:
        root = index
if leaf is None or root is None or leaf == root:
    sys.exit("make_skewed_def: cannot find the register's leaf net and the pclk root net")

statements[leaf] = statements[leaf].replace(victim_pin, "", 1)
statements[root] = statements[root].replace(ROOT_PIN, ROOT_PIN + " " + victim_pin, 1)
text = text[:nets.start(1)] + ";".join(statements) + text[nets.end(1):]
with open(sys.argv[2], "w") as layout:
    layout.write(text)
print("moved %s to the pclk root net in %s" % (victim_pin, sys.argv[2]))
