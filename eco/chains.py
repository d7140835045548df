#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chains.py : scan chains of the ECO netlist
# ------------------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import layout_name, read_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description="scan chains of the ECO netlist")
    parser.add_argument("--chains", required=True, help="chains file of the base layout")
    parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        chains = json.load(handle)
    ports, instances = read_netlist(arguments.netlist)
    cells = {}
    driver = {}
    for cell, name, connections in instances:
        cells[layout_name(name)] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (layout_name(name), pin)

    def source(net):
        # The scan cell or port behind a scan net, through buffers and pairs
        # of inverters that timing repair added
        inverted = False
        while net in driver:
            name, pin = driver[net]
            cell, connections = cells[name]
            if cell.startswith(("BUF", "HB", "INV")):
                inverted ^= cell.startswith("INV")
                net = connections["A"]
                continue
            return None if inverted else name
        if inverted:
            return None
        return f"port:{net}" if ports.get(net) == "input" else None

    errors = []
    in_chains = set()
    for chain in chains["chains"]:
        previous = f"port:{chain['scan_in']}"
        for name, kind, tree in chain["cells"]:
            in_chains.add(name)
            if name not in cells:
                errors.append(f"{chain['scan_in']}: {name} is not in the ECO netlist")
                continue
            cell, connections = cells[name]
            pin = "SI" if kind == "flop" else "D"
            found = source(connections.get(pin, ""))
            if found != previous:
                errors.append(f"{chain['scan_in']}: {name}/{pin} is fed by {found}, not {previous}")
            previous = name
        found = source(chain["scan_out"]) if chain["scan_out"] in driver else None
        if found != previous:
            errors.append(f"{chain['scan_out']} is fed by {found}, not {previous}")

    scan_flops = {name for name, (cell, connections) in cells.items() if cell.startswith("SDF")}
    outside = sorted(scan_flops - in_chains)
    if outside:
        errors.append(f"{len(outside)} scan flops are on no chain, e.g. {outside[0]}")

    for error in errors[:20]:
        print(f"chains: {error}")
    if errors:
        print(f"CHAINS FAIL: {len(errors)} errors")
        return 1
    with open(arguments.out, "w") as handle:
        json.dump(chains, handle, indent=2)
        handle.write("\n")
    lengths = [chain["length"] for chain in chains["chains"]]
    print(f"CHAINS PASS: {len(chains['chains'])} chains, {len(in_chains)} cells, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
