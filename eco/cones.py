#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cones.py : changed register cones between two netlists
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# Only what the comparison needs: each cell's kind, its output pins and their
# functions, and its input pins.


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            kind = "comb"
            if re.search(r"\n\s*ff\s*\(", body):
                kind = "reg"
            elif re.search(r"\n\s*latch\s*\(", body) or "clock_gating" in body:
                kind = "latch"
            elif re.search(r"\n\s*memory\s*\(", body) or name.startswith("fake"):
                kind = "macro"
            inputs, outputs = [], {}
            pins = list(re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    outputs[pin.group(2)] = function.group(1) if function else None
                elif direction == "input":
                    inputs.append(pin.group(2))
            cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    statements = body.split(";")
    instances = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                for name in declaration.group(5).split(","):
                    name = unescape(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"cones: {path}: assign statements are not read: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise SystemExit(f"cones: {path}: unread statement: {statement[:80]}")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [unescape(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1] + " ")]
                for index, net in enumerate(bits):
                    connections[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net
            elif value:
                connections[pin.group(1)] = unescape(value)
        instances.append((instance.group(1), unescape(instance.group(2)), connections))
    return ports, instances


def layout_name(name):
    # The layout database keeps the brackets of escaped names escaped.
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Every source (input port, register output, macro output, latch output) gets
# the same random words in both netlists, from a hash of its name, and every
# endpoint (register data and asynchronous pins, clock-gate enables, macro
# inputs, output ports) is compared. Ports held by --hold are constants.


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    def __init__(self, path, library, hold, scan_pins):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.value = {}
        self.endpoints = {}
        self.clock_of = {}
        self.by_name = {}
        self.register_names = {}
        # Fill and tap cells have no pins in the netlist.
        self.instances = [item for item in self.instances if item[2] or item[0] in library]
        for cell, name, connections in self.instances:
            if cell not in library:
                raise SystemExit(f"cones: {path}: cell {cell} of {name} has no Liberty view")
            self.by_name[name] = (cell, connections)
            outputs = library[cell]["outputs"]
            for pin, net in connections.items():
                if pin in outputs or re.sub(r"\[\d+\]$", "", pin) in outputs:
                    if net in self.driver:
                        raise SystemExit(f"cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
        self.hold = hold
        self.scan_pins = scan_pins

    def source_key(self, net):
        name, pin = self.driver[net]
        if name == "<port>":
            return f"port:{pin}"
        cell = self.by_name[name][0]
        kind = self.library[cell]["kind"]
        if kind == "reg":
            key = register_key(name)
            self.register_names[key] = name
            return f"reg:{key}:{pin}"
        return f"{kind}:{name}:{pin}"

    def simulate(self):
        functions = {}
        order = []
        pending = {}
        waiting = {}
        for cell, name, connections in self.instances:
            kind = self.library[cell]["kind"]
            if kind != "comb":
                continue
            inputs = [connections[pin] for pin in self.library[cell]["inputs"] if pin in connections]
            pending[name] = 0
            for net in inputs:
                if net not in self.value and self.driver.get(net, ("", ""))[0] in self.by_name and \
                        self.library[self.by_name[self.driver[net][0]][0]]["kind"] == "comb":
                    pending[name] += 1
                    waiting.setdefault(net, []).append(name)
        for net, (name, pin) in self.driver.items():
            if name == "<port>":
                self.value[net] = MASK if self.hold.get(pin) == 1 else 0 if pin in self.hold else source_value(f"port:{pin}")
                continue
            cell = self.by_name[name][0]
            if self.library[cell]["kind"] != "comb":
                self.value[net] = source_value(self.source_key(net))
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            order.append(name)
            cell, connections = self.by_name[name]
            variables = {}
            for pin in self.library[cell]["inputs"]:
                net = connections.get(pin)
                if net is None:
                    raise SystemExit(f"cones: {self.path}: {name}/{pin} is not connected")
                if net not in self.value:
                    raise SystemExit(f"cones: {self.path}: {name}/{pin} reads {net}, which nothing drives")
                variables[pin] = self.value[net]
            for pin, function in self.library[cell]["outputs"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                if function is None:
                    raise SystemExit(f"cones: {self.path}: {cell}/{pin} has no function")
                code = functions.setdefault((cell, pin), compile_function(function))
                self.value[net] = eval(code, {}, variables) & MASK
                for waiter in waiting.get(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        ready.append(waiter)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit(f"cones: {self.path}: {len(stuck)} cells in a combinational loop, e.g. {stuck[0]}")
        self.order = order

    def collect_endpoints(self):
        for cell, name, connections in self.instances:
            kind = self.library[cell]["kind"]
            if kind == "comb":
                continue
            outputs = self.library[cell]["outputs"]
            for pin, net in connections.items():
                if pin in outputs or re.sub(r"\[\d+\]$", "", pin) in outputs:
                    continue
                if pin in ("CLK", "clk", "rclk", "wclk", "CK"):
                    self.clock_of[self.endpoint_key(name, kind, pin)] = net
                    continue
                if (cell, pin) in self.scan_pins or pin in ("SI", "SE") and kind == "reg":
                    continue
                self.endpoints[self.endpoint_key(name, kind, pin)] = (name, pin, net)
        for port, direction in self.ports.items():
            if direction == "output":
                if port not in self.loads and port not in self.driver:
                    continue
                self.endpoints[f"port:{port}"] = ("<port>", port, port)

    def endpoint_key(self, name, kind, pin):
        if kind == "reg":
            return f"reg:{register_key(name)}:{pin}"
        return f"{kind}:{name}:{pin}"

    def clock_source(self, net):
        # The port or cell output behind a clock net, through the tree's buffers
        while net in self.driver:
            name, pin = self.driver[net]
            if name == "<port>":
                return ("port", pin)
            cell, connections = self.by_name[name]
            if not cell.startswith(("BUF", "HB")):
                return ("pin", name, pin)
            net = connections["A"]
        return ("none", net)


# ------------------------------------------------------------------------------
# Comparison and patch
# ------------------------------------------------------------------------------


def compare(base, eco):
    changed, missing, added = [], [], []
    for key, (name, pin, net) in eco.endpoints.items():
        if key not in base.endpoints:
            added.append(key)
            continue
        base_net = base.endpoints[key][2]
        if base.value.get(base_net) != eco.value.get(net):
            changed.append(key)
    for key in base.endpoints:
        if key not in eco.endpoints:
            missing.append(key)
    return sorted(changed), sorted(missing), sorted(added)


def compare_clocks(base, eco):
    # Registers of both netlists whose clocks come from different sources
    reclocked = []
    for key, net in eco.clock_of.items():
        if key.startswith("reg:") and key in base.clock_of:
            if base.clock_source(base.clock_of[key]) != eco.clock_source(net):
                reclocked.append(key)
    return sorted(reclocked)


def register_changes(base, eco, missing, added):
    # Registers only in one netlist. Any other unmatched endpoint stops the ECO.
    removed, new = {}, {}
    for keys, design, found in ((missing, base, removed), (added, eco, new)):
        for key in keys:
            if not key.startswith("reg:"):
                raise SystemExit(f"cones: {key} is only in one netlist; gates, macros or ports added or "
                                 "removed are not supported")
            name = design.endpoints[key][0]
            found[register_key(name)] = name
    registers = []
    for key, name in sorted(new.items()):
        cell, connections = eco.by_name[name]
        twin = re.match(r"DFFHQNx([1-3])_ASAP7_75t_(L|SL)$", cell)
        if not twin:
            raise SystemExit(f"cones: new register {name} is a {cell}, which has no scan twin; not supported")
        registers.append({"name": layout_name(name), "source": name, "master": f"SDFHx{twin.group(1)}_ASAP7_75t_L",
                          "key": key, "clock": eco.clock_source(connections["CLK"])})
    for register in registers:
        if register["clock"][0] == "none":
            raise SystemExit(f"cones: the clock of new register {register['source']} has no source")
    return registers, sorted(layout_name(name) for name in removed.values())


def fanin_counts(design, nets):
    # How many of the given nets each net reaches backward through gates
    counts = {}
    for start in nets:
        seen = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            name, pin = design.driver.get(net, ("<port>", net))
            if name == "<port>":
                continue
            cell, connections = design.by_name[name]
            if design.library[cell]["kind"] != "comb":
                continue
            for input_pin in design.library[cell]["inputs"]:
                source = connections[input_pin]
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        for net in seen:
            counts[net] = counts.get(net, 0) + 1
    return counts


def fanout_cone(design, net, position):
    # Gates behind a net in evaluation order, and the endpoints they reach
    gates, endpoints, seen = set(), set(), {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in design.loads.get(current, []):
            cell, connections = design.by_name[name]
            if design.library[cell]["kind"] == "comb":
                if name not in gates:
                    gates.add(name)
                    for output in design.library[cell]["outputs"]:
                        if output in connections and connections[output] not in seen:
                            seen.add(connections[output])
                            stack.append(connections[output])
            else:
                endpoints.add((name, pin))
        if current in design.ports and design.ports[current] == "output":
            endpoints.add(("<port>", current))
    return sorted(gates, key=lambda name: position[name]), endpoints


def substitute(design, net, value, gates):
    # Values behind a net when it carries another function
    values = {net: value}
    for name in gates:
        cell, connections = design.by_name[name]
        variables = {}
        for pin in design.library[cell]["inputs"]:
            source = connections[pin]
            variables[pin] = values.get(source, design.value[source])
        for pin, function in design.library[cell]["outputs"].items():
            if pin in connections:
                values[connections[pin]] = eval(compile_function(function), {}, variables) & MASK
    return values


def build_patch(base, eco, changed, present, prefix, single_point=True, registers=()):
    # Base nets by value, where the driver is still in the layout
    reuse = {}
    for net, (name, pin) in base.driver.items():
        if name != "<port>":
            cell = base.by_name[name][0]
            if base.library[cell]["kind"] == "latch":
                continue
            if layout_name(name) not in present:
                continue
        if net in base.value:
            reuse.setdefault(base.value[net], (name, pin))
    cells, reference = [], {}
    counter = [0]
    new_registers = {register["key"]: register for register in registers}

    def cost(net, seen):
        if net in seen or eco.value[net] in reuse:
            return 0
        seen.add(net)
        name, pin = eco.driver[net]
        if name == "<port>":
            return 10 ** 6
        cell, connections = eco.by_name[name]
        if eco.library[cell]["kind"] != "comb":
            return 10 ** 6
        return 1 + sum(cost(connections[input_pin], seen) for input_pin in eco.library[cell]["inputs"])

    def need(net):
        if net in reference:
            return reference[net]
        value = eco.value[net]
        if value in reuse:
            name, pin = reuse[value]
            reference[net] = ("port", pin) if name == "<port>" else ("pin", layout_name(name), pin)
            return reference[net]
        name, pin = eco.driver[net]
        if name == "<port>":
            raise SystemExit(f"cones: port {pin} of the new netlist is not in the layout")
        cell, connections = eco.by_name[name]
        if eco.library[cell]["kind"] == "reg" and register_key(name) in new_registers:
            reference[net] = ("pin", new_registers[register_key(name)]["name"], pin)
            return reference[net]
        if eco.library[cell]["kind"] != "comb":
            raise SystemExit(f"cones: {name} ({cell}) of the new netlist has no match in the layout")
        counter[0] += 1
        new_name = f"{prefix}_{counter[0]}"
        new_net = f"{prefix}_net_{counter[0]}"
        reference[net] = ("net", new_net)
        pins = {}
        for input_pin in eco.library[cell]["inputs"]:
            pins[input_pin] = need(connections[input_pin])
        pins[pin] = ("net", new_net)
        for other_pin in eco.library[cell]["outputs"]:
            if other_pin != pin and other_pin in connections:
                raise SystemExit(f"cones: {name} ({cell}) drives two nets; not supported")
        cells.append({"name": new_name, "master": cell, "source": name, "pins": pins})
        return reference[net]

    reconnect = []
    for key in changed:
        if key.startswith("port:"):
            raise SystemExit(f"cones: output port {key} changed; not supported")
        if layout_name(base.endpoints[key][0]) not in present:
            raise SystemExit(f"cones: {base.endpoints[key][0]} is not in the layout")

    # One net of the old logic carries a new function: the smallest change,
    # where it exists. Each candidate is checked at every endpoint that the
    # net reaches.
    if single_point:
        changed_set = set(changed)
        base_counts = fanin_counts(base, [base.endpoints[key][2] for key in changed])
        eco_counts = fanin_counts(eco, [eco.endpoints[key][2] for key in changed])
        points = [net for net, count in base_counts.items() if count == len(changed) and net in base.value]
        base_values = set(base.value.values())
        replacements = sorted(((cost(net, set()), net) for net in eco_counts
                               if eco.value[net] not in base_values), key=lambda item: (item[0], item[1]))
        replacements = [item for item in replacements if item[0] < 10 ** 6]
        position = {name: index for index, name in enumerate(base.order)}
        endpoint_key = {}
        for key, (name, pin, net) in base.endpoints.items():
            endpoint_key[(name, pin)] = key
        for key in base.endpoints:
            if key.startswith("port:"):
                endpoint_key[("<port>", key[5:])] = key
        best = None
        for point in points:
            gates, endpoints = fanout_cone(base, point, position)
            keys = {endpoint_key[item] for item in endpoints if item in endpoint_key}
            if not changed_set <= keys:
                continue
            for price, replacement in replacements:
                if best is not None and price >= best[0]:
                    break
                values = substitute(base, point, eco.value[replacement], gates)
                if all(values.get(base.endpoints[key][2], base.value[base.endpoints[key][2]]) ==
                       eco.value[eco.endpoints[key][2]] for key in keys):
                    best = (price, point, replacement, keys)
                    break
        if best is not None:
            price, point, replacement, keys = best
            target = need(replacement)
            driver = base.driver[point]
            loads = [{"instance": layout_name(name), "pin": pin}
                     for name, pin in base.loads.get(point, [])]
            print(f"cones: single point {point} (driven by {driver[0]}/{driver[1]}) takes the function of "
                  f"{replacement} of the new netlist, {price} new cells, {len(loads)} loads moved, "
                  f"{len(keys)} endpoints checked")
            for load in loads:
                if load["instance"] not in present:
                    raise SystemExit(f"cones: load {load['instance']} is not in the layout")
                reconnect.append({"instance": load["instance"], "pin": load["pin"], "to": target,
                                  "from": ("pin", layout_name(driver[0]), driver[1]) if driver[0] != "<port>"
                                  else ("port", driver[1])})
            return cells, reconnect, {"kind": "single point", "point": point, "replacement": replacement,
                                      "endpoints_checked": len(keys)}

    # New registers take a copy of their data cone. Their clock and scan pins
    # are left to the layout edit.
    for register in registers:
        connections = eco.by_name[register["source"]][1]
        cell = {"name": register["name"], "master": register["master"], "source": register["source"], "pins": {}}
        cells.append(cell)
        cell["pins"]["D"] = need(connections["D"])

    # Otherwise each changed endpoint takes a copy of its new cone.
    for key in changed:
        name, pin, net = eco.endpoints[key]
        reconnect.append({"endpoint": key, "instance": layout_name(base.endpoints[key][0]), "pin": pin,
                          "to": need(net)})
    return cells, reconnect, {"kind": "cones"}


def tcl_reference(reference):
    if reference[0] == "net":
        return f"net {{{reference[1]}}}"
    if reference[0] == "port":
        return f"port {{{reference[1]}}}"
    return f"pin {{{reference[1]}}} {reference[2]}"


def write_tcl(path, cells, reconnect, registers=(), removed=()):
    with open(path, "w") as handle:
        handle.write("# Written by eco/cones.py: new cells, their connections and the\n")
        handle.write("# endpoints that move to them.\n\n")
        for cell in cells:
            handle.write(f"eco_add_cell {{{cell['name']}}} {cell['master']}\n")
        handle.write("\n")
        for cell in cells:
            for pin, reference in sorted(cell["pins"].items()):
                handle.write(f"eco_connect {{{cell['name']}}} {pin} {tcl_reference(reference)}\n")
        handle.write("\n")
        for item in reconnect:
            source = f" from {tcl_reference(item['from'])}" if "from" in item else ""
            handle.write(f"eco_reconnect {{{item['instance']}}} {item['pin']} {tcl_reference(item['to'])}{source}\n")
        if removed:
            handle.write("\n# Registers taken out of their scan chains and the layout\n")
        for name in removed:
            handle.write(f"eco_remove_register {{{name}}}\n")
        if registers:
            handle.write("\n# New registers on a leaf net of their clock source and in a scan chain\n")
        for register in registers:
            handle.write(f"eco_clock_register {{{register['name']}}} {tcl_reference(register['clock'])}\n")
            handle.write(f"eco_scan_insert {{{register['name']}}}\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="changed register cones between two netlists")
    parser.add_argument("--base", required=True, help="netlist the layout was built from")
    parser.add_argument("--eco", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, a constant in both")
    parser.add_argument("--layout-netlist", help="netlist of the layout that the edits apply to (patch mode)")
    parser.add_argument("--tcl", help="edits for the layout (patch mode)")
    parser.add_argument("--ignore", action="append", default=[],
                        help="endpoint keys to leave out, with * (e.g. port:scan_out*)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--whole-cones", action="store_true",
                        help="copy each changed register's cone, not a single changed net")
    parser.add_argument("--report", required=True, help="JSON report")
    parser.add_argument("--expect-equal", action="store_true",
                        help="check mode: fail unless every endpoint agrees")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    hold = {}
    for item in arguments.hold:
        port, value = item.split("=")
        hold[port] = int(value)
    scan_pins = set()
    designs = []
    for path in (arguments.base, arguments.eco):
        design = Design(path, library, hold, scan_pins)
        design.simulate()
        design.collect_endpoints()
        designs.append(design)
    base, eco = designs
    for design in designs:
        for key in list(design.endpoints):
            if any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.ignore):
                del design.endpoints[key]
    changed, missing, added = compare(base, eco)
    reclocked = compare_clocks(base, eco)

    report = {"base": arguments.base, "eco": arguments.eco, "patterns": WIDTH,
              "endpoints": len(eco.endpoints), "changed": changed, "missing": missing, "added": added,
              "reclocked": reclocked}
    status = 0
    print(f"cones: {len(eco.endpoints)} endpoints compared over {WIDTH} random patterns")
    print(f"cones: {len(changed)} changed, {len(missing)} only in {arguments.base}, "
          f"{len(added)} only in {arguments.eco}")
    print(f"cones: {len(reclocked)} registers clocked from another source")
    for key in changed[:60]:
        print(f"  changed {key}")
    for key in (missing + added)[:20]:
        print(f"  unmatched {key}")
    for key in reclocked[:20]:
        print(f"  reclocked {key}")

    if arguments.expect_equal:
        if changed or missing or added or reclocked:
            print("CONES FAIL: the netlists differ")
            status = 1
        else:
            print("CONES PASS: every endpoint agrees")
    else:
        # A register that changes clock source, for instance behind a clock
        # gate that synthesis numbered differently, would keep its old clock.
        if reclocked:
            raise SystemExit("cones: registers clocked from another source; not supported")
        registers, removed = register_changes(base, eco, missing, added)
        present = set(layout_name(name) for cell, name, connections in read_netlist(arguments.layout_netlist)[1])
        for register in registers:
            if register["name"] in present:
                raise SystemExit(f"cones: new register {register['name']} is already in the layout")
        for name in removed:
            if name not in present:
                raise SystemExit(f"cones: removed register {name} is not in the layout")
        # A single changed net cannot stand in for a register that comes or
        # goes, so each changed endpoint then takes a copy of its own cone.
        single_point = not arguments.whole_cones and not registers and not removed
        cells, reconnect, method = build_patch(base, eco, changed, present, arguments.prefix,
                                               single_point, registers)
        report["method"] = method
        report["new_registers"] = [register["name"] for register in registers]
        report["removed_registers"] = removed
        write_tcl(arguments.tcl, cells, reconnect, registers, removed)
        report["cells"] = cells
        report["reconnect"] = reconnect
        print(f"cones: {len(cells)} new cells, {len(reconnect)} endpoints reconnected")
        for cell in cells:
            print(f"  new {cell['name']} {cell['master']} (from {cell['source']})")
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    return status


if __name__ == "__main__":
    sys.exit(main())
