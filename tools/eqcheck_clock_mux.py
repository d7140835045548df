#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eqcheck_clock_mux.py : netlist copy with scan clock muxes fixed to function
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--select", default="test_mode")
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
parser.add_argument("--expect", type=int, required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# Cells and aliases
instance_pattern = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+[ \t]*|[A-Za-z_][\w$]*[ \t]*)\((.*?)\);",
                              re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
keywords = {"module", "input", "output", "wire", "assign", "reg", "inout"}

drivers = {}
muxes = []
for match in instance_pattern.finditer(text):
    cell = match.group(1)
    if cell in keywords:
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    if "Y" in pins:
        drivers[pins["Y"]] = (cell, pins)
    if re.match(r"AO22x\d+_ASAP7", cell):
        muxes.append((match, cell, pins))

aliases = {}
for target, source in re.findall(r"^\s*assign\s+(\S+(?:\s+\[[^\]]*\])?)\s*=\s*(\S+(?:\s+\[[^\]]*\])?)\s*;",
                                 text, re.M):
    aliases[target.strip()] = source.strip()


def origin(net, inverted=False, depth=0):
    """Port or net behind buffers, inverters and assigns, with the parity."""
    while depth < 64:
        depth += 1
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return net, inverted
        cell, pins = drivers[net]
        if re.match(r"BUFx\w+_ASAP7", cell) or re.match(r"HB\dx\w+_ASAP7", cell):
            net = pins["A"]
        elif re.match(r"INVx\w+_ASAP7", cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return net, inverted
    return net, inverted


def is_select(net, inverted):
    return origin(net) == (args.select, inverted)


# Muxes of the form clock & !select | scan_clock & select
edits = []
for match, cell, pins in muxes:
    if not all(pin in pins for pin in ("A1", "A2", "B1", "B2", "Y")):
        continue
    pairs = (("A1", "A2"), ("B1", "B2"))
    chosen = None
    for functional, test in (pairs, pairs[::-1]):
        for clock_pin, gate_pin in (functional, functional[::-1]):
            if not is_select(pins[gate_pin], True):
                continue
            if any(is_select(pins[pin], False) for pin in test):
                chosen = pins[clock_pin]
    if chosen is None:
        continue
    name = match.group(2).strip()
    indent = re.match(r"[ \t]*", match.group(0)).group(0)
    replacement = f"{indent}{args.buffer} {name} (.A({chosen}), .Y({pins['Y']}));"
    edits.append((match.start(), match.end(), replacement, name))

if len(edits) != args.expect:
    found = " ".join(edit[3] for edit in edits) or "none"
    sys.exit(f"{args.source}: {len(edits)} scan clock muxes on {args.select}, "
             f"{args.expect} expected ({found})")

for start, end, replacement, name in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
    print(f"fixed to function: {name}")

with open(args.target, "w") as handle:
    handle.write(text)
