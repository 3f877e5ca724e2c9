#!/usr/bin/env python3
# ============================================================================
# shrink_core.py
# Database copy with a narrower core, for the utilization check
# ============================================================================
#
# openroad -python -exit tests/post_route/shrink_core.py --odb IN.odb --out OUT.odb --width 1150

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=float, required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    print(f"shrink_core: cannot read {args.odb}")
    sys.exit(1)
block = database.getChip().getBlock()

# The west edge stays, and the core ends the given width further east.
core = block.getCoreArea()
width = int(round(args.width * block.getDbUnitsPerMicron()))
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + width, core.yMax()))
odb.write_db(database, args.out)
print(f"shrink_core: core {core.dx() / block.getDbUnitsPerMicron():.2f} um wide, now {args.width:g} um")
