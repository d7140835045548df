#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_rtl.py : RTL copy with the pslverr reset removed
# ------------------------------------------------------------------------------
"""Copies rtl/ into build/xcheck/bad_rtl and deletes the reset of pslverr in
the APB bridge, so that pslverr stays unknown until the first transfer.

Usage, from the repository root: tests/cases/xcheck/make_bad_rtl.py
"""

import pathlib
import shutil
import sys

SOURCE = pathlib.Path("rtl")
TARGET = pathlib.Path("build/xcheck/bad_rtl")
FILE = "tdpd_apb_bridge.v"
RESET_LINE = "pslverr   <= 1'b0;"

if TARGET.exists():
    shutil.rmtree(TARGET)
shutil.copytree(SOURCE, TARGET)

path = TARGET / FILE
lines = path.read_text().splitlines(keepends=True)
hits = [number for number, line in enumerate(lines) if line.strip() == RESET_LINE]
if not hits:
    sys.exit("make_bad_rtl: no line '%s' in %s" % (RESET_LINE, path))
del lines[hits[0]]
path.write_text("".join(lines))
print("wrote %s without line %d: %s" % (path, hits[0] + 1, RESET_LINE))
