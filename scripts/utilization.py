#!/usr/bin/env python3
"""Partition utilization of a placed DEF."""

import argparse
import glob
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_OR_DECAP = re.compile(r"^(FILLER|DECAP)")


def read_lef(paths):
    """Return macro sizes, classes and pin boxes from LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = []
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "RECT" and pin is not None and in_port:
                    macro["pins"][pin].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                        in_port = False
                    elif macro is not None and words[1] in macros and macros[words[1]] is macro:
                        macro = None
                elif words[0] == "END" and in_port:
                    in_port = False
    return macros


def _statements(text):
    """Split a DEF section into statements that start with '-' and end with ';'."""
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def read_def(path):
    """Return the parts of a DEF that the layout checks use, in microns."""
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        count, step = int(match.group(5)), float(match.group(7)) / units
        rows.append((x, y, x + count * step))

    components = {}
    for statement in _statements(section("COMPONENTS")):
        words = statement.split()
        component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N",
                     "halo": (0.0, 0.0, 0.0, 0.0)}
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            component["status"] = placed.group(1)
            component["x"] = float(placed.group(2)) / units
            component["y"] = float(placed.group(3)) / units
            component["orient"] = placed.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            component["halo"] = tuple(float(value) / units for value in halo.groups())
        components[words[1]] = component

    pins = {}
    for statement in _statements(section("PINS")):
        words = statement.split()
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        net = re.search(r"\+ NET (\S+)", statement)
        pin["net"] = net.group(1) if net else None
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pin["direction"] = direction.group(1) if direction else None
        use = re.search(r"\+ USE (\S+)", statement)
        pin["use"] = use.group(1) if use else "SIGNAL"
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            x0, y0 = float(placed.group(1)) / units, float(placed.group(2)) / units
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pin["shapes"].append((layer, x0 + float(x1) / units, y0 + float(y1) / units,
                                      x0 + float(x2) / units, y0 + float(y2) / units))
        pins[words[1]] = pin

    nets = {}
    net_layers = set()
    for statement in _statements(section("NETS")):
        words = statement.split()
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        nets[words[1]] = connections
        net_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))

    special_layers = set()
    for statement in _statements(section("SPECIALNETS")):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))

    blockages = []
    for statement in re.findall(r"- PLACEMENT(.*?);", section("BLOCKAGES"), re.S):
        soft = "+ SOFT" in statement
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((soft, tuple(float(value) / units for value in box)))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "net_layers": net_layers, "special_layers": special_layers, "blockages": blockages}


def oriented_size(master, orient):
    width, height = master["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("the DEF has no rows")
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)


def utilization(design, macros):
    """Standard-cell area, taps included, over the core less the macros and their halos.

    Spare cells (instances named spare_*) are counted apart, so the utilization is that of
    the functional cells alone.
    """
    core_x1, core_y1, core_x2, core_y2 = core_box(design)
    cell_area = 0.0
    spare_area = 0.0
    spare_count = 0
    blocked_area = 0.0
    missing = set()
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if master["class"] == "BLOCK":
            width, height = oriented_size(master, component["orient"])
            left, bottom, right, top = component["halo"]
            x1 = max(component["x"] - left, core_x1)
            y1 = max(component["y"] - bottom, core_y1)
            x2 = min(component["x"] + width + right, core_x2)
            y2 = min(component["y"] + height + top, core_y2)
            if x2 > x1 and y2 > y1:
                blocked_area += (x2 - x1) * (y2 - y1)
        elif name.startswith("spare_"):
            spare_area += master["size"][0] * master["size"][1]
            spare_count += 1
        elif not FILL_OR_DECAP.match(component["master"]):
            cell_area += master["size"][0] * master["size"][1]
    if missing:
        raise ValueError("no LEF for " + ", ".join(sorted(missing)))
    free_area = (core_x2 - core_x1) * (core_y2 - core_y1) - blocked_area
    return {"cell_area_um2": cell_area, "free_area_um2": free_area,
            "utilization_pct": 100.0 * cell_area / free_area,
            "spare_count": spare_count, "spare_area_um2": spare_area,
            "spare_pct": 100.0 * spare_area / free_area}


def lef_files(arguments):
    files = []
    for pattern in arguments:
        if os.path.isdir(pattern):
            files += sorted(glob.glob(os.path.join(pattern, "**", "*.lef"), recursive=True))
        else:
            files += sorted(glob.glob(pattern))
    if not files:
        raise ValueError("no LEF file in " + " ".join(arguments))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=["build/kit"], help="LEF files or folders")
    parser.add_argument("--min", type=float, help="least utilization in percent")
    parser.add_argument("--max", type=float, help="largest utilization in percent")
    arguments = parser.parse_args()

    try:
        print("utilization: reading %s" % arguments.def_file)
        design = read_def(arguments.def_file)
        figures = utilization(design, read_lef(lef_files(arguments.lef)))
    except (OSError, ValueError, AttributeError) as error:
        print("utilization: FAIL, %s" % error)
        return 1
    spares = ""
    if figures["spare_count"]:
        spares = ", spares apart: %d cells, %.1f um2, %.2f%%" % (
            figures["spare_count"], figures["spare_area_um2"], figures["spare_pct"])
    print("utilization: cell area %.1f um2, free core area %.1f um2, utilization %.2f%%%s"
          % (figures["cell_area_um2"], figures["free_area_um2"], figures["utilization_pct"], spares))
    if arguments.min is not None and figures["utilization_pct"] < arguments.min:
        print("utilization: FAIL, below %.2f%%" % arguments.min)
        return 1
    if arguments.max is not None and figures["utilization_pct"] > arguments.max:
        print("utilization: FAIL, above %.2f%%" % arguments.max)
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
