#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eqcheck_ports.py : netlist copy without the given output ports
# ------------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()

# Top module header
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"no module {args.top} in {args.source}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in args.ports]
missing = set(args.ports) - set(ports)
if missing:
    sys.exit(f"ports not found in {args.top}: {' '.join(sorted(missing))}")

end = text.find("endmodule", header.end())
body = text[header.end():end]

# The removed outputs stay as wires, so their drivers keep their loads.
for port in args.ports:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", body, flags=re.M)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")

new_header = "module " + args.top + " (" + ",\n    ".join(kept) + ");"
text = text[:header.start()] + new_header + body + text[end:]

with open(args.target, "w") as handle:
    handle.write(text)
