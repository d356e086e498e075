#!/usr/bin/env python3
"""GDS of a routed block from its DEF and the cells' own layouts."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="design name, the GDS top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cells")
    parser.add_argument("--allow-empty", default="",
                        help="regular expression for cells that have no layout, such as black-box macros")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the layer map and reader settings of the platform
    # The LEF files are given by absolute path, because the technology file names them
    # relative to the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False

    # Leave out the placement blockages and regions, which are no mask layers
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Take each cell's layout from its GDS in place of its LEF view
    cell_layouts = []
    for gds in args.gds:
        layout = db.Layout()
        layout.read(gds)
        cell_layouts.append(layout)
        print(f"merge_gds: read {layout.cells()} cells from {gds}")
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0

    # Read the routed design
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Check that every placed cell has a layout, and empty the black boxes
    # A cell that was drawn from its LEF has no device layers; the allowed ones are emptied, so
    # that they stand as black boxes as in the stock flow, and any other fails the merge.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    drawn = set()
    for layout_of_cells in cell_layouts:
        drawn.update(cell.name for cell in layout_of_cells.each_cell())
    errors = 0
    black_boxes = 0
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or cell.name in drawn:
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            cell.clear()
            black_boxes += 1
            print(f"merge_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"merge_gds: error: {cell.name} has no layout in the given GDS files")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} cells without layout")

    # Keep the design's tree alone
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    used = {layout.cell(index).name for index in top.each_child_cell()} & drawn
    # Write without the date, so that the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"merge_gds: wrote {args.out} with {top.child_instances()} instances of {len(used)} cell layouts "
          f"and {black_boxes} black boxes")


if __name__ == "__main__":
    main()
