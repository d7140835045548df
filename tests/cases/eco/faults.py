#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# faults.py : faulty scan and clock edits of an ECO netlist
# ------------------------------------------------------------------------------

import argparse
import json
import re
from pathlib import Path


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def statement(text, name):
    match = re.search(r"\s\\?" + re.escape(plain(name)) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"faults: no instance {name}")
    return match


def pin_net(text, name, pin):
    body = statement(text, name).group(1)
    return re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", body).group(1).strip()


def set_pin(text, name, pin, net):
    match = statement(text, name)
    if net.startswith("\\"):
        net += " "
    body = re.sub(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", lambda m: f".{pin}({net})", match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def scan_pin(kind):
    return "SI" if kind == "flop" else "D"


def cut(text, cells, index):
    # The cell at index leaves its chain, and the next scan pin takes its SI net.
    name = cells[index][0]
    if index + 1 < len(cells):
        text = set_pin(text, cells[index + 1][0], scan_pin(cells[index + 1][1]), pin_net(text, name, "SI"))
    return text


def splice(text, name, cells, index):
    # name goes in front of the cell at index
    following, kind = cells[index][0], cells[index][1]
    text = set_pin(text, name, "SI", pin_net(text, following, scan_pin(kind)))
    return set_pin(text, following, scan_pin(kind), pin_net(text, name, "QN"))


def main():
    parser = argparse.ArgumentParser(description="faulty scan and clock edits of an ECO netlist")
    parser.add_argument("--netlist", required=True, type=Path, help="edited netlist")
    parser.add_argument("--chains", required=True, type=Path, help="its rewritten chains file")
    parser.add_argument("--base-chains", required=True, type=Path)
    parser.add_argument("--base-netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    chains = {chain["scan_in"]: chain["cells"] for chain in json.loads(arguments.chains.read_text())["chains"]}
    base = {chain["scan_in"]: chain["cells"] for chain in json.loads(arguments.base_chains.read_text())["chains"]}
    base_names = {cell[0] for cells in base.values() for cell in cells}
    new_names = {cell[0] for cells in chains.values() for cell in cells}
    added = sorted(new_names - base_names)
    removed = sorted(base_names - new_names)
    if not added or not removed:
        raise SystemExit("faults: the edit neither adds nor removes a scan flop")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Removed flop left out of the netlist, but its successor still reads its QN
    name = removed[0]
    scan_input = next(key for key, cells in base.items() if name in [cell[0] for cell in cells])
    cells = base[scan_input]
    index = [cell[0] for cell in cells].index(name)
    old_output = pin_net(arguments.base_netlist.read_text(), name, "QN")
    following = next(cell for cell in cells[index + 1:] if cell[0] in new_names)
    (arguments.out / "unstitched.v").write_text(set_pin(text, following[0], scan_pin(following[1]), old_output))

    # New flop on a clock leaf of another tree of its clock
    name = added[0]
    scan_input = next(key for key, cells in chains.items() if name in [cell[0] for cell in cells])
    cells = chains[scan_input]
    index = [cell[0] for cell in cells].index(name)
    tree = cells[index][2]
    family = tree.split("/")[0]
    other = next(cell[0] for cells_ in chains.values() for cell in cells_
                 if cell[1] == "flop" and cell[2] != tree and cell[2].split("/")[0] == family)
    (arguments.out / "other_tree.v").write_text(set_pin(text, name, "CLK", pin_net(text, other, "CLK")))

    # New flop moved behind a lockup that launches from its own tree
    moved = cut(text, cells, index)
    target, position = next((key, i) for key, cells_ in chains.items() for i, cell in enumerate(cells_)
                            if cell[1] == "lockup" and cell[2] == tree)
    (arguments.out / "after_lockup.v").write_text(splice(moved, name, chains[target], position + 1))

    # New flop moved into the longest chain of its clock, between two flops of its tree
    target = max((key for key, cells_ in chains.items() if key != scan_input
                  and any(cell[2] == tree for cell in cells_)), key=lambda key: len(chains[key]))
    position = next(i for i, cell in enumerate(chains[target])
                    if i > 0 and cell[2] == tree and chains[target][i - 1][2] == tree
                    and cell[1] == chains[target][i - 1][1] == "flop")
    (arguments.out / "long_chain.v").write_text(splice(moved, name, chains[target], position))
    print(f"faults: written to {arguments.out} for {added[0]} (added) and {removed[0]} (removed)")


if __name__ == "__main__":
    main()
