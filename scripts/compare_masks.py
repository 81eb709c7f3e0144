#!/usr/bin/env python3
# ============================================================================
# compare_masks.py : layers that differ between two GDS layouts
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GEOMETRY = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
UNJUDGED = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_layer_names(path):
    """Layer names of a .lyp file by (layer, datatype)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"\s+-\s+\d+/\d+\s*$", "", (entry.findtext("name") or "").strip())
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise Failure(f"{path}: no layer with both a name and a source")
    return names


class Side:
    """One GDS file, its top cell and the cells below it."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise Failure(f"{path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Failure(f"{path}: no cell {top_name}")
        self.dbu = self.layout.dbu
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cells = {self.top.name: self.top.cell_index()}
        for index in self.top.called_cells():
            self.cells[self.layout.cell_name(index)] = index
        self.names = {index: name for name, index in self.cells.items()}
        self.cell_boxes = {}

        # Edges, points and user objects cannot be compared as masks.
        for name, index in self.cells.items():
            cell = self.layout.cell(index)
            for key, layer in self.layers.items():
                for shape in cell.shapes(layer).each(UNJUDGED):
                    raise Failure(f"{path}: cell {name} has edges, points or user objects on {key[0]}/{key[1]}")

    def cell(self, name):
        return self.layout.cell(self.cells[name])

    def layer_boxes(self, name):
        """Bounding box of each layer the cell holds, its children included."""
        if name not in self.cell_boxes:
            cell = self.cell(name)
            boxes = {}
            for key, layer in self.layers.items():
                box = cell.bbox(layer)
                if not box.empty():
                    boxes[key] = box
            self.cell_boxes[name] = boxes
        return self.cell_boxes[name]


# ----------------------------------------------------------------------------
# Structural comparison
# ----------------------------------------------------------------------------

def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_text():
        return ("text", shape.text)
    return ("polygon", shape.polygon)


def own_shapes(side, cell, key):
    layer = side.layers.get(key)
    if layer is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(layer).each())


def instance_key(side, instance):
    if instance.is_regular_array():
        return (side.names[instance.cell_index], instance.cplx_trans,
                instance.a, instance.b, instance.na, instance.nb)
    return (side.names[instance.cell_index], instance.cplx_trans)


def instance_boxes(side, key):
    """Box in the parent of each layer an instance's cell holds."""
    name, trans = key[0], key[1]
    boxes = {}
    for layer, box in side.layer_boxes(name).items():
        placed = box.transformed(trans)
        if len(key) > 2:
            a, b, na, nb = key[2:]
            placed = placed + placed.moved(a * (na - 1)) + placed.moved(b * (nb - 1))
        boxes[layer] = placed
    return boxes


class LayerChange:
    def __init__(self):
        self.shapes_added = 0
        self.shapes_removed = 0
        self.instances_added = 0
        self.instances_removed = 0
        self.windows = []
        self.cells = set()


def structural_changes(old, new, keys):
    """Layers charged by the structure of the two files, before the geometry
    decides.

    The top cell's own shapes are compared per layer as multisets and so are
    its instances (cell name, transformation and array). An added or removed
    instance charges every layer its cell holds, its children included. Each
    cell that both files hold under the top cell is compared the same way, so
    a cell whose definition differs charges the layers it differs on. Top cell
    changes keep their boxes as windows for the geometric check."""
    changes = collections.defaultdict(LayerChange)
    top_name = old.top.name
    for name in sorted(old.cells.keys() & new.cells.keys()):
        old_cell, new_cell = old.cell(name), new.cell(name)
        is_top = name == top_name

        # Own shapes
        for key in keys:
            before, after = own_shapes(old, old_cell, key), own_shapes(new, new_cell, key)
            if before == after:
                continue
            added, removed = after - before, before - after
            change = changes[key]
            change.shapes_added += sum(added.values())
            change.shapes_removed += sum(removed.values())
            if not is_top:
                change.cells.add(name)
                continue
            for kind, shape in list(added) + list(removed):
                change.windows.append(shape.bbox())

        # Instances
        before = collections.Counter(instance_key(old, instance) for instance in old_cell.each_inst())
        after = collections.Counter(instance_key(new, instance) for instance in new_cell.each_inst())
        if before == after:
            continue
        for side, difference, added in ((new, after - before, True), (old, before - after, False)):
            for key, count in difference.items():
                for layer, box in instance_boxes(side, key).items():
                    change = changes[layer]
                    if added:
                        change.instances_added += count
                    else:
                        change.instances_removed += count
                    if is_top:
                        change.windows.append(box)
                    else:
                        change.cells.add(name)
    return changes


# ----------------------------------------------------------------------------
# Geometric check
# ----------------------------------------------------------------------------

def flat_layer(side, cell, key, region):
    """Merged geometry and texts of a layer under a cell, within a region."""
    layer = side.layers.get(key)
    if layer is None:
        return db.Region(), collections.Counter()
    if region is None:
        shapes = cell.begin_shapes_rec(layer)
        labels = cell.begin_shapes_rec(layer)
    else:
        shapes = db.RecursiveShapeIterator(side.layout, cell, layer, region, False)
        labels = db.RecursiveShapeIterator(side.layout, cell, layer, region, False)
    shapes.shape_flags = GEOMETRY
    labels.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    while not labels.at_end():
        text = labels.shape().text.transformed(labels.trans())
        texts[(text.string, text.x, text.y)] += 1
        labels.next()
    return db.Region(shapes), texts


def geometric_difference(old, old_cell, new, new_cell, key, region):
    """Added and removed area in um2 and texts on one layer."""
    old_geometry, old_texts = flat_layer(old, old_cell, key, region)
    new_geometry, new_texts = flat_layer(new, new_cell, key, region)
    scale = old.dbu * old.dbu
    added = (new_geometry - old_geometry).area() * scale
    removed = (old_geometry - new_geometry).area() * scale
    texts_added = sum((new_texts - old_texts).values())
    texts_removed = sum((old_texts - new_texts).values())
    return added, removed, texts_added, texts_removed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def grid(header, rows):
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule]
    for number, row in enumerate(table):
        lines.append("| " + " | ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) + " |")
        lines.append(rule.replace("-", "=") if number == 0 else rule)
    return lines


def allowed(name, number, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(number, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers that differ between two layouts.")
    parser.add_argument("--old", required=True, help="release layout")
    parser.add_argument("--new", required=True, help="changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="layer properties with the layer names")
    parser.add_argument("--allow", nargs="+", help="layers that may differ, by name or layer/datatype, wildcards allowed")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(status):
        if args.out:
            with open(args.out, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    try:
        names = read_layer_names(args.lyp)
        old = Side(args.old, args.top)
        new = Side(args.new, args.top)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise Failure(f"database units differ: {old.dbu} and {new.dbu} um")
        keys = sorted(old.layers.keys() | new.layers.keys())
        changes = structural_changes(old, new, keys)

        # Geometry of the charged layers, in the top cell's windows and in
        # each cell whose definition differs
        results = {}
        cell_rows = []
        for key in sorted(changes):
            change = changes[key]
            added = removed = 0.0
            texts_added = texts_removed = 0
            if change.windows:
                # Windows grow by one unit so that a text's point lies inside.
                windows = db.Region([box.enlarged(1, 1) for box in change.windows])
                windows.merge()
                added, removed, texts_added, texts_removed = geometric_difference(
                    old, old.top, new, new.top, key, windows)
            cells = []
            for name in sorted(change.cells):
                difference = geometric_difference(old, old.cell(name), new, new.cell(name), key, None)
                if any(difference):
                    cells.append(name)
                    cell_rows.append([name, names.get(key, "%d/%d" % key), "%.3f" % difference[0],
                                      "%.3f" % difference[1], difference[2], difference[3]])
            results[key] = (added, removed, texts_added, texts_removed, cells)
    except Failure as error:
        say(f"FAIL  {error}")
        return finish(1)

    def label(key):
        return names.get(key, "%d/%d" % key)

    differing = [key for key, (added, removed, texts_added, texts_removed, cells) in results.items()
                 if added > 0 or removed > 0 or texts_added or texts_removed or cells]

    title = f"Mask layers of {args.top}"
    say(title)
    say("=" * len(title))
    say()
    say(f"The release layout {args.old} is compared with {args.new}, layer by layer.")
    say()

    if differing:
        say("The layers below differ in their flattened geometry or texts.")
        say()
        rows = []
        for key in differing:
            change = changes[key]
            added, removed, texts_added, texts_removed, cells = results[key]
            rows.append([label(key), "%d/%d" % key, change.shapes_added, change.shapes_removed,
                         change.instances_added, change.instances_removed, "%.3f" % added, "%.3f" % removed,
                         texts_added, texts_removed, len(cells)])
        header = ["Layer", "GDS", "Shapes +", "Shapes -", "Instances +", "Instances -",
                  "Area + (um2)", "Area - (um2)", "Texts +", "Texts -", "Cells"]
        for line in grid(header, rows):
            say(line)
        say()
        say("Shape and instance counts come from the top cell and the cells both files hold. "
            "Areas and texts are those of the top cell, flattened.")
        say()
    if cell_rows:
        say("The cells below are defined differently in the two files. Areas are those of one instance.")
        say()
        for line in grid(["Cell", "Layer", "Area + (um2)", "Area - (um2)", "Texts +", "Texts -"], cell_rows):
            say(line)
        say()

    say(f"masks differing: {len(differing)}")
    for key in differing:
        say(f"  {label(key):<24} {key[0]}/{key[1]}")
    say()
    identical = [key for key in keys if key not in differing]
    say(f"layers identical: {len(identical)}")
    for key in identical:
        note = ""
        if key in changes:
            change = changes[key]
            note = (f"  (same geometry, {change.shapes_added + change.shapes_removed} shapes and "
                    f"{change.instances_added + change.instances_removed} instances rearranged)")
        say(f"  identical  {label(key):<24} {key[0]}/{key[1]}{note}")
    say()

    if not args.allow:
        say(f"PASS  {len(keys)} layers compared, {len(differing)} differ")
        return finish(0)
    failures = 0
    for key in differing:
        if allowed(label(key), "%d/%d" % key, args.allow):
            say(f"PASS  layer {label(key)} differs inside the allowed layers")
        else:
            say(f"FAIL  layer {label(key)} differs outside the allowed layers")
            failures += 1
    say(f"{'FAIL' if failures else 'PASS'}: {len(keys)} layers compared, {len(differing)} differ, "
        f"{failures} outside {' '.join(args.allow)}")
    return finish(1 if failures else 0)


if __name__ == "__main__":
    sys.exit(main())
