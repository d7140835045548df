#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bad_models.py : model copies with one stale-set rule broken
# ------------------------------------------------------------------------------
"""Writes each broken copy of model/ into build/model_bad/NAME and runs the
model check of the control suite on it. Exits 0 only when the check fails on
every copy.

Run from the repository root: python3 tests/cases/model/bad_models.py
"""

import pathlib
import shutil
import subprocess
import sys

SOURCE = pathlib.Path("model")
TARGET = pathlib.Path("build/model_bad")
CHECK = "tests/unit/control/check_model.py"

EDITS = {
    "source_ignored": ("return config_fields(self.config)[1]", "return 0"),
    "arm_ignores_stale": ("if self.stale >> self.source() & 1:", "if False:"),
    "send_keeps_stale": ("self.stale &= ~(1 << number)", "pass"),
    "reset_keeps_stale": ("self.stale = (1 << SETS) - 1", "self.stale = getattr(self, 'stale', 0)"),
    "armed_source_write": ("if self.state == ARMED and number == self.source():", "if False:"),
}

survivors = []
for name, (old, new) in EDITS.items():
    folder = TARGET / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(SOURCE, folder, ignore=shutil.ignore_patterns("__pycache__"))
    path = folder / "tamarind.py"
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit("bad_models: '%s' is not in tamarind.py exactly once" % old)
    path.write_text(text.replace(old, new))

    run = subprocess.run([sys.executable, CHECK, "--model", str(folder)], capture_output=True, text=True)
    first = next((line for line in run.stdout.splitlines() if line.startswith("FAIL")), "no FAIL line")
    print("%-20s status %d  %s" % (name, run.returncode, first))
    if run.returncode == 0:
        survivors.append(name)

if survivors:
    print("check passed on: " + ", ".join(survivors))
    sys.exit(1)
print("check failed on every broken model")
