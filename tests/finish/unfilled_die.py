#!/usr/bin/env python3
# ============================================================================
# unfilled_die.py
# Small unfilled die for the fill and density tests
# ============================================================================
#
#   $PYTHON_EXE tests/finish/unfilled_die.py --output DIE.gds

import argparse
import os

import klayout.db as db

TOP       = "finish_test"
DIE_UM    = 1000.0
CELL      = "sg13g2_nand2_1"
BLOCK_UM  = (300.0, 300.0, 500.0, 500.0)
ROW_UM    = 3.78
STDCELLS  = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms", "ihp-sg13g2", "gds", "sg13g2_stdcell.gds")


def main():
    parser = argparse.ArgumentParser(description="Write a 1 mm die with cells and no fill or seal ring")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(STDCELLS)
    top = layout.create_cell(TOP)
    die = db.DBox(0, 0, DIE_UM, DIE_UM).to_itype(layout.dbu)
    top.shapes(layout.layer(189, 4)).insert(die)

    # Cell block on the site grid, one array a row
    cell = layout.cell(CELL)
    width = cell.dbbox().width() - 0.48
    left, bottom, right, upper = BLOCK_UM
    columns = int((right - left) / width)
    rows = int((upper - bottom) / ROW_UM)
    origin = db.DVector(left, bottom)
    array = db.DCellInstArray(cell.cell_index(), db.DTrans(origin),
                              db.DVector(width, 0), db.DVector(0, ROW_UM), columns, rows)
    top.insert(array)

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    options.write_context_info = False
    layout.write(args.output, options)
    print(f"unfilled_die: {args.output}, {columns * rows} cells of {CELL} in a {DIE_UM:g} um die")


if __name__ == "__main__":
    main()
