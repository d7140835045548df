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

    base_kind = {}
    base_tree = {}
    for chain in chains["chains"]:
        for name, kind, tree in chain["cells"]:
            base_kind[name] = kind
            base_tree[name] = tree

    # ------------------------------------------------------------------------------
    # Clock trees
    # ------------------------------------------------------------------------------
    # A new flop belongs to the tree of the base flops on its clock leaf net.

    errors = []
    leaf_trees = {}
    for name, (cell, connections) in cells.items():
        if base_kind.get(name) == "flop":
            leaf_trees.setdefault(connections.get("CLK"), set()).add(base_tree[name])
    for net, trees in sorted(leaf_trees.items(), key=lambda item: str(item[0])):
        if len(trees) > 1:
            errors.append(f"clock net {net} carries flops of {len(trees)} trees: {' '.join(sorted(trees))}")

    def tree_of(name):
        if name in base_tree:
            return base_tree[name]
        trees = leaf_trees.get(cells[name][1].get("CLK"), set())
        return next(iter(trees)) if len(trees) == 1 else None

    # ------------------------------------------------------------------------------
    # Chains as stitched
    # ------------------------------------------------------------------------------
    # Each chain is traced back from its scan output. The base cells that are
    # still in the netlist must keep their order and every lockup its place.
    # New cells may only be scan flops.

    records = []
    in_chains = {}
    added_to = {}
    for chain in chains["chains"]:
        scan_input = chain["scan_in"]
        start = f"port:{scan_input}"
        traced = []
        current = source(chain["scan_out"]) if chain["scan_out"] in driver else None
        while current != start:
            if current is None or current.startswith("port:") or current not in cells or current in traced:
                errors.append(f"{scan_input}: the chain breaks {len(traced)} cells before {chain['scan_out']}, "
                              f"at {current}")
                traced = None
                break
            traced.append(current)
            cell, connections = cells[current]
            if cell.startswith("SDF"):
                kind = "flop"
            elif cell.startswith("DLL") and base_kind.get(current) == "lockup":
                kind = "lockup"
            else:
                errors.append(f"{scan_input}: {current} ({cell}) is neither a scan flop nor a lockup of the chain")
                traced = None
                break
            current = source(connections.get("SI" if kind == "flop" else "D", ""))
        if traced is None:
            continue
        traced.reverse()

        base_names = [name for name, kind, tree in chain["cells"]]
        kept = [name for name in base_names if name in cells]
        removed = [name for name in base_names if name not in cells]
        added = [name for name in traced if name not in base_kind]
        for name in removed:
            if base_kind[name] == "lockup":
                errors.append(f"{scan_input}: lockup {name} is gone")
        if [name for name in traced if name in base_kind] != kept:
            moved = next((name for name in kept if name not in traced), None)
            errors.append(f"{scan_input}: the base cells are not all in their order"
                          + (f", {moved} is off the chain" if moved else ""))
        new_cells = []
        for name in traced:
            kind = "flop" if cells[name][0].startswith("SDF") else "lockup"
            tree = tree_of(name)
            if tree is None:
                errors.append(f"{scan_input}: new flop {name} shares its clock net with no base flop")
                tree = "?"
            new_cells.append([name, kind, tree])
            if name in in_chains:
                errors.append(f"{name} is on {in_chains[name]} and {scan_input}")
            in_chains[name] = scan_input

        # A tree changes only at a lockup, which holds the tree of the flop
        # before it. A flop spliced next to a lockup on the wrong side breaks
        # that.
        for index, (name, kind, tree) in enumerate(new_cells):
            previous = new_cells[index - 1] if index > 0 else None
            following = new_cells[index + 1] if index + 1 < len(new_cells) else None
            if kind == "lockup":
                if previous is None or previous[1] != "flop" or previous[2] != tree:
                    errors.append(f"{scan_input}: lockup {name} ({tree}) follows {previous and previous[0]}, "
                                  "not a flop of its tree")
                if following is None or following[1] != "flop" or following[2] == tree:
                    errors.append(f"{scan_input}: lockup {name} ({tree}) leads to {following and following[0]}, "
                                  "not a flop of another tree")
            elif previous is not None and previous[1] == "flop" and previous[2] != tree:
                errors.append(f"{scan_input}: {previous[0]} ({previous[2]}) and {name} ({tree}) are "
                              "on different trees without a lockup")

        length = sum(1 for cell in new_cells if cell[1] == "flop")
        trees = sorted({cell[2] for cell in new_cells})
        records.append({"scan_in": scan_input, "scan_out": chain["scan_out"], "length": length,
                        "inverting": length % 2 == 1, "lockups": len(new_cells) - length, "trees": trees,
                        "cells": new_cells})
        if added:
            added_to[scan_input] = added
        if added or removed:
            print(f"chains: {scan_input}: {len(added)} added ({' '.join(added)}), "
                  f"{len(removed)} removed ({' '.join(removed)}), {chain['length']} to {length} flops")

    # ------------------------------------------------------------------------------
    # Lengths and coverage
    # ------------------------------------------------------------------------------
    # A new flop goes into one of the shortest chains that hold its tree, so
    # that those chains stay within one flop of each other. Chains of other
    # trees of the same clock are not balanced against them.

    for scan_input, names in added_to.items():
        record = next(record for record in records if record["scan_in"] == scan_input)
        for name in names:
            tree = next(cell[2] for cell in record["cells"] if cell[0] == name)
            if tree == "?":
                continue
            shortest = min(other["length"] for other in records
                           if any(cell[1] == "flop" and cell[2] == tree for cell in other["cells"]))
            if record["length"] > shortest + 1:
                errors.append(f"{scan_input} has {record['length']} flops with new {name}, against {shortest} "
                              f"on the shortest chain of tree {tree}")

    scan_flops = {name for name, (cell, connections) in cells.items() if cell.startswith("SDF")}
    outside = sorted(scan_flops - set(in_chains))
    if outside:
        errors.append(f"{len(outside)} scan flops are on no chain, e.g. {outside[0]}")
    if len(records) != len(chains["chains"]):
        errors.append(f"{len(chains['chains']) - len(records)} chains could not be traced")

    for error in errors[:20]:
        print(f"chains: {error}")
    if errors:
        print(f"CHAINS FAIL: {len(errors)} errors")
        return 1
    with open(arguments.out, "w") as handle:
        json.dump({"design": chains["design"], "chains": records}, handle, indent=2)
        handle.write("\n")
    lengths = [record["length"] for record in records]
    print(f"CHAINS PASS: {len(records)} chains, {len(in_chains)} cells, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
