#!/usr/bin/env python3
# Mask list of two top GDS files

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

COLUMNS = ("layer", "purpose", "gds", "in_old", "in_new", "xor_polygons", "xor_area_um2", "label_changes",
           "changed", "allowed")
LYP_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(\S.*)$")
LAYER_PAIR = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")
DEF_MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)\s*/\s*(\d+)\s*'")
# Tiles of the XOR. Of 50, 100 and 200 um, 50 um ran fastest on the top with four threads.
TILE_UM = 50.0
LABEL_PROPERTY = "label"
# Shapes only in one file
# The net names that the shapes carry as properties are no part of a mask. A layer that only one
# file holds is listed shape by shape, so that its shapes are marked like any other difference.
SHAPE_KINDS = ("polygon", "path", "box", "text")
DIFF_FLAGS = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoProperties | kdb.LayoutDiff.NoLayerNames
              | kdb.LayoutDiff.DontSummarizeMissingLayers)


class MaskError(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def progress(message):
    print(f"mask_diff: {message}", flush=True)


def parse_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MaskError(f"{path} cannot be read: {error}") from None


def read_layer_map(tech_path):
    """Name and purpose of each GDS layer/datatype pair, in the order of the layer properties."""
    if not os.path.isfile(tech_path):
        raise MaskError(f"technology file {tech_path} is missing")
    technology = parse_xml(tech_path)

    # Read the layer properties that the technology names
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise MaskError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties_name)
    if not os.path.isfile(properties_path):
        raise MaskError(f"layer properties file {properties_path} is missing")
    names = {}
    for entry in parse_xml(properties_path).iter("properties"):
        pair = LAYER_PAIR.match(entry.findtext("source") or "")
        name = LYP_NAME.match(entry.findtext("name") or "")
        if pair and name:
            words = name.group(1).split()
            key = (int(pair.group(1)), int(pair.group(2)))
            names.setdefault(key, (words[0], " ".join(words[1:]).lower() or "drawing"))

    # Add the pairs that only the DEF layer map names
    # The layer properties leave 235/0 unnamed, the die outline that the DEF reader writes.
    for layer_map in technology.iter("layer-map"):
        for entry in DEF_MAP_ENTRY.finditer(layer_map.text or ""):
            base, _, purpose = entry.group(1).partition(".")
            key = (int(entry.group(2)), int(entry.group(3)))
            names.setdefault(key, (base, purpose.lower() or "drawing"))
    if not names:
        raise MaskError(f"{tech_path} and {properties_path} name no layers")
    return names


def read_layout(path, role, top_name):
    """Layout of one file with its top cell and its layers by GDS pair."""
    if not os.path.isfile(path):
        raise MaskError(f"{role} GDS {path} is missing")
    started = time.time()
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{role} GDS {path} cannot be read: {error}") from None
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise MaskError(f"{role} GDS {path} holds no cell {top_name} (top cells: {tops})")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    progress(f"read {role} {path}: {plural(layout.cells(), 'cell')}, {plural(len(layers), 'layer')} "
             f"in {time.time() - started:.0f} s")
    return layout, top, layers


def compare_hierarchies(old, new):
    """Boxes around each shape and placement that only one file holds, by cell name and layer.

    A placement marks every layer, under the layer None.
    """
    diff = kdb.LayoutDiff()
    marks = collections.defaultdict(list)
    counts = collections.Counter()
    empty = collections.Counter()
    current = {}

    # Follow the cell and layer under comparison
    def begin_cell(cell_old, cell_new):
        current["cell"] = cell_old.name

    def begin_layer(info, index_old, index_new):
        current["layer"] = (info.layer, info.datatype)

    # Mark a placement by the box of its whole array
    # The memories are empty cells in the kit, so a placement that differs may have no box.
    # Each such placement is kept, since the memory's own layout, merged in later, would show it.
    def placement(layout, role):
        def record(array, _properties):
            box = array.bbox(layout)
            if box.empty():
                empty[(layout.cell_name(array.cell_index), role)] += 1
            else:
                marks[(current["cell"], None)].append(box)
            counts["placement"] += 1
        return record

    # Mark a shape by its box, a label by a box one unit wider than its point
    def shape(kind):
        def record(item, _properties):
            box = item.bbox()
            marks[(current["cell"], current["layer"])].append(box.enlarged(1, 1) if kind == "text" else box)
            counts[kind] += 1
        return record

    # Register the events and compare
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_instance_in_a_only += placement(old.layout, "old")
    diff.on_instance_in_b_only += placement(new.layout, "new")
    for kind in SHAPE_KINDS:
        getattr(diff, f"on_{kind}_in_a_only").add(shape(kind))
        getattr(diff, f"on_{kind}_in_b_only").add(shape(kind))
    cells_only = collections.Counter()
    diff.on_cell_in_a_only += lambda cell: cells_only.update(["old"])
    diff.on_cell_in_b_only += lambda cell: cells_only.update(["new"])
    identical = diff.compare(old.layout.cell(old.top), new.layout.cell(new.top), DIFF_FLAGS, 0)
    return identical, marks, counts, cells_only, empty


def flat_marks(sides, marks):
    """Merged region, in top coordinates, of the marks under each key at every placement in either file."""
    regions = {}
    for key in {key for _, key in marks}:
        region = kdb.Region()
        for side in sides:
            layer = side.layout.insert_layer(kdb.LayerInfo())
            for (cell_name, mark_key), boxes in marks.items():
                if mark_key == key:
                    shapes = side.layout.cell(cell_name).shapes(layer)
                    for box in boxes:
                        shapes.insert(box)
            region += kdb.Region(side.layout.cell(side.top).begin_shapes_rec(layer))
        region.merge()
        regions[key] = region
    return regions


def clipped_shapes(side, pair, region):
    """Shapes of one layer of one file that touch the region, or None where the file lacks the layer."""
    index = side.layers.get(pair)
    if index is None:
        return None
    return kdb.RecursiveShapeIterator(side.layout, side.layout.cell(side.top), index, region, False)


def xor_polygons(old, new, pair, region, threads):
    """Merged XOR of one layer inside the region, tile by tile."""
    dbu = old.layout.dbu
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = region.bbox().to_dtype(dbu)
    for name, side in (("old", old), ("new", new)):
        shapes = clipped_shapes(side, pair, region)
        processor.input(name, shapes if shapes is not None else kdb.Region())
    processor.input("marks", region)
    xor = kdb.Region()
    processor.output("xor", xor)
    processor.queue("_output(xor, (old & marks) ^ (new & marks))")
    processor.execute(f"XOR of {pair[0]}/{pair[1]}")
    xor.merge()
    return xor


def label_marks(side, pair, region):
    """A small box at each label of one layer inside the region, with its text as a property."""
    shapes = clipped_shapes(side, pair, region)
    if shapes is None:
        return kdb.Region()
    texts = kdb.Texts(shapes)
    texts.remove_properties()
    return texts.polygons(1, LABEL_PROPERTY)


def changed_labels(old, new, pair, region):
    """Labels of one layer inside the region that only one file holds, by text and place."""
    old_marks = label_marks(old, pair, region)
    new_marks = label_marks(new, pair, region)
    constraint = kdb.Region.SamePropertiesConstraint
    return old_marks.not_(new_marks, constraint).count() + new_marks.not_(old_marks, constraint).count()


class Side:
    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top.cell_index()
        self.layers = layers


def main():
    parser = argparse.ArgumentParser(description="List the mask layers that differ between two top GDS files.")
    parser.add_argument("--old", required=True, help="GDS of the release")
    parser.add_argument("--new", required=True, help="GDS of the change")
    parser.add_argument("--tech", required=True, help="the kit's layout technology file (.lyt)")
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may differ")
    parser.add_argument("--top", default="irc_top", help="top cell")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR")
    parser.add_argument("--out", required=True, help="mask list (TSV)")
    args = parser.parse_args()
    started = time.time()

    # Drop the list of an earlier run, so that a run that stops early leaves none
    if os.path.exists(args.out):
        os.remove(args.out)

    # Read the layer map and the layouts
    names = read_layer_map(args.tech)
    known = {name for name, _ in names.values()}
    unknown = sorted(set(args.allowed) - known)
    if unknown:
        raise MaskError(f"allowed layers not in the layer map: {', '.join(unknown)}")
    progress(f"layer map of {len(names)} layer/datatype pairs from {args.tech}")
    old = Side(*read_layout(args.old, "old", args.top))
    new = Side(*read_layout(args.new, "new", args.top))
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise MaskError(f"database units differ: {old.layout.dbu} um old, {new.layout.dbu} um new")

    # Name every layer of either file
    pairs = set(old.layers) | set(new.layers)
    unnamed = sorted(pairs - set(names))
    if unnamed:
        raise MaskError(f"{plural(len(unnamed), 'layer')} without a name in the layer map: "
                        + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
    order = {pair: position for position, pair in enumerate(names)}
    pairs = sorted(pairs, key=order.get)

    # Compare both hierarchies cell by cell
    step = time.time()
    identical, marks, counts, cells_only, empty = compare_hierarchies(old, new)
    found = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"
    cells = len({cell for cell, _ in marks})
    progress(f"compared the hierarchies in {time.time() - step:.0f} s: differences {found}, "
             f"in {plural(cells, 'cell')}; {plural(cells_only['old'], 'cell')} only in the old file, "
             f"{cells_only['new']} only in the new")
    if not identical and not marks and not empty and set(old.layers) == set(new.layers):
        raise MaskError("the cell comparison found differences that mark no layer")

    # Mark the differences at every placement
    # A layer can only differ where a shape on it or a placement differs, so its XOR runs flat
    # inside those marks alone. Outside them both files place the same shapes.
    step = time.time()
    regions = flat_marks((old, new), marks)
    dbu = old.layout.dbu
    area = sum(region.area() for region in regions.values()) * dbu * dbu
    layers = len([key for key in regions if key is not None])
    placements = " and of the placements" if None in regions else ""
    progress(f"marked the differences of {plural(layers, 'layer')}{placements}, {area:.3f} um^2 in all, "
             f"in {time.time() - step:.0f} s")

    # XOR each layer inside its marks
    rows = []
    for pair in pairs:
        name, purpose = names[pair]
        step = time.time()
        region = regions.get(pair, kdb.Region()) + regions.get(None, kdb.Region())
        region.merge()
        if region.is_empty():
            polygons, area, labels = 0, 0.0, 0
        else:
            xor = xor_polygons(old, new, pair, region, args.threads)
            polygons, area = xor.count(), xor.area() * dbu * dbu
            labels = changed_labels(old, new, pair, region)
        in_old, in_new = pair in old.layers, pair in new.layers
        changed = bool(polygons or labels or in_old != in_new)
        rows.append({
            "layer": name, "purpose": purpose, "gds": f"{pair[0]}/{pair[1]}",
            "in_old": "yes" if in_old else "no", "in_new": "yes" if in_new else "no",
            "xor_polygons": polygons, "xor_area_um2": f"{area:.6f}", "label_changes": labels,
            "changed": "yes" if changed else "no", "allowed": "yes" if name in args.allowed else "no"})
        if changed:
            progress(f"{name} {purpose} {pair[0]}/{pair[1]} changed: {plural(polygons, 'polygon')}, "
                     f"{area:.6f} um^2, {plural(labels, 'label')}, in {region.area() * dbu * dbu:.3f} um^2 "
                     f"of marks, {time.time() - step:.0f} s")

    # Write the mask list
    part = args.out + ".part"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(part, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    os.replace(part, args.out)
    progress(f"wrote {args.out} with {plural(len(rows), 'layer')} in {time.time() - started:.0f} s")

    # Judge the changed layers against the allowed set
    changed = [row for row in rows if row["changed"] == "yes"]
    barred = [row for row in changed if row["allowed"] == "no"]
    listed = ", ".join(f"{row['layer']} {row['purpose']}" for row in (barred or changed)) or "none"
    if barred:
        raise MaskError(f"{plural(len(barred), 'layer')} outside the allowed set changed: {listed}")
    if empty:
        moved = ", ".join(f"{plural(count, 'placement')} of {name} only in the {role} file"
                          for (name, role), count in sorted(empty.items()))
        raise MaskError(f"placements of cells without shapes differ: {moved}")
    progress(f"PASS, {len(changed)} of {plural(len(rows), 'layer')} changed, all in the allowed set: {listed}")


if __name__ == "__main__":
    try:
        main()
    except MaskError as error:
        print(f"mask_diff: FAIL: {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"mask_diff: FAIL: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
