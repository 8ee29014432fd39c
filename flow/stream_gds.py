#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    args = parser.parse_args()

    # READ THE DEF
    # LEF paths are given in full and the reader is kept from looking for LEFs
    # beside the DEF; otherwise the vias vanish with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # MERGE THE CELL LAYOUTS
    # Cells made from the LEF abstracts are emptied and refilled from the
    # kit's GDS, which fills cells of the same name. Via cells stay as the DEF
    # made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the tree under the top cell is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(layout.cell(args.top))

    # EMPTY CELLS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # PIN SHAPES
    # The top's pins are copied from the pin datatype (251) onto drawn metal,
    # so that a parent's wires and the layout checks see them as metal.
    copied = 0
    for info in list(result.layer_infos()):
        if info.datatype != 251:
            continue
        source = result.layer(info)
        target = result.layer(info.layer, 0)
        shapes = result_top.shapes(source)
        copied += shapes.size()
        result_top.shapes(target).insert(shapes)

    result.write(args.out)
    print(f"stream_gds: wrote {args.out}, {result.cells()} cells, {copied} pin shapes on drawn metal")


if __name__ == "__main__":
    main()
