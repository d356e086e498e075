#!/usr/bin/env python3
"""Threshold-voltage mix of a level."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+(\S+)\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\w+_ASAP7_75t_(R|L|SL|SRAM))\b", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Count standard-cell instances by flavour, with and without physical-only cells."""
    with open(path) as source:
        text = source.read()
    if path.endswith(".def"):
        match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not match:
            raise ValueError("no COMPONENTS section")
        cells = [(master, suffix) for _, master, suffix in COMPONENT.findall(match.group(1))]
    else:
        cells = [(master, suffix) for master, suffix, _ in CELL.findall(text)]
    if not cells:
        raise ValueError("no standard cell")
    every = collections.Counter(FLAVOURS[suffix] for _, suffix in cells)
    placed = collections.Counter(FLAVOURS[suffix] for master, suffix in cells
                                 if not PHYSICAL_ONLY.match(master))
    return every, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="placed DEF or netlist of each level")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="least RVT share in percent")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        try:
            every, placed = count_cells(path)
        except (OSError, ValueError) as error:
            print("vt_mix: FAIL %s: %s" % (path, error))
            failed = True
            continue
        for label, counts in (("placed cells", placed), ("all cells", every)):
            total = sum(counts.values())
            shares = ", ".join("%s %d (%.1f%%)" % (flavour, counts[flavour], 100.0 * counts[flavour] / total)
                               for flavour in ("RVT", "LVT", "SLVT", "SRAM") if counts[flavour])
            print("vt_mix: %s, %s: %d, %s" % (path, label, total, shares))
        rvt_share = 100.0 * placed["RVT"] / sum(placed.values())
        if every["SLVT"] or every["SRAM"]:
            print("vt_mix: FAIL %s: %d SLVT and %d SRAM-flavour instances" % (path, every["SLVT"], every["SRAM"]))
            failed = True
        if rvt_share < arguments.min_rvt:
            print("vt_mix: FAIL %s: RVT is %.1f%% of placed cells, below %.1f%%"
                  % (path, rvt_share, arguments.min_rvt))
            failed = True
    print("vt_mix: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
