#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_check.py : placed layout against the floorplan rules
# ------------------------------------------------------------------------------
"""Holds a placed DEF and the layout settings to the floorplan rules.

Exits 1 with one line per failure, 2 when an input cannot be read.
"""

import argparse
import math
import re
import sys
from fnmatch import fnmatch

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
OUTLINE_UTILIZATION = 0.62
UTILIZATION_RANGE = (0.60, 0.75)
HALO_UM = 2.0
CHANNEL_UM = 10.0
MIN_ROW_HEIGHT_UM = 14.0
ORIENTATIONS = {"N", "FN"}          # R0 and MY in DEF names
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
LANES_RANGE = (3, 8)
LANE_PATTERN = re.compile(r"gen_lane\\?\[(\d+)\\?\]\.u_lane\.")

PIN_SIDES = [
    ("west", ["ref_data*", "ref_valid", "coef_data*", "coef_index*", "coef_set*", "coef_wr"]),
    ("east", ["orx_data*", "orx_valid"]),
    ("south", ["presetn", "paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*",
               "pready", "pslverr", "irq", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
    ("north", ["core_clk", "tx_clk", "orx_clk", "pclk", "scan_clk",
               "core_rst_n", "tx_rst_n", "orx_rst_n"]),
]

FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def def_sections(text):
    """Splits a DEF into its statements, grouped by section."""
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "NETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        body = match.group(1) if match else ""
        sections[name] = [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]
    return sections


def points(statement):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]


class Layout:
    def __init__(self, def_path, sizes):
        with open(def_path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = points(re.search(r"DIEAREA(.*?);", text, re.S).group(1))
        self.die = self.box(die[0], die[-1])
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu,
                              (x + count_x * step_x) / self.dbu, y / self.dbu))
        sections = def_sections(text)
        self.cells, self.macros = [], []
        for statement in sections["COMPONENTS"]:
            words = statement.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not placed or master not in sizes:
                self.cells.append({"name": name, "master": master, "placed": False})
                continue
            x, y = int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu
            width, height = sizes[master]
            orientation = placed.group(3)
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            cell = {"name": name, "master": master, "placed": True, "orient": orientation,
                    "box": (x, y, x + width, y + height), "area": width * height}
            (self.macros if height > 2.0 else self.cells).append(cell)
        self.pins = {}
        for statement in sections["PINS"]:
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        for statement in sections["BLOCKAGES"]:
            if "PLACEMENT" not in statement:
                continue
            corners = points(statement)
            soft = "+ SOFT" in statement or "+ PARTIAL" in statement
            for first, second in zip(corners[0::2], corners[1::2]):
                self.blockages.append((self.box(first, second), soft))
        self.regions = {}
        for statement in sections["REGIONS"]:
            corners = points(statement)
            self.regions[statement.split()[1]] = [self.box(a, b) for a, b in zip(corners[0::2], corners[1::2])]
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "\n".join(sections["NETS"])))

    def box(self, first, second):
        return (first[0] / self.dbu, first[1] / self.dbu, second[0] / self.dbu, second[1] / self.dbu)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, outer):
    return (max(box[0], outer[0]), max(box[1], outer[1]), min(box[2], outer[2]), min(box[3], outer[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def covered(box, blockages, step=0.25):
    """True when the boxes in blockages cover box, sampled every step um."""
    columns = max(1, int(math.ceil((box[2] - box[0]) / step)))
    rows = max(1, int(math.ceil((box[3] - box[1]) / step)))
    near = [b for b in blockages if overlap(b, box)]
    for i in range(columns):
        x = box[0] + (i + 0.5) * (box[2] - box[0]) / columns
        for j in range(rows):
            y = box[1] + (j + 0.5) * (box[3] - box[1]) / rows
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in near):
                return False
    return True


def ring(box, margin, outer):
    """The four strips of width margin round box, clipped to outer."""
    strips = [(box[0] - margin, box[1] - margin, box[2] + margin, box[1]),
              (box[0] - margin, box[3], box[2] + margin, box[3] + margin),
              (box[0] - margin, box[1], box[0], box[3]),
              (box[2], box[1], box[2] + margin, box[3])]
    return [clip(strip, outer) for strip in strips if area(clip(strip, outer)) > 1e-6]


def tallest_stack(macros):
    """Largest sum of macro heights and halos along one vertical line."""
    tallest, names = 0.0, []
    edges = sorted({m["box"][0] + 0.01 for m in macros} | {m["box"][2] - 0.01 for m in macros})
    for x in edges:
        column = [m for m in macros if m["box"][0] < x < m["box"][2]]
        height = sum(m["box"][3] - m["box"][1] for m in column) + 2 * HALO_UM * max(0, len(column) - 1)
        if height > tallest:
            tallest, names = height, [m["name"] for m in column]
    return tallest, names


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(layout, settings, failures, notes):
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + 0.27) if layout.rows else layout.die
    core_width = float(settings.get("CORE_WIDTH", core[2] - core[0]))
    core_height = float(settings.get("CORE_HEIGHT", core[3] - core[1]))
    core_area = core_width * core_height
    notes.append("core %.3f x %.3f um, %d macros, %d cells" % (core_width, core_height, len(layout.macros), len(layout.cells)))

    # Outline
    if abs(core_width / core_height - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        failures.append("outline: core %.2f x %.2f um is %.3f:1, not %.1f:1" % (core_width, core_height, core_width / core_height, ASPECT_RATIO))

    # Placement and utilization
    unplaced = [c["name"] for c in layout.cells if not c["placed"]]
    if unplaced:
        failures.append("placement: %d cells unplaced or of unknown size, such as %s" % (len(unplaced), unplaced[0]))
    cell_area = sum(c["area"] for c in layout.cells if c["placed"] and not c["master"].startswith(FILL_PREFIXES[:2]))
    macro_area = sum(m["area"] for m in layout.macros)
    utilization = (cell_area + macro_area) / core_area
    notes.append("utilization %.1f%% (cells %.0f um2, macros %.0f um2)" % (100 * utilization, cell_area, macro_area))
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        failures.append("utilization: %.1f%% lies outside %.0f%% to %.0f%%" % (100 * utilization, 100 * UTILIZATION_RANGE[0], 100 * UTILIZATION_RANGE[1]))

    # Macros: orientation, overlap, keep-outs
    core_box = (layout.die[0] + float(settings.get("CORE_MARGIN_UM", 0)), layout.die[1] + float(settings.get("CORE_MARGIN_UM", 0)))
    core_box = core_box + (core_box[0] + core_width, core_box[1] + core_height)
    hard = [b for b, soft in layout.blockages if not soft]
    soft_blockages = [b for b, soft in layout.blockages if soft]
    for macro in layout.macros:
        name, box = macro["name"], macro["box"]
        if macro["orient"] not in ORIENTATIONS:
            failures.append("orientation: %s is %s, allowed are N (R0) and FN (MY)" % (name, macro["orient"]))
        if not (core_box[0] - 1e-3 <= box[0] and box[2] <= core_box[2] + 1e-3 and core_box[1] - 1e-3 <= box[1] and box[3] <= core_box[3] + 1e-3):
            failures.append("macro: %s lies outside the core" % name)
        for other in layout.macros:
            if other is not macro and other["name"] > name and overlap(box, other["box"]):
                failures.append("macro: %s overlaps %s" % (name, other["name"]))
        others = [m["box"] for m in layout.macros if m is not macro]
        if not all(covered(strip, hard + others) for strip in ring(box, HALO_UM, core_box)):
            failures.append("keep-out: the %.0f um halo of %s is not covered by hard placement blockages" % (HALO_UM, name))
        intruders = [c["name"] for c in layout.cells if c["placed"] and overlap(c["box"], grow(box, HALO_UM - 0.01))]
        if intruders:
            failures.append("keep-out: %d cells inside the halo of %s, such as %s" % (len(intruders), name, intruders[0]))

        # Pin-side channel: pins are on the west edge in N, the east edge in FN.
        pins_west = macro["orient"] == "N"
        span = (box[1], box[3])
        limit = core_box[0] if pins_west else core_box[2]
        for other in layout.macros:
            if other is macro or other["box"][3] <= span[0] or other["box"][1] >= span[1]:
                continue
            if pins_west and other["box"][2] <= box[0] + 1e-3:
                limit = max(limit, other["box"][2])
            if not pins_west and other["box"][0] >= box[2] - 1e-3:
                limit = min(limit, other["box"][0])
        channel = box[0] - limit if pins_west else limit - box[2]
        if channel < CHANNEL_UM - 1e-3:
            failures.append("channel: %s has %.2f um in front of its pins, under %.0f um" % (name, channel, CHANNEL_UM))

        # Rows above and below a macro: at least MIN_ROW_HEIGHT_UM high, or blocked.
        for low, high in ((box[3], None), (None, box[1])):
            if high is None:
                ceiling = min([o["box"][1] for o in layout.macros if o["box"][1] >= box[3] - 1e-3 and o is not macro
                               and o["box"][0] < box[2] and o["box"][2] > box[0]] + [core_box[3]])
                gap = (box[0], box[3], box[2], ceiling)
            else:
                floor = max([o["box"][3] for o in layout.macros if o["box"][3] <= box[1] + 1e-3 and o is not macro
                             and o["box"][0] < box[2] and o["box"][2] > box[0]] + [core_box[1]])
                gap = (box[0], floor, box[2], box[1])
            height = gap[3] - gap[1]
            if 1e-3 < height < MIN_ROW_HEIGHT_UM and not covered(gap, hard):
                failures.append("rows: %.2f um of rows beside %s are under %.0f um and not blocked" % (height, name, MIN_ROW_HEIGHT_UM))

    if not soft_blockages:
        failures.append("keep-out: no soft blockage keeps a macro channel clear")
    for blockage in soft_blockages:
        inside = sum(1 for c in layout.cells if c["placed"] and overlap(c["box"], blockage))
        notes.append("soft blockage (%.1f %.1f %.1f %.1f): %d cells" % (blockage + (inside,)))

    # Minimum core height (review finding R8), for every value of LANES
    stack, stack_names = tallest_stack(layout.macros)
    notes.append("tallest macro stack %.1f um: %s" % (stack, ", ".join(stack_names)))
    if stack > core_height:
        failures.append("height: the tallest macro stack is %.1f um, the core %.1f um" % (stack, core_height))
    banks = [m for m in layout.macros if LANE_PATTERN.search(m["name"])]
    lanes = len(banks)
    if not LANES_RANGE[0] <= lanes <= LANES_RANGE[1]:
        failures.append("height: found %d lane banks, expected %d to %d" % (lanes, LANES_RANGE[0], LANES_RANGE[1]))
    elif layout.regions:
        lane_cells = sum(c["area"] for c in layout.cells if c["placed"] and not c["master"].startswith(FILL_PREFIXES)
                         and any(overlap(c["box"], r) for boxes in layout.regions.values() for r in boxes))
        lane_area = lane_cells / lanes + sum(b["area"] for b in banks) / lanes
        smallest = cell_area + macro_area - (lanes - LANES_RANGE[0]) * lane_area
        smallest_height = math.sqrt(smallest / OUTLINE_UTILIZATION / ASPECT_RATIO)
        notes.append("lane %.0f um2; core height at LANES = %d would be %.1f um" % (lane_area, LANES_RANGE[0], smallest_height))
        if stack > smallest_height:
            failures.append("height: at LANES = %d the core would be %.1f um high, under the %.1f um macro stack"
                            % (LANES_RANGE[0], smallest_height, stack))
    else:
        failures.append("height: no lane fences, so the area of a lane is unknown")

    # Pin sides
    sides = {}
    for side, patterns in PIN_SIDES:
        for pattern in patterns:
            sides[pattern] = side
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in sides.items() if fnmatch(name, pattern)), None)
        if wanted is None:
            failures.append("pins: %s has no side in the rules" % name)
            continue
        if pin["at"] is None:
            failures.append("pins: %s is not placed" % name)
            continue
        x, y = pin["at"]
        distances = {"west": x - layout.die[0], "east": layout.die[2] - x,
                     "south": y - layout.die[1], "north": layout.die[3] - y}
        side = min(distances, key=distances.get)
        if side != wanted:
            failures.append("pins: %s is on the %s edge, not the %s edge" % (name, side, wanted))

    # Routing layers
    if settings.get("MAX_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append("layers: MAX_ROUTING_LAYER is %s, signals must stay on M1 to M7" % settings.get("MAX_ROUTING_LAYER"))
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] not in SIGNAL_LAYERS:
            failures.append("layers: signal pin %s is on %s" % (name, pin["layer"]))
    for layer in sorted(layout.wire_layers - SIGNAL_LAYERS):
        failures.append("layers: signal wires on %s" % layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("-v", "--verbose", action="store_true", help="print the figures too")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.config)
        layout = Layout(args.def_path, sizes)
    except (OSError, AttributeError, ValueError) as error:
        print("floorplan check: cannot read the inputs: %s" % error)
        return 2

    failures, notes = [], []
    check(layout, settings, failures, notes)
    if args.verbose or failures:
        for note in notes:
            print("note: " + note)
    for failure in failures:
        print("FAIL " + failure)
    print("floorplan check: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
