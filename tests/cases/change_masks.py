#!/usr/bin/env python3
# ============================================================================
# change_masks.py : GDS copy with met2, poly and placement changes
# ============================================================================

import argparse
import sys

import klayout.db as db

MET2 = (69, 20)
POLY = (66, 20)
SITE = 0.46
POLY_SHIFT = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.source}: no cell {args.top}")
poly = layout.find_layer(*POLY)
if poly is None:
    sys.exit(f"{args.source}: no poly layer")

# A met2 strap at the die centre
centre = top.dbbox().center()
strap = db.DBox(-0.07, -0.5, 0.07, 0.5).moved(centre - db.DPoint())
top.shapes(layout.layer(*MET2)).insert(strap)
print(f"met2 {strap} added in {args.top}")

# A poly shape moved, in the top cell or else in the first placed cell by
# name that draws poly itself
owners = [top] + sorted((layout.cell(index) for index in top.each_child_cell()), key=lambda cell: cell.name)
owner = next((cell for cell in owners if not cell.shapes(poly).is_empty()), None)
if owner is None:
    sys.exit(f"{args.source}: no cell draws poly")
shape = next(iter(owner.shapes(poly).each()))
before = shape.dbbox()
shape.transform(db.DTrans(db.DVector(POLY_SHIFT, 0.0)))
print(f"poly {before} moved by {POLY_SHIFT} um in {owner.name}")

# One logic cell of another kind moved by a site
# A standard cell, since moving an SRAM makes the comparison flatten it
instance = next((instance for instance in top.each_inst()
                 if instance.cell_index != owner.cell_index() and not instance.cell.bbox(poly).empty()
                 and instance.cell.name.startswith("sky130_fd_sc_hd__")
                 and not any(word in instance.cell.name for word in ("decap", "fill", "tap"))), None)
if instance is None:
    sys.exit(f"{args.source}: no placed cell with poly")
before = instance.dcplx_trans.disp
instance.transform(db.DCplxTrans(db.DVector(SITE, 0.0)))
print(f"{instance.cell.name} at {before} moved by {SITE} um")

layout.write(args.target)
