#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_gds.py : hand-off GDS against the abstract
# ------------------------------------------------------------------------------
"""Reads the block's GDS with KLayout and holds it against its LEF abstract.

Exits 1 on a finding and 2 when an input cannot be read.
"""

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL: the klayout module is not installed (run with $PYTHON_EXE)")
    sys.exit(2)

METALS = [f"M{index}" for index in range(1, 10)]
VIAS = [f"V{index}" for index in range(1, 9)]


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_layer_map(path):
    """Layer names by (layer, datatype) from the layer map of a KLayout .lyt."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ReadError(f"no layer map in {path}")
    return names


def read_lef(path, design):
    """Size and pin names of one macro in a LEF file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    size = None
    origin = (0.0, 0.0)
    pins = set()
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", design]:
            inside = True
        elif inside and words[:2] == ["END", design]:
            break
        elif inside and words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif inside and words[0] == "ORIGIN" and len(words) >= 3:
            origin = (float(words[1]), float(words[2]))
        elif inside and words[0] == "PIN" and len(words) >= 2:
            pins.add(words[1])
    if not inside or size is None:
        raise ReadError(f"{path} has no macro {design} with a SIZE")
    return size, origin, pins


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(arguments):
    findings = []
    names = read_layer_map(arguments.lyt)
    size, origin, lef_pins = read_lef(arguments.lef, arguments.design)

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise ReadError(f"cannot read {arguments.gds}: {error}")
    dbu = layout.dbu

    # Top cell
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS: {layout.cells()} cells, top cells {', '.join(tops)}, dbu {dbu} um")
    if tops != [arguments.design]:
        findings.append(f"the top cells are {tops}, not only {arguments.design}")
    top = layout.cell(arguments.design)
    if top is None:
        raise ReadError(f"no cell {arguments.design} in {arguments.gds}")

    # Outline
    box = top.dbbox()
    expected = db.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    print(f"GDS: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"LEF SIZE {size[0]:.3f} BY {size[1]:.3f}")
    for edge in ("left", "bottom", "right", "top"):
        if abs(getattr(box, edge) - getattr(expected, edge)) > dbu:
            findings.append(f"the bounding box {edge} edge lies at {getattr(box, edge):.4f} um, "
                            f"the LEF outline at {getattr(expected, edge):.4f} um")

    # Layers
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            used[names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = count
    print(f"GDS: {len(used)} layers with shapes: {', '.join(sorted(used))}")
    for name in METALS + VIAS:
        if name not in used:
            findings.append(f"layer {name} holds no shape")

    # Empty cells
    allowed = re.compile(arguments.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"GDS: empty cells {', '.join(empty) if empty else 'none'}")
    for name in empty:
        if not allowed.fullmatch(name):
            findings.append(f"cell {name} is empty")

    # Pin labels
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if names.get((info.layer, info.datatype), "").endswith(".LABEL"):
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text.string)
    print(f"GDS: {len(labels)} pin labels, LEF {len(lef_pins)} pins")
    for name in sorted(lef_pins - labels):
        findings.append(f"LEF pin {name} has no label in the GDS")
    for name in sorted(labels - lef_pins):
        findings.append(f"GDS label {name} is no pin of the LEF")

    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--design", default="tamarind_dpd")
    parser.add_argument("--allow-empty", default="fake.*", help="regular expression of cells that may be empty")
    arguments = parser.parse_args()

    try:
        findings = check(arguments)
    except ReadError as error:
        print(f"FAIL: {error}")
        return 2
    for finding in findings[:20]:
        print(f"FAIL: {finding}")
    if len(findings) > 20:
        print(f"FAIL: {len(findings) - 20} more findings")
    if findings:
        print(f"FAIL: GDS, {len(findings)} finding(s)")
        return 1
    print("PASS: GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
