#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ------------------------------------------------------------------------------
"""Shifts patterns through the scan chains of a stitched netlist in Verilator.

The simulation holds the cells that the scan outputs depend on in shift mode.
Exits 0 when every bit at every scan output is right, 1 on a wrong bit and 2
when the simulation cannot be built or run.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
OWN_MODELS = ROOT / "tests/unit/scan/scan_cells.v"
TESTBENCH = ROOT / "tests/unit/scan/tb_scan_shift.sv"
MACRO_MODELS = sorted((ROOT / "sim").glob("*.v"))
CHAINS = 24

INSTANCE = re.compile(r"^\s*(?!module\b)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;)", re.S)


def fail(message, code):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(code)


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def copy_cells(stdcell, cells):
    """Kit models without the cells that scan_cells.v replaces.

    Verilator updates the kit's flop primitive at once, so with clock trees of
    no delay a flop behind more clock gates takes its neighbour's new value in
    the same edge. The copy keeps each flop's input logic and stores through a
    nonblocking register instead.
    """
    own = set(re.findall(r"^module\s+(\w+)", OWN_MODELS.read_text(), re.M))
    files = []
    for name in KIT_FILES:
        text = (stdcell / name).read_text()
        text = re.sub(r"(`celldefine\s*)?^module\s+(\w+)\b.*?^endmodule\s*(`endcelldefine)?",
                      lambda m: "" if m.group(2) in own else m.group(0),
                      text, flags=re.M | re.S)
        text = re.sub(r"\baltos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);",
                      r"reg \1_state;\n\talways @(posedge \2) \1_state <= \3;\n\tassign \1 = \1_state;",
                      text)
        target = cells / name
        target.write_text(text)
        files.append(target)
    return files


def output_pins(model_files):
    """Output pin names of every model, from its port declarations."""
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            names = set()
            for direction, body in DECLARATION.findall(module.group(2)):
                if direction == "output":
                    body = re.sub(r"\[[^\]]*\]", " ", body)
                    names |= set(re.findall(r"\w+", body)) - {"wire", "reg", "logic", "signed"}
            outputs[module.group(1)] = names
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def connections(body):
    """Pin to nets, concatenations split."""
    pins = {}
    for match in PIN.finditer(body):
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        value = body[match.end():position - 1].strip().strip("{}")
        pins[match.group(1)] = [net.strip() for net in value.split(",") if net.strip()]
    return pins


def shift_cone(netlist, target, outputs):
    """Writes the cells that the scan outputs depend on while shifting.

    The kit's models carry only the RVT names, so every cell is renamed to
    them. With scan_en high a scan flop loads SI, so its D cone is left out
    and D is tied low: a flop whose SE does not reach 1 shows as a wrong bit.
    """
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist.read_text())
    instances = list(INSTANCE.finditer(text))
    if not instances:
        fail(f"no cells found in {netlist}", 2)

    driver = {}
    pins_of = []
    for index, match in enumerate(instances):
        pins = connections(match.group(3))
        pins_of.append(pins)
        for pin in outputs.get(match.group(1), ()):
            for net in pins.get(pin, ()):
                driver[net] = index

    def is_scan_flop(index):
        return "SI" in pins_of[index] and "SE" in pins_of[index]

    keep = set()
    pending = [net for net in driver if net.startswith("scan_out[")]
    while pending:
        index = driver.get(pending.pop())
        if index is None or index in keep:
            continue
        keep.add(index)
        master_outputs = outputs.get(instances[index].group(1), ())
        for pin, nets in pins_of[index].items():
            if pin not in master_outputs and not (pin == "D" and is_scan_flop(index)):
                pending.extend(nets)

    cells = []
    for index in sorted(keep):
        cell = instances[index].group(0)
        if is_scan_flop(index):
            cell = re.sub(r"\.D\s*\([^()]*\)", ".D(1'b0)", cell)
        cells.append(cell)
    assigns = re.findall(r"^\s*assign\b.*?;", text, re.M | re.S)
    header = text[:instances[0].start()]
    target.write_text(header + "\n".join(cells + assigns) + "\nendmodule\n")
    return len(keep), len(instances)


def write_chain_table(chains_file, target):
    record = json.loads(chains_file.read_text())
    by_port = {}
    for chain in record["chains"]:
        index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
        flops = sum(1 for cell in chain["cells"] if cell[1] == "flop")
        if flops != chain["length"]:
            fail(f"{chain['scan_in']}: length {chain['length']} but {flops} flops listed", 2)
        by_port[index] = chain
    if sorted(by_port) != list(range(CHAINS)):
        fail(f"{chains_file} holds ports {sorted(by_port)}, not 0 to {CHAINS - 1}", 2)
    lengths = ", ".join(str(by_port[i]["length"]) for i in range(CHAINS))
    inverting = ", ".join("1'b1" if by_port[i]["inverting"] else "1'b0" for i in range(CHAINS))
    target.write_text(
        f"// Generated by checks/scan_shift.py from {chains_file.name}\n"
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int LENGTH [{CHAINS}] = '{{{lengths}}};\n"
        f"localparam bit INVERTING [{CHAINS}] = '{{{inverting}}};\n")


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path, help="stitched netlist")
    parser.add_argument("--chains", required=True, type=Path, help="scan_chains.json of that netlist")
    parser.add_argument("--build", default=ROOT / "build/scan/shift", type=Path)
    parser.add_argument("--jobs", default=2, type=int)
    parser.add_argument("--seed", default=1, type=int)
    parser.add_argument("--resets", choices=("high", "low"), default="high",
                        help="level of the four reset pins while the chains shift")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"{path} not found", 2)
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    if not stdcell.is_dir():
        fail(f"kit models not found in {stdcell}", 2)
    if shutil.which("verilator") is None:
        fail("verilator not found", 2)

    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    (build / "cells").mkdir(parents=True)
    cell_files = copy_cells(stdcell, build / "cells")
    netlist = build / "netlist.v"
    kept, total = shift_cone(args.netlist, netlist, output_pins(cell_files + [OWN_MODELS] + MACRO_MODELS))
    print(f"{kept} of {total} cells in the shift cone of the scan outputs")
    write_chain_table(args.chains, build / "scan_chains.svh")

    # Speed does not matter for a thousand cycles, but compile time does.
    command = [
        "verilator", "--binary", "--timing", "-j", str(args.jobs),
        "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
        "--top-module", "tb_scan_shift", "--Mdir", str(build / "obj"), "-o", "sim",
        f"-I{build}",
        *map(str, cell_files), str(OWN_MODELS), *map(str, MACRO_MODELS),
        str(netlist), str(TESTBENCH),
    ]
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=build).returncode != 0:
            fail(f"Verilator build failed, see {build / 'build.log'}", 2)

    simulation = subprocess.run(
        [str(build / "obj/sim"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
         *(["+resets_low"] if args.resets == "low" else [])],
        capture_output=True, text=True, cwd=build)
    (build / "sim.log").write_text(simulation.stdout + simulation.stderr)
    lines = simulation.stdout.splitlines()
    for line in lines:
        if line.startswith(("MISMATCH", "SHIFT", "scan_out[")) or " bits compared" in line:
            print(line)
    if simulation.returncode != 0 or "SHIFT PASS" not in lines:
        fail(f"see {build / 'sim.log'}", 1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
