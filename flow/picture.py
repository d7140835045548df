# ------------------------------------------------------------------------------
# picture.py : README picture of the placed units and macros
# ------------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

UNITS = [
    ("lanes", "correlation lanes", 0x1F77B4),
    ("solver", "solver", 0xD62728),
    ("front_end", "front end", 0x2CA02C),
    ("capture", "capture and alignment", 0xFF7F0E),
    ("coefficients", "coefficient store and out", 0x9467BD),
    ("control", "control and registers", 0x8C564B),
    ("clock", "clocks and resets", 0xE377C2),
    ("scan", "scan", 0x17BECF),
    ("other", "not traced to a unit", 0xA0A0A0),
]

UNIT_ORDER = {unit: number for number, (unit, _, _) in enumerate(UNITS)}

TOP_MODULES = {
    "u_lanes": "lanes",
    "u_solver": "solver",
    "u_front_end": "front_end",
    "u_ref_capture": "capture",
    "u_obs_capture": "capture",
    "u_align": "capture",
    "u_coef_store": "coefficients",
    "u_coef_out": "coefficients",
    "u_control": "control",
    "u_core_regs": "control",
    "u_apb_bridge": "control",
    "u_clock_reset": "clock",
}

BUFFER_UNITS = [
    (re.compile(r"^(clkbuf_|clockgate\$|macro_clock_buffer_|\w+_clock_delay_)"), "clock"),
    (re.compile(r"^(scan_enable_buffer_|scan_out_buffer_|scan_lockup_|input_buffer_scan_in)"), "scan"),
]

MACRO_ROLES = [
    (re.compile(r"u_ref_mem(\d)"), "REF {}"),
    (re.compile(r"u_obs_mem(\d)"), "OBS {}"),
    (re.compile(r"gen_lane\\\[(\d+)\\\]"), "SUM {}"),
    (re.compile(r"u_coef_mem(\d)"), "COEF {}"),
    (re.compile(r"u_mask_mem"), "MASK"),
    (re.compile(r"u_vec_mem"), "VEC"),
]

MACRO_KEY = [
    "REF  reference capture",
    "OBS  observation capture",
    "SUM  partial sums of a lane",
    "COEF coefficient sets",
    "MASK band mask taps",
    "VEC  solver vectors",
]

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|DECAP|FILLER)")

# Nets wider than this are clocks, resets and enables, which would carry one
# unit's colour into every other.
MAX_TRACE_FANOUT = 32

# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    macro = None
    return sizes


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    die = None
    components = {}
    pins = []
    nets = []
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section is None:
                continue

            if words[0] == "-":
                statement = line
            else:
                statement += line
            if section == "NETS":
                if words[0] == "-":
                    head = line.split(" + ")[0]
                    nets.append([inst for inst, _ in CONNECTION.findall(head) if inst != "PIN"])
                elif words[0] == "(" and nets:
                    nets[-1].extend(inst for inst, _ in CONNECTION.findall(line) if inst != "PIN")
                continue
            if not statement.rstrip().endswith(";"):
                continue

            fields = statement.split()
            placed = PLACEMENT.search(statement)
            if section == "COMPONENTS" and placed:
                components[fields[1]] = (fields[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "PINS" and placed:
                pins.append((int(placed.group(1)), int(placed.group(2))))
            statement = ""
    return die, components, pins, nets


# ------------------------------------------------------------------------------
# Unit of each cell
# ------------------------------------------------------------------------------


def named_unit(name):
    top = name.split(".")[0]
    if top in TOP_MODULES:
        return TOP_MODULES[top]
    for pattern, unit in BUFFER_UNITS:
        if pattern.match(name):
            return unit
    return None


def assign_units(cells, nets):
    units = {name: named_unit(name) for name in cells}
    neighbours = collections.defaultdict(set)
    for net in nets:
        members = [name for name in net if name in units]
        if len(members) > MAX_TRACE_FANOUT:
            continue
        for name in members:
            neighbours[name].update(members)

    # Only registers keep their hierarchical names after flat synthesis. Every
    # other cell takes the most common unit among its traced neighbours, one
    # net step per pass.
    open_cells = [name for name, unit in units.items() if unit is None]
    while open_cells:
        decided = {}
        for name in open_cells:
            votes = collections.Counter(units[other] for other in neighbours[name] if units[other])
            if votes:
                decided[name] = max(votes, key=lambda unit: (votes[unit], -UNIT_ORDER[unit]))
        if not decided:
            break
        units.update(decided)
        open_cells = [name for name in open_cells if name not in decided]
    for name in open_cells:
        units[name] = "other"
    return units


# ------------------------------------------------------------------------------
# Drawing helpers
# ------------------------------------------------------------------------------


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def text_region(text, height, x, y, vertical=False):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, 0.001, 1.0)
    scale = height / max(glyphs.bbox().height(), 1)
    glyphs = generator.text(text, 0.001, scale)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90, 0, 0))
    glyphs.move(x - glyphs.bbox().left, y - glyphs.bbox().bottom)
    return glyphs


def add_layer(styles, layout, number, fill, frame=None, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.width = width
    properties.dither_pattern = 0
    styles.append(properties)
    return layout.layer(number, 0)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    die, components, pins, nets = read_def(args.def_file)
    cells = {name: place for name, place in components.items()
             if not PHYSICAL_CELLS.match(place[0]) and not place[0].startswith("fake")}
    macros = {name: place for name, place in components.items() if place[0].startswith("fake")}
    units = assign_units(cells, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    # Layers in drawing order
    die_layer = add_layer(styles, layout, 1, 0xF4F4F4, 0x404040)
    unit_layers = {}
    for number, (unit, _, colour) in enumerate(UNITS):
        unit_layers[unit] = add_layer(styles, layout, 10 + number, colour)
    macro_layer = add_layer(styles, layout, 30, 0xFFFFFF, 0x202020, width=2)
    pin_layer = add_layer(styles, layout, 31, 0x202020)
    text_layer = add_layer(styles, layout, 32, 0x101010)

    # Die and standard cells
    top.shapes(die_layer).insert(die)
    counts = collections.Counter()
    for name, (cell_type, x, y, orient) in cells.items():
        top.shapes(unit_layers[units[name]]).insert(placed_box(x, y, orient, sizes[cell_type]))
        counts[units[name]] += 1

    # Macros and their roles
    for name, (cell_type, x, y, orient) in macros.items():
        box = placed_box(x, y, orient, sizes[cell_type])
        top.shapes(macro_layer).insert(box)
        label = next((role.format(*match.groups()) for pattern, role in MACRO_ROLES
                      if (match := pattern.search(name))), "")
        vertical = box.height() > 2 * box.width()
        glyphs = text_region(label, 3500, 0, 0, vertical)
        glyphs.move(box.center().x - glyphs.bbox().center().x, box.center().y - glyphs.bbox().center().y)
        top.shapes(text_layer).insert(glyphs)

    # Pins as ticks outside the die edge, to stay visible at README size
    tick = 3000
    half = 250
    for x, y in pins:
        if y <= die.bottom + 1000:
            top.shapes(pin_layer).insert(db.Box(x - half, die.bottom - tick, x + half, die.bottom))
        elif y >= die.top - 1000:
            top.shapes(pin_layer).insert(db.Box(x - half, die.top, x + half, die.top + tick))
        elif x <= die.left + 1000:
            top.shapes(pin_layer).insert(db.Box(die.left - tick, y - half, die.left, y + half))
        else:
            top.shapes(pin_layer).insert(db.Box(die.right, y - half, die.right + tick, y + half))

    # Legend right of the die
    left = die.right + 12000
    line = die.top - 6000
    row = 9000
    for unit, title, _ in UNITS:
        if not counts[unit]:
            continue
        top.shapes(unit_layers[unit]).insert(db.Box(left, line, left + 5000, line + 5000))
        top.shapes(text_layer).insert(text_region(title, 4000, left + 8000, line + 500))
        line -= row
    line -= row // 2
    for entry in MACRO_KEY:
        top.shapes(text_layer).insert(text_region(entry, 4000, left, line + 500))
        line -= row
    top.shapes(text_layer).insert(text_region("pins", 4000, left + 8000, line + 500))
    top.shapes(pin_layer).insert(db.Box(left, line + 2250, left + 5000, line + 2750))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for properties in styles:
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = top.bbox().enlarged(4000, 4000)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)

    traced = sum(counts.values()) - counts["other"]
    print(f"picture: {len(cells)} cells, {traced} traced to a unit, {len(macros)} macros, {len(pins)} pins")
    for unit, title, _ in UNITS:
        print(f"picture: {title:28s} {counts[unit]:7d}")


if __name__ == "__main__":
    main()
