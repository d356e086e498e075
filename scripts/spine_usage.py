#!/usr/bin/env python3
"""Routed track usage of the top's spine, layer by layer, from a routed DEF."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"spine_usage: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_tech(path):
    """Direction and pitch of each routing layer, in um."""
    layers = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                layers.setdefault(layer, {})["direction"] = words[1]
            elif layer and len(words) >= 2 and words[0] == "PITCH":
                layers.setdefault(layer, {})["pitch"] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return {name: value for name, value in layers.items() if "direction" in value and "pitch" in value}


def read_block_size(paths, master):
    for path in paths:
        found = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["MACRO", master]:
                    found = True
                elif found and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
    fail(f"no LEF gives the size of {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--block-lef", required=True, nargs="+", help="LEF of the hardened slice")
    parser.add_argument("--block", default="irc_slice")
    parser.add_argument("--name", required=True, help="title of the layout, for the table")
    args = parser.parse_args()

    layers = read_tech(args.tech)
    width, height = read_block_size(args.block_lef, args.block)
    units = None
    slices = []
    usage = {}
    section = None
    layer = None
    print(f"spine_usage: reading {args.def_file}")
    with open(args.def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) >= 3 and words[2] == args.block:
                match = POINT.search(line)
                if not match:
                    fail(f"cannot read the place of {words[1]}")
                slices.append((float(match.group(1)) / units, float(match.group(2)) / units))
            elif section == "NETS":
                if words[0] in ("+", "NEW") and len(words) >= 3 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    layer = words[2]
                elif words[0] == "NEW" and len(words) >= 2:
                    layer = words[1]
                else:
                    if words[0] == "-":
                        layer = None
                    continue
                points = POINT.findall(line)
                previous = None
                for x_text, y_text in points:
                    x = previous[0] if x_text == "*" else float(x_text) / units
                    y = previous[1] if y_text == "*" else float(y_text) / units
                    if previous is not None and layer in layers:
                        usage.setdefault(layer, []).append((previous, (x, y)))
                    previous = (x, y)
    if units is None or len(slices) != 8:
        fail(f"{args.def_file} gives {len(slices)} slices and {'no' if units is None else ''} units")

    # Bound the spine between the slice rows and the outer slice edges
    middle = sorted(y for _, y in slices)[len(slices) // 2]
    south = [(x, y) for x, y in slices if y < middle]
    north = [(x, y) for x, y in slices if y >= middle]
    x1 = min(x for x, _ in slices)
    x2 = max(x for x, _ in slices) + width
    y1 = max(y for _, y in south) + height
    y2 = min(y for _, y in north)
    print(f"spine_usage: spine {x1:.1f} to {x2:.1f} um by {y1:.1f} to {y2:.1f} um")

    print(f"{args.name}: routed track usage of the spine")
    print(f"{'layer':6} {'direction':10} {'wire_um':>10} {'tracks_um':>10} {'usage':>7}")
    for name in sorted(layers, key=lambda item: int(re.sub(r"\D", "", item) or 0)):
        if name not in usage:
            continue
        horizontal = layers[name]["direction"] == "HORIZONTAL"
        length = 0.0
        for (ax, ay), (bx, by) in usage[name]:
            if horizontal and ay == by and y1 <= ay <= y2:
                length += max(0.0, min(max(ax, bx), x2) - max(min(ax, bx), x1))
            elif not horizontal and ax == bx and x1 <= ax <= x2:
                length += max(0.0, min(max(ay, by), y2) - max(min(ay, by), y1))
        span = (y2 - y1) if horizontal else (x2 - x1)
        run = (x2 - x1) if horizontal else (y2 - y1)
        capacity = span / layers[name]["pitch"] * run
        print(f"{name:6} {layers[name]['direction'].lower():10} {length:10.0f} {capacity:10.0f} {100 * length / capacity:6.1f}%")


if __name__ == "__main__":
    main()
