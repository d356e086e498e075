#!/usr/bin/env python3
"""Placed cells of a DEF by kind."""

import argparse
import collections
import re
import sys

from utilization import lef_files, read_lef

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")

# Kinds of added cells, by the names that the layout stages give them
KINDS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("timing repair buffers", re.compile(r"^rebuffer\d+$")),
    ("slew and load repair buffers", re.compile(r"^load_slew\d+$")),
    ("wire length repair buffers", re.compile(r"^max_length\d+$")),
    ("gates rebuilt by timing repair", re.compile(r"^remap\d+$")),
    ("clock tree buffers", re.compile(r"^clkbuf_")),
    ("clock delay buffers", re.compile(r"_delay_\d+$")),
    ("memory clock buffers", re.compile(r"_clock_buffer$")),
    ("port buffers", re.compile(r"_port_buffer\d*$")),
    ("scan enable buffers", re.compile(r"^scan_enable_buffer_")),
    ("scan input buffers of blocks", re.compile(r"_scan_in_\d+__buffer$")),
    ("scan output buffers", re.compile(r"^scan_out_buffer_")),
    ("scan lockup latches", re.compile(r"^scan_lockup_latch")),
]


def read_components(path):
    """Return the instance names and masters of a DEF's COMPONENTS section."""
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("%s has no COMPONENTS section" % path)
    components = {}
    for statement in re.split(r";\s*\n", match.group(1)):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = words[2]
    return components


def classify(components, macros):
    """Split the components into placed cells, tap cells, fill and decap cells, and blocks."""
    groups = {"placed": {}, "tap": {}, "fill": {}, "block": {}}
    for name, master in components.items():
        if macros.get(master, {}).get("class") != "CORE":
            groups["block"][name] = master
        elif TAP.match(master):
            groups["tap"][name] = master
        elif PHYSICAL_ONLY.match(master):
            groups["fill"][name] = master
        else:
            groups["placed"][name] = master
    return groups


def kind_of(name, master):
    if master.startswith("TIE"):
        return "tie cells"
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return "other cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--base", help="DEF of an earlier stage, against which added cells are sorted")
    parser.add_argument("--lef", nargs="+", default=["build/kit/lef"], help="LEF files or folders")
    arguments = parser.parse_args()

    try:
        macros = read_lef(lef_files(arguments.lef))
        print("cell_count: reading %s" % arguments.def_file)
        groups = classify(read_components(arguments.def_file), macros)
        base = None
        if arguments.base:
            print("cell_count: reading %s" % arguments.base)
            base = classify(read_components(arguments.base), macros)["placed"]
    except (OSError, ValueError) as error:
        print("cell_count: FAIL, %s" % error)
        return 1

    # Report the whole layout
    placed = groups["placed"]
    area = sum(macros[master]["size"][0] * macros[master]["size"][1] for master in placed.values())
    print("cell_count: %d placed cells, %.2f um2, without %d tap cells, %d fill and decap cells"
          " and %d blocks" % (len(placed), area, len(groups["tap"]), len(groups["fill"]),
                              len(groups["block"])))

    # Sort the cells added since the base by kind
    if base is not None:
        added = {name: master for name, master in placed.items() if name not in base}
        removed = [name for name in base if name not in placed]
        print("cell_count: %d placed cells in the base, %d added, %d taken out, %+d in all"
              % (len(base), len(added), len(removed), len(placed) - len(base)))
        kinds = collections.Counter(kind_of(name, master) for name, master in added.items())
        for kind, count in kinds.most_common():
            print("cell_count:   %6d %s" % (count, kind))
    return 0


if __name__ == "__main__":
    sys.exit(main())
