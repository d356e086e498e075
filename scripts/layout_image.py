#!/usr/bin/env python3
# Layout picture with marked cells and their nets

import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

DIE, BLOCK, REGION, CELL, ADDED, WIRE = (1, 2, 3, 4, 5, 6)
COLOURS = {DIE: 0x808080, BLOCK: 0x5a6f8c, REGION: 0x3c8c3c, CELL: 0x505050, ADDED: 0xff3030, WIRE: 0xffd000}


def macro_sizes(lef_paths):
    """Width and height of each LEF macro, in um."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, added_cells, added_nets):
    """Die, components, regions and the added nets' wire segments of a DEF."""
    units = 1000.0
    die = None
    components = []
    regions = []
    wires = []
    section = None
    net = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                die = [v / units for v in numbers[:4]]
            elif stripped.startswith(("COMPONENTS ", "REGIONS ", "NETS ")):
                section = stripped.split()[0]
                entry = ""
            elif stripped.startswith("END "):
                section = None
            elif section:
                entry += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = entry.split()
                entry_text = entry
                entry = ""
                if len(words) < 2 or words[0] != "-":
                    continue
                if section == "COMPONENTS":
                    match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry_text)
                    if match:
                        components.append((words[1], words[2], int(match.group(1)) / units,
                                           int(match.group(2)) / units, match.group(3), words[1] in added_cells))
                elif section == "REGIONS":
                    for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry_text):
                        regions.append([int(v) / units for v in box])
                elif section == "NETS" and words[1] in added_nets:
                    for part in re.split(r"\bNEW\b|\+ ROUTED", entry_text)[1:]:
                        points = []
                        last = [0, 0]
                        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                            points.append((last[0] / units, last[1] / units))
                        for start, end in zip(points, points[1:]):
                            wires.append((start, end))
    if die is None:
        sys.exit(f"layout_image: no DIEAREA in {path}")
    return die, components, regions, wires


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF with listed cells and nets marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--added", required=True, help="list of 'cell NAME' and 'net NAME' lines")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--window", help="part to draw, as x1,y1,x2,y2 in um (default: the die)")
    arguments = parser.parse_args()

    added_cells = set()
    added_nets = set()
    with open(arguments.added) as handle:
        for line in handle:
            kind, name = line.split()
            (added_cells if kind == "cell" else added_nets).add(name)
    sizes = macro_sizes(arguments.lef)
    die, components, regions, wires = read_def(arguments.def_file, added_cells, added_nets)
    print(f"layout_image: {len(components)} components, {sum(c[5] for c in components)} added, "
          f"{len(wires)} wire segments of added nets")

    # Build a layout of boxes
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {key: layout.layer(key, 0) for key in COLOURS}
    top.shapes(layers[DIE]).insert(kdb.DBox(*die))
    for box in regions:
        top.shapes(layers[REGION]).insert(kdb.DBox(*box))
    for name, master, x, y, orient, added in components:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if master not in sizes:
            sys.exit(f"layout_image: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = ADDED if added else (BLOCK if width > 20 else CELL)
        box = kdb.DBox(x, y, x + width, y + height)
        if added:
            box = box.enlarged(0.6, 0.6)
        top.shapes(layers[layer]).insert(box)
    for start, end in wires:
        top.shapes(layers[WIRE]).insert(kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], 0.8))

    # Draw it
    # The view reads the layout from a file, which is removed once drawn
    view = klay.LayoutView()
    folder = tempfile.mkdtemp(prefix="layout_image_")
    path = os.path.join(folder, "eco.gds")
    layout.write(path)
    view.load_layout(path)
    view.max_hier()
    for key, colour in COLOURS.items():
        properties = klay.LayerPropertiesNode()
        properties.source = f"{key}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if key in (ADDED, WIRE, CELL) else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    window = die
    if arguments.window:
        window = [float(value) for value in arguments.window.split(",")]
        if len(window) != 4 or window[2] <= window[0] or window[3] <= window[1]:
            sys.exit(f"layout_image: cannot read the window '{arguments.window}'")
        view.zoom_box(kdb.DBox(*window))
    else:
        view.zoom_fit()
    height = int(arguments.width * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(arguments.out, arguments.width, height)
    os.remove(path)
    os.rmdir(folder)
    print(f"layout_image: wrote {arguments.out}")


if __name__ == "__main__":
    main()
