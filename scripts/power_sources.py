#!/usr/bin/env python3
"""Write the top's supply feed points for sign-off's drop analysis."""

import argparse
import re
import sys

# The chip's upper grid joins each M9 strap where an M8 strap of the top's 40 um mesh of the same
# net crosses it, so the points stand 40 um apart along every strap.
PITCH_UM = 40.0
NETS = ("VDD", "VSS")

NET_LINE = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(def_path):
    units = None
    straps = {net: {"M8": [], "M9": []} for net in NETS}
    net = None
    in_special = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                match = NET_LINE.match(line)
                if match:
                    net = match.group(1)
                    continue
                match = STRIPE.search(line)
                if match and net in straps:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps[net][layer].append((int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None:
        sys.exit(f"power sources: no units in {def_path}")
    return units, straps


def crossings(units, net_straps):
    # Keep the points where a vertical M9 strap meets a horizontal M8 strap
    points = set()
    for _, x, y1, x2, y2 in net_straps["M9"]:
        if x != x2:
            continue
        for _, hx1, y, hx2, hy2 in net_straps["M8"]:
            if y != hy2:
                continue
            if min(hx1, hx2) <= x <= max(hx1, hx2) and min(y1, y2) <= y <= max(y1, y2):
                points.add((x / units, y / units))
    return sorted(points)


def on_mesh(points):
    # Keep the rows of the 40 um mesh, leaving out the extra M8 straps over the slices' middles
    rows = sorted({y for _, y in points})
    def members(first):
        return {y for y in rows if abs((y - first) / PITCH_UM - round((y - first) / PITCH_UM)) < 1e-6}
    mesh = max((members(first) for first in rows), key=len)
    return [point for point in points if point[1] in mesh]


def check_pitch(net, points):
    # Check that the points form the 40 um grid
    for axis in (0, 1):
        values = sorted({point[axis] for point in points})
        steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
        if steps != {PITCH_UM}:
            sys.exit(f"power sources: {net} points step by {sorted(steps)} um, not {PITCH_UM} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, straps = read_straps(args.def_path)
    lines = [
        "# Supply feed points of the top, on its M9 straps at the chip grid's 40 um pitch",
        f"# Written by scripts/power_sources.py from the routed top's DEF; do not edit",
        "",
        "[power]",
    ]
    for net in NETS:
        points = crossings(units, straps[net])
        if not points:
            sys.exit(f"power sources: no M8 and M9 crossing on {net}")
        points = on_mesh(points)
        check_pitch(net, points)
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points]
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {entry}," for entry in entries)
        lines.append("]")
        print(f"power sources: {len(points)} points on {net}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
