#!/usr/bin/env python3
# Cells and nets that an ECO added

import argparse
import re
import sys


def components(path):
    """Component and net names of a DEF."""
    names = set()
    nets = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section and line.lstrip().startswith("- "):
                name = line.split()[1]
                (names if section == "components" else nets).add(name)
    if not names:
        sys.exit(f"eco_cells: no components in {path}")
    return names, nets


def main():
    parser = argparse.ArgumentParser(description="List the cells and nets that an ECO added, fill left out.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start_cells, start_nets = components(arguments.start)
    final_cells, final_nets = components(arguments.final)
    added = sorted(name for name in final_cells - start_cells if not re.match(r"FILLER", name))
    nets = sorted(final_nets - start_nets)
    with open(arguments.out, "w") as out:
        for name in added:
            out.write(f"cell {name}\n")
        for name in nets:
            out.write(f"net {name}\n")
    print(f"eco_cells: {len(added)} cells and {len(nets)} nets added, written to {arguments.out}")


if __name__ == "__main__":
    main()
