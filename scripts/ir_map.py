#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

LEVELS = 12
BIN_UM = 2.0


def colour(level):
    """Blue for no drop through green and yellow to red for the worst."""
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = level / (LEVELS - 1)
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if share <= right:
            weight = (share - left) / (right - left)
            red, green, blue = (round(a + (b - a) * weight) for a, b in zip(low, high))
            return (red << 16) | (green << 8) | blue
    return 0xdc1e1e


def read_drops(path, net, supply):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{path} has no column {field!r}")
        for row in reader:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path}: unparsed row {row}")
            rows.append((x, y, supply - volts if net == "VDD" else volts))
    if not rows:
        raise ValueError(f"{path} holds no voltage")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="volts of the typical corner")
    parser.add_argument("--source", required=True, help="what made the voltages, for the caption")
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-drop-pct", action="append", default=[], metavar="NET=PCT",
                        help="ceiling on a rail's worst drop, in percent of the supply")
    args = parser.parse_args()

    ceilings = {}
    for entry in args.max_drop_pct:
        net, _, value = entry.partition("=")
        if net not in args.nets or not value:
            print(f"IR MAP FAIL: ceiling {entry} names no rail of {' '.join(args.nets)}")
            return 1
        ceilings[net] = float(value)
    drops = {}
    for net in args.nets:
        path = os.path.join(args.ir, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            print(f"IR MAP FAIL: no {path}")
            return 1
        try:
            drops[net] = read_drops(path, net, args.supply)
        except (ValueError, KeyError) as problem:
            print(f"IR MAP FAIL: {problem}")
            return 1
    width = max(x for rows in drops.values() for x, _y, _drop in rows) + BIN_UM
    height = max(y for rows in drops.values() for _x, y, _drop in rows) + BIN_UM
    worst = max(drop for rows in drops.values() for _x, _y, drop in rows)
    scale = worst if worst > 0 else 1e-6

    # LAYOUT OF THE PICTURE
    # One map a rail, stacked, each bin coloured by the worst drop of the pins in it.
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR_MAP")
    layers = [layout.layer(level + 1, 0) for level in range(LEVELS)]
    ink = layout.layer(100, 0)
    gap = 24.0
    over = []
    for index, net in enumerate(args.nets):
        base = (len(args.nets) - 1 - index) * (height + gap)
        worst_bin = {}
        for x, y, drop in drops[net]:
            key = (int(x // BIN_UM), int(y // BIN_UM))
            worst_bin[key] = max(drop, worst_bin.get(key, 0.0))
        for (column, row), drop in worst_bin.items():
            level = min(LEVELS - 1, max(0, int(drop / scale * LEVELS)))
            box = db.DBox(column * BIN_UM, base + row * BIN_UM, (column + 1) * BIN_UM, base + (row + 1) * BIN_UM)
            top.shapes(layers[level]).insert(box)
        outline = [db.DPoint(0, base), db.DPoint(width, base), db.DPoint(width, base + height),
                   db.DPoint(0, base + height), db.DPoint(0, base)]
        top.shapes(ink).insert(db.DPath(outline, 0.4))
        net_worst = max(drop for _x, _y, drop in drops[net])
        caption = (f"{net} static IR drop, worst {net_worst * 1e3:.2f} mV "
                   f"({100.0 * net_worst / args.supply:.2f}% of {args.supply:g} V)")
        top.shapes(ink).insert(db.DText(caption, db.DTrans(db.DVector(0, base + height + 6))))
        print(f"{net}: worst drop {net_worst * 1e3:.2f} mV ({100.0 * net_worst / args.supply:.2f}%) "
              f"over {len(drops[net])} pins")
        if net in ceilings and 100.0 * net_worst / args.supply > ceilings[net]:
            over.append(f"{net} drops {100.0 * net_worst / args.supply:.3f}%, above {ceilings[net]:.3f}%")

    # COLOUR SCALE
    bar_x = width + 12
    total = len(args.nets) * height + (len(args.nets) - 1) * gap
    step = total / LEVELS
    for level in range(LEVELS):
        top.shapes(layers[level]).insert(db.DBox(bar_x, level * step, bar_x + 8, (level + 1) * step))
    for level in range(0, LEVELS + 1, 3):
        label = f"{scale * level / LEVELS * 1e3:.2f} mV"
        top.shapes(ink).insert(db.DText(label, db.DTrans(db.DVector(bar_x + 11, level * step))))
    top.shapes(ink).insert(db.DText(args.source, db.DTrans(db.DVector(0, -12))))

    # IMAGE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for level, layer in enumerate(layers + [ink]):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour(level) if level < LEVELS else 0x000000
        node.frame_color = node.fill_color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "5")
    view.max_hier()
    view.zoom_box(db.DBox(-6, -20, bar_x + 60, total + 16))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image(args.out, 1400, int(1400 * (total + 36) / (bar_x + 66)))
    if not os.path.isfile(args.out):
        print(f"IR MAP FAIL: no picture written to {args.out}")
        return 1
    for problem in over:
        print(f"IR MAP FAIL: {problem}")
    if over:
        return 1
    print(f"IR MAP PASS: {args.out} from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
