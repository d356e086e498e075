#!/usr/bin/env python3
# Top GDS with one cell moved

import argparse
import re
import sys
import time

import klayout.db as kdb

TOP_CELL = "irc_top"
# One placement site of the ASAP7 rows
SITE_WIDTH_UM = 0.054
CELL_MASTER = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Move one logic cell of the top GDS east by one site.")
    parser.add_argument("--gds", required=True, help="released top GDS")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the release
    started = time.time()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(TOP_CELL)
    if top is None:
        sys.exit(f"gds_cell_moved: {args.gds} holds no cell {TOP_CELL}")
    print(f"gds_cell_moved: read {args.gds} in {time.time() - started:.0f} s")

    # Pick the first logic cell of the top
    chosen = None
    for instance in top.each_inst():
        master = instance.cell.name
        if CELL_MASTER.search(master) and not PHYSICAL_ONLY.match(master):
            chosen = instance
            break
    if chosen is None:
        sys.exit(f"gds_cell_moved: {TOP_CELL} places no logic cell")

    # Move it by one site
    before = chosen.dcplx_trans.disp
    step = kdb.DCplxTrans(SITE_WIDTH_UM, 0)
    chosen.dcplx_trans = step * chosen.dcplx_trans
    print(f"gds_cell_moved: moved {chosen.cell.name} from ({before.x:.3f}, {before.y:.3f}) um "
          f"{SITE_WIDTH_UM} um east")

    # Write the copy
    layout.write(args.out)
    print(f"gds_cell_moved: wrote {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
