#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_stages.py : hold buffers by stage and the paths they serve
# ------------------------------------------------------------------------------
"""Counts the hold buffers of each stage DEF and traces those of the tree stage.

Hold buffers are found by name (hold1, hold2, ...). Through logic the launch
is taken from the nearest level of the fan-in that reaches a register, macro
or port, which stands in for the shortest path without a timer. Exits 2 when
a DEF or LEF cannot be read.
"""

import argparse
import collections
import os
import re
import sys

STAGES = [
    ("placement",      "3_6_place_repair_timing.odb.def"),
    ("tree",           "4_1_cts.odb.def"),
    ("global route",   "5_1_grt.odb.def"),
    ("detailed route", "5_2_route.odb.def"),
    ("final",          "6_final.def"),
]
TREE_STAGE = "tree"

BRANCHES = {
    "u_clock_reset.u_fe_gate.u_icg":     "core/fe",
    "u_clock_reset.u_lanes_gate.u_icg":  "core/lanes",
    "u_clock_reset.u_solver_gate.u_icg": "core/solver",
    "u_clock_reset.u_core_mux.u_ao":     "core/root",
    "u_clock_reset.u_tx_mux.u_ao":       "tx",
    "u_clock_reset.u_orx_mux.u_ao":      "orx",
    "u_clock_reset.u_pclk_mux.u_ao":     "pclk",
}
HOLD_NAME = re.compile(r"hold\d+")
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
CONE_LIMIT = 20000


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef(paths):
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    cells[name] = {"class": "", "area": 0.0, "inputs": [], "outputs": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not cells[name]["class"]:
                    cells[name]["class"] = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "INPUT":
                        cells[name]["inputs"].append(pin)
                    elif words[1] == "OUTPUT":
                        cells[name]["outputs"].append(pin)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not cells:
        raise ReadError("no MACRO in the LEF files")
    return cells


def def_sections(path, wanted):
    """Yields (section, statement) for the named sections of a DEF."""
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                    wanted = wanted - {section}
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                if not wanted:
                    return
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def read_components(path):
    components = {}
    for _, words in def_sections(path, {"COMPONENTS"}):
        if words[0] == "-":
            components[words[1]] = words[2]
    if not components:
        raise ReadError("%s: no COMPONENTS" % path)
    return components


def read_nets(path, components, cells):
    """Returns the driver and loads of every net, and the net of every pin."""
    port_direction = {}
    drivers, loads, pin_net = {}, collections.defaultdict(list), {}
    for section, words in def_sections(path, {"PINS", "NETS"}):
        if section == "PINS" and words[0] == "-" and "DIRECTION" in words:
            port_direction[words[1]] = words[words.index("DIRECTION") + 1]
        elif section == "NETS" and words[0] == "-":
            net = words[1]
            end = words.index("+") if "+" in words else len(words)
            for i in range(2, end - 3):
                if words[i] != "(" or words[i + 3] != ")":
                    continue
                owner, pin = words[i + 1], words[i + 2]
                if owner == "PIN":
                    node = ("PIN", pin)
                    is_driver = port_direction.get(pin) == "INPUT"
                else:
                    node = (owner, pin)
                    pin_net[node] = net
                    is_driver = pin in cells[components[owner]]["outputs"]
                if is_driver:
                    drivers[net] = node
                else:
                    loads[net].append(node)
    if not drivers:
        raise ReadError("%s: no NETS" % path)
    return drivers, loads, pin_net


# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, cells, drivers, loads, pin_net):
        self.components, self.cells = components, cells
        self.drivers, self.loads, self.pin_net = drivers, loads, pin_net
        self.branch_cache = {}

    def kind(self, instance):
        master = self.components[instance]
        cell = self.cells[master]
        if cell["class"] == "BLOCK":
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if CLOCK_PINS & set(cell["inputs"]):
            return "register"
        if master.startswith(BUFFER_PREFIXES) and len(cell["inputs"]) == 1:
            return "buffer"
        return "logic"

    def input_net(self, instance, pin=None):
        pin = pin or self.cells[self.components[instance]]["inputs"][0]
        return self.pin_net.get((instance, pin))

    def output_nets(self, instance):
        outputs = self.cells[self.components[instance]]["outputs"]
        return [self.pin_net[(instance, pin)] for pin in outputs if (instance, pin) in self.pin_net]

    def clock_pin(self, instance, data_pin):
        inputs = self.cells[self.components[instance]]["inputs"]
        if "wclk" in inputs and data_pin.startswith("w"):
            return "wclk"
        if "rclk" in inputs and data_pin.startswith("r"):
            return "rclk"
        return next(pin for pin in inputs if pin in CLOCK_PINS)

    # Clock tree walk, ending at the first root gate or multiplexer
    def branch(self, instance, clock_pin):
        net = self.pin_net.get((instance, clock_pin))
        walked = []
        result = ("unclocked", None)
        while net is not None:
            if net in self.branch_cache:
                result = self.branch_cache[net]
                break
            walked.append(net)
            owner, pin = self.drivers.get(net, (None, None))
            if owner is None:
                break
            if owner == "PIN":
                result = ("port " + pin, None)
                break
            if owner in BRANCHES:
                result = (BRANCHES[owner], None)
                break
            kind = self.kind(owner)
            if kind == "gate":
                walked.append(("gate", owner))
                net = self.input_net(owner, "CLK")
            elif kind == "buffer":
                net = self.input_net(owner)
            else:
                result = ("after " + owner, None)
                break

        # Each net keeps the nearest unit gate above it
        branch, gate = result
        for step in reversed(walked):
            if isinstance(step, tuple):
                gate = step[1]
            else:
                self.branch_cache[step] = (branch, gate)
        return branch, gate


# ------------------------------------------------------------------------------
# Path tracing
# ------------------------------------------------------------------------------

def through_buffers(netlist, net):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        owner, pin = netlist.drivers.get(net, (None, None))
        if owner in (None, "PIN") or netlist.kind(owner) != "buffer":
            return owner, pin
        net = netlist.input_net(owner)
    return None, None


# The backward search crosses logic one level at a time and stops at the
# first level that reaches a launch, since the shortest path needs the delay.
def nearest_launches(netlist, buffer):
    nets, seen, depth = {netlist.input_net(buffer)}, set(), 0
    while nets and len(seen) < CONE_LIMIT:
        seen |= nets
        launches, inputs = set(), set()
        for net in nets:
            owner, pin = through_buffers(netlist, net)
            if owner == "PIN":
                launches.add(("port", pin))
            elif owner is not None and netlist.kind(owner) == "logic":
                inputs.update(netlist.pin_net.get((owner, name))
                              for name in netlist.cells[netlist.components[owner]]["inputs"])
            elif owner is not None:
                launches.add((owner, pin))
        if launches:
            return launches, depth
        nets = inputs - seen - {None}
        depth += 1
    return set(), depth


def endpoints_of(netlist, buffer):
    endpoints, seen, via_logic = set(), {buffer}, False
    stack = list(netlist.output_nets(buffer))
    while stack and len(seen) < CONE_LIMIT:
        for owner, pin in netlist.loads.get(stack.pop(), []):
            if owner == "PIN":
                endpoints.add(("port", owner, pin))
                continue
            kind = netlist.kind(owner)
            if kind in ("buffer", "logic"):
                via_logic |= kind == "logic"
                if owner not in seen:
                    seen.add(owner)
                    stack.extend(netlist.output_nets(owner))
            elif kind == "macro":
                endpoints.add(("macro", owner, pin))
            elif pin in ("D", "SI"):
                endpoints.add((pin, owner, pin))
            else:
                endpoints.add((kind + " " + pin, owner, pin))

    # A flop whose D and SI share the net is one endpoint in both modes
    data = {owner for kind, owner, _ in endpoints if kind == "D"}
    both = data & {owner for kind, owner, _ in endpoints if kind == "SI"}
    endpoints = {end for end in endpoints if end[1] not in both} | {("D+SI", owner, "D") for owner in both}
    return sorted(endpoints), via_logic


def branch_of(netlist, owner, pin):
    if owner in ("port", "PIN"):
        return "port", None
    return netlist.branch(owner, netlist.clock_pin(owner, pin))


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def stage_table(results, cells):
    print("Hold buffers by stage")
    print("%-16s %-34s %8s %6s %8s %10s %10s" % ("Stage", "DEF", "Present", "New", "Removed", "Area um2", "New um2"))
    previous = set()
    for stage, file_name in STAGES:
        components = read_components(os.path.join(results, file_name))
        missing = sorted(set(components.values()) - set(cells))
        if missing:
            raise ReadError("%s: no LEF for %s" % (file_name, ", ".join(missing[:5])))
        holds = {name for name in components if HOLD_NAME.fullmatch(name)}
        new = holds - previous
        area = sum(cells[components[name]]["area"] for name in holds)
        new_area = sum(cells[components[name]]["area"] for name in new)
        print("%-16s %-34s %8d %6d %8d %10.2f %10.2f"
              % (stage, file_name, len(holds), len(new), len(previous - holds), area, new_area))
        if stage == TREE_STAGE:
            tree_components, tree_new = components, new
        previous = holds
    return tree_components, tree_new


def gate_relation(launch, capture, launch_gates, capture_gate):
    if launch != capture or launch in ("mixed", "port", "none"):
        return "across"
    launch_gated = None not in launch_gates
    if capture_gate is not None:
        if launch_gates == {capture_gate}:
            return "one gate"
        return "two gates" if launch_gated else "root -> gate"
    return "gate -> root" if launch_gated else "root"


def tree_paths(results, cells, components, new, top):
    path = os.path.join(results, dict(STAGES)[TREE_STAGE])
    netlist = Netlist(components, cells, *read_nets(path, components, cells))

    # Buffers shared out over the endpoints that they serve
    buffers, area, ends = collections.Counter(), collections.Counter(), collections.defaultdict(set)
    relations, macro_pins = collections.Counter(), collections.Counter()
    one_gate_ends = set()
    via_logic = logic_launch = unresolved = 0
    for buffer in sorted(new):
        endpoints, logic_after = endpoints_of(netlist, buffer)
        launches, depth = nearest_launches(netlist, buffer)
        via_logic += logic_after
        logic_launch += depth > 0
        unresolved += not endpoints or not launches
        launch_info = {branch_of(netlist, *launch) for launch in launches}
        launch_branches = {branch for branch, _ in launch_info}
        launch_gates = {gate for _, gate in launch_info}
        launch = launch_branches.pop() if len(launch_branches) == 1 else "mixed" if launch_branches else "none"
        share = 1.0 / max(len(endpoints), 1)
        for kind, owner, pin in endpoints or [("none", None, None)]:
            capture, capture_gate = branch_of(netlist, owner, pin) if owner else ("none", None)
            key = (kind, launch, capture)
            buffers[key] += share
            area[key] += share * cells[components[buffer]]["area"]
            ends[key].add((owner, pin))
            relation = gate_relation(launch, capture, launch_gates, capture_gate)
            relations[(kind, relation)] += share
            if relation == "one gate":
                one_gate_ends.add((owner, pin))
            if kind == "macro":
                macro_pins[(components[owner], pin.split("[")[0])] += share

    # Path table
    print()
    print("Tree-stage hold buffers by endpoint and clock branch (%s, %d buffers)" % (path, len(new)))
    print("%-16s %-30s %8s %10s %10s" % ("Endpoint", "Launch -> capture", "Buffers", "Endpoints", "Area um2"))
    ranked = [key for key, _ in buffers.most_common()]
    for key in ranked[:top]:
        print("%-16s %-30s %8.1f %10d %10.2f"
              % (key[0], "%s -> %s" % key[1:], buffers[key], len(ends[key]), area[key]))
    rest = ranked[top:]
    print("%-16s %-30s %8.1f %10d %10.2f"
          % ("other", "%d rows" % len(rest), sum(buffers[key] for key in rest),
             sum(len(ends[key]) for key in rest), sum(area[key] for key in rest)))

    pairs = collections.Counter()
    for key, count in buffers.items():
        pairs["%s -> %s" % key[1:]] += count
    print()
    print("Buffers by branch pair")
    for pair, count in pairs.most_common():
        print("%-47s %8.1f" % (pair, count))

    # Unit clock gates of paths within one branch
    columns = ["one gate", "two gates", "gate -> root", "root -> gate", "root", "across"]
    print()
    print("Buffers by unit clock gates of launch and capture (within one branch unless across)")
    print("%-16s" % "Endpoint" + "".join("%14s" % column for column in columns) + "%10s" % "Total")
    for kind in sorted({key[0] for key in relations}):
        counts = [relations[(kind, column)] for column in columns]
        print("%-16s" % kind + "".join("%14.1f" % count for count in counts) + "%10.1f" % sum(counts))

    print()
    print("Macro endpoints by pin")
    for (master, pin), count in macro_pins.most_common():
        print("%-22s %-14s %8.1f" % (master, pin, count))

    print()
    print("Launch and capture under one unit clock gate: %.1f buffers on %d endpoints"
          % (sum(count for (_, relation), count in relations.items() if relation == "one gate"), len(one_gate_ends)))
    print("Buffers ahead of logic %d, behind logic %d, without endpoint or launch %d"
          % (via_logic, logic_launch, unresolved))


# A hold buffer serves a crossing between tx_clk and core_clk when a launch
# on one of the two trees reaches an endpoint on the other through it.
def crossing_buffers(results, cells):
    path = os.path.join(results, dict(STAGES)["final"])
    components = read_components(path)
    netlist = Netlist(components, cells, *read_nets(path, components, cells))
    holds = sorted(name for name in components if HOLD_NAME.fullmatch(name))
    counts, area, ends = collections.Counter(), collections.Counter(), collections.defaultdict(set)
    for buffer in holds:
        endpoints, _ = endpoints_of(netlist, buffer)
        launches, _ = nearest_launches(netlist, buffer)
        launch_branches = {branch_of(netlist, *launch)[0] for launch in launches}
        launched = {"tx -> core": "tx" in launch_branches,
                    "core -> tx": any(branch.startswith("core/") for branch in launch_branches)}
        for direction, capture_test in (("tx -> core", lambda branch: branch.startswith("core/")),
                                        ("core -> tx", lambda branch: branch == "tx")):
            if not launched[direction]:
                continue
            served = {(owner, pin) for _, owner, pin in endpoints
                      if owner and capture_test(branch_of(netlist, owner, pin)[0])}
            if served:
                counts[direction] += 1
                area[direction] += cells[components[buffer]]["area"]
                ends[direction] |= served

    print()
    print("Hold buffers on tx_clk and core_clk crossings (%s, %d hold buffers)" % (path, len(holds)))
    print("%-16s %8s %10s %10s" % ("Direction", "Buffers", "Endpoints", "Area um2"))
    for direction in ("tx -> core", "core -> tx"):
        print("%-16s %8d %10d %10.2f" % (direction, counts[direction], len(ends[direction]), area[direction]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", required=True, help="folder of the stage DEFs")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (repeat)")
    parser.add_argument("--top", type=int, default=10, help="rows of the path table")
    args = parser.parse_args()

    try:
        for _, file_name in STAGES:
            path = os.path.join(args.results, file_name)
            if not os.access(path, os.R_OK):
                raise ReadError("cannot read %s" % path)
        cells = read_lef(args.lef)
        components, new = stage_table(args.results, cells)
        tree_paths(args.results, cells, components, new, args.top)
        crossing_buffers(args.results, cells)
    except (OSError, ReadError, KeyError, IndexError) as error:
        print("FAIL: %s" % error)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
