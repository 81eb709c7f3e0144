#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : final DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) also go on drawing (20), so that
# wires reaching a pin from above meet drawn metal.
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with its cells' GDS into one file.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            print(f"missing input {path}", file=sys.stderr)
            return 2

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The reader looks LEF files up from the DEF's folder, links resolved. A
    # path taken through a linked build folder missed every LEF, and the
    # reader then placed each mirrored cell one cell width off.
    def_folder = os.path.dirname(os.path.realpath(args.def_path))
    config.lef_files = [os.path.relpath(os.path.realpath(path), def_folder) for path in args.lef]
    for path in config.lef_files:
        if not os.path.isfile(os.path.join(def_folder, path)):
            print(f"the DEF's folder does not reach {path}", file=sys.stderr)
            return 2
    config.read_lef_with_def = False

    # Placement blockages and regions guide the placer only and have no mask.
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Cells take their layout from the GDS files, not from LEF abstracts.
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2

    merged = db.Layout()
    merged.read(os.path.realpath(args.def_path), options)
    top = merged.cell(args.top)
    if top is None:
        print(f"no cell {args.top} in {args.def_path}", file=sys.stderr)
        return 1

    # Cells that still have no layout
    empty = [cell.name for cell in merged.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
    if empty:
        print(f"cells without layout: {', '.join(sorted(empty)[:10])}", file=sys.stderr)
        return 1

    copied = 0
    for name, layer in PIN_LAYERS.items():
        pins = merged.find_layer(layer, 16)
        if pins is None:
            continue
        drawing = merged.layer(layer, 20)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    merged.write(args.out)
    print(f"{args.out}: {len(list(merged.each_cell()))} cells, {copied} pin shapes copied to drawing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
