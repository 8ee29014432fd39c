#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS
# Checked in order, so the row solvers are taken out of their decoders first.
UNITS = [
    ("lanes, even", r"g_lane\[[0246]\]\.u_lane\.", "#1f5fa8"),
    ("lanes, odd", r"g_lane\[[1357]\]\.u_lane\.", "#74b3e8"),
    ("queue", r"u_queue\.", "#7b3fb0"),
    ("row solver 0", r"g_dec\[0\]\.u_decoder\.u_solver\.", "#d96a00"),
    ("row solver 1", r"g_dec\[1\]\.u_decoder\.u_solver\.", "#ffb04d"),
    ("decoder 0", r"g_dec\[0\]\.u_decoder\.", "#b81c1c"),
    ("decoder 1", r"g_dec\[1\]\.u_decoder\.", "#f08a80"),
    ("gather 0", r"g_port\[0\]\.u_gather\.", "#1e8c1e"),
    ("gather 1", r"g_port\[1\]\.u_gather\.", "#94d474"),
    ("output port 0", r"g_port\[0\]\.u_out\.", "#968200"),
    ("output port 1", r"g_port\[1\]\.u_out\.", "#e8d84a"),
    ("APB", r"u_apb\.", "#7a4a3a"),
    ("BIST", r"u_mbist\.", "#e040b0"),
]
NEUTRAL = ("clock tree, repair buffers, ties, reset synchronizers", "#c4c4c4")
MACRO_COLOUR = "#202020"
PIN_COLOUR = "#000000"
TEXT_COLOUR = "#000000"

# Buffers that the flow adds, and cells outside every unit, are drawn in grey.
NEUTRAL_NAMES = re.compile(r"(clkbuf_|rebuffer|hold\d|input\d|output\d|load_slew|u_core_reset\.|u_apb_reset\.)")
NEUTRAL_MASTERS = re.compile(r"TIE(HI|LO)")
PHYSICAL_MASTERS = re.compile(r"(TAPCELL|FILLER|DECAP)")
PHYSICAL = "fillers, taps and decaps (not drawn)"
UNATTRIBUTED = "logic reached from no unit (grey)"


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def statements(handle, section):
    """Yield each statement of a DEF section, without its routing."""
    text = None
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            break
        if stripped.startswith("- "):
            text = [stripped]
            header = True
        elif text is not None and header:
            if stripped.startswith(("+ ROUTED", "NEW")):
                header = False
            else:
                text.append(stripped)
        if text is not None and stripped.endswith(";"):
            yield " ".join(text)
            text = None


def read_def(path):
    design = {"components": {}, "nets": [], "pins": [], "die": None, "dbu": None}
    component = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "COMPONENTS"):
                    found = component.match(text)
                    if not found:
                        raise SystemExit(f"error: unplaced or unread component: {text[:120]}")
                    name, master, x, y, orient = found.groups()
                    design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                for text in statements(handle, "PINS"):
                    if "+ USE SIGNAL" not in text and "+ USE CLOCK" not in text and "+ USE RESET" not in text:
                        continue
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if not found:
                        raise SystemExit(f"error: unplaced pin: {text[:120]}")
                    design["pins"].append((int(found.group(1)), int(found.group(2))))
            elif words[0] == "NETS":
                for text in statements(handle, "NETS"):
                    header = text.split(" + ", 1)[0]
                    pins = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(header) if inst != "PIN"]
                    design["nets"].append(pins)
    for key in ("dbu", "die"):
        if design[key] is None:
            raise SystemExit(f"error: no {key} in {path}")
    if not design["components"] or not design["nets"]:
        raise SystemExit(f"error: no components or nets in {path}")
    return design


def unit_of(name):
    return next((label for label, rule, _ in UNITS if re.match(rule, name)), None)


def attribute(components, nets, outputs, logic):
    """Give each unnamed logic cell the unit of the nearest named cell that it
    feeds, or failing that, of the nearest one that feeds it."""
    drivers = {}
    readers = defaultdict(list)
    inputs_of = defaultdict(list)
    outputs_of = defaultdict(list)
    for index, pins in enumerate(nets):
        for inst, pin in pins:
            if pin in outputs.get(components[inst][0], ()):
                drivers[index] = inst
                outputs_of[inst].append(index)
            else:
                readers[index].append(inst)
                inputs_of[inst].append(index)

    # Flow buffers pass a unit on but do not start one.
    units = {name: None if NEUTRAL_NAMES.match(name) else unit_of(name) for name in logic}
    for backward in (True, False):
        frontier = [name for name, unit in units.items() if unit]
        while frontier:
            following = []
            for name in frontier:
                if backward:
                    neighbours = [drivers[net] for net in inputs_of[name] if net in drivers]
                else:
                    neighbours = [other for net in outputs_of[name] for other in readers[net]]
                for other in neighbours:
                    if other in units and units[other] is None:
                        units[other] = units[name]
                        following.append(other)
            frontier = following
    return units


def box_of(sizes, master, x, y, orient, dbu):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def add_text(shapes, text, x, y, height, dbu):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 1.0 / dbu, height / (generator.height() * generator.dbu()))
    shapes.insert(region.moved(x, y))


def macro_label(name):
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.u_buf_(\w+)\.", name)
    if lane:
        return f"L{lane.group(1)} {lane.group(2)}"
    queue = re.match(r"u_queue\.u_mem(\d+)\.", name)
    if queue:
        return f"Q{queue.group(1)}"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macros", default="fakeram_256x64,fakeregfile_64x64")
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    dbu = design["dbu"]
    macros = set(args.macros.split(","))
    missing = sorted({master for master, *_rest in components.values() if master not in sizes})
    if missing:
        print("error: no LEF size for " + " ".join(missing), file=sys.stderr)
        return 1

    kinds = {}
    for name, (master, *_rest) in components.items():
        if master in macros:
            kinds[name] = "macro"
        elif PHYSICAL_MASTERS.match(master):
            kinds[name] = "physical"
        elif NEUTRAL_MASTERS.match(master) or NEUTRAL_NAMES.match(name):
            kinds[name] = "neutral"
        else:
            kinds[name] = "logic"
    logic = [name for name, kind in kinds.items() if kind == "logic" or NEUTRAL_NAMES.match(name)]
    units = attribute(components, design["nets"], outputs, logic)

    # LAYOUT OF THE PICTURE
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    styles = []

    def layer(colour, fill=True, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, colour, fill, width))
        return top.shapes(index)

    unit_shapes = {label: layer(colour) for label, _, colour in UNITS}
    neutral_shapes = layer(NEUTRAL[1])
    macro_shapes = layer(MACRO_COLOUR, fill=False, width=2)
    outline_shapes = layer("#000000", fill=False, width=1)
    pin_shapes = layer(PIN_COLOUR)
    text_shapes = layer(TEXT_COLOUR)

    # CELLS AND MACROS
    counts = Counter()
    for name, (master, x, y, orient) in components.items():
        kind = kinds[name]
        if kind == "physical":
            counts[PHYSICAL] += 1
            continue
        box = box_of(sizes, master, x, y, orient, dbu)
        if kind == "macro":
            counts["macros"] += 1
            macro_shapes.insert(box)
            label_height = 2.4
            add_text(text_shapes, macro_label(name), box.left + round(1.2 * dbu),
                     box.top - round((label_height + 1.2) * dbu), label_height, dbu)
        elif kind == "neutral":
            counts[NEUTRAL[0]] += 1
            neutral_shapes.insert(box)
        elif units[name] is None:
            counts[UNATTRIBUTED] += 1
            neutral_shapes.insert(box)
        else:
            counts[units[name]] += 1
            unit_shapes[units[name]].insert(box)
    macro_count = counts["macros"]

    # COUNTS
    print(f"{'group':56s} {'cells':>7s}")
    for label, _, _ in UNITS:
        print(f"{label:56s} {counts[label]:7d}")
    for label in (NEUTRAL[0], UNATTRIBUTED, PHYSICAL):
        print(f"{label:56s} {counts[label]:7d}")
    print(f"{'SRAM macros':56s} {macro_count:7d}")
    empty = [label for label, _, _ in UNITS if counts[label] == 0]
    if empty:
        print("error: no cell found for " + ", ".join(empty), file=sys.stderr)
        return 1
    if macro_count == 0:
        print("error: no SRAM macro found", file=sys.stderr)
        return 1

    # DIE AND PINS
    left, bottom, right, top_edge = design["die"]
    outline_shapes.insert(db.Box(left, bottom, right, top_edge))
    pin_size = round(0.8 * dbu)
    for x, y in design["pins"]:
        pin_shapes.insert(db.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))

    # LEGEND
    row_height = 5.0 * dbu
    legend_top = bottom - 6.0 * dbu
    entries = [(label, colour) for label, _, colour in UNITS] + [NEUTRAL]
    columns = 4
    column_width = (right - left) / columns
    for position, (label, colour) in enumerate(entries):
        x = round(left + (position % columns) * column_width)
        y = round(legend_top - (position // columns + 1) * row_height)
        swatch = db.Box(x, y, x + round(4.0 * dbu), y + round(3.0 * dbu))
        if label == NEUTRAL[0]:
            neutral_shapes.insert(swatch)
        else:
            unit_shapes[label].insert(swatch)
        add_text(text_shapes, f"{label} ({counts[label]})", x + round(5.5 * dbu), y, 3.0, dbu)
    rows = (len(entries) + columns - 1) // columns
    y = round(legend_top - (rows + 1) * row_height)
    swatch = db.Box(round(left), y, round(left + 4.0 * dbu), y + round(3.0 * dbu))
    macro_shapes.insert(swatch)
    add_text(text_shapes, f"SRAM macros ({macro_count}): lane buffers L0 to L7 lo and hi, queue Q0 to Q2",
             round(left + 5.5 * dbu), y, 3.0, dbu)
    x = round(left + 3 * column_width)
    pin_shapes.insert(db.Box(x + round(1.2 * dbu), y + round(0.7 * dbu), x + round(2.8 * dbu), y + round(2.3 * dbu)))
    add_text(text_shapes, "signal pins", x + round(5.5 * dbu), y, 3.0, dbu)
    y -= round(row_height)
    add_text(text_shapes, "Not drawn: wires, power grid, M7 reservation, fillers, taps and decaps",
             round(left), y, 3.0, dbu)
    add_text(text_shapes, args.title, round(left), round(top_edge + 3.0 * dbu), 4.0, dbu)

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, colour, fill, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        rgb = int(colour[1:], 16)
        properties.frame_color = rgb
        properties.fill_color = rgb
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    frame = top.bbox().enlarged(round(3.0 * dbu), round(3.0 * dbu))
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)

    return 0


if __name__ == "__main__":
    sys.exit(main())
