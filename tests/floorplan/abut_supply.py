#!/usr/bin/env python3
# ============================================================================
# abut_supply.py
# Database copy with a pad moved against a supply pad
# ============================================================================
#
# openroad -python -exit tests/floorplan/abut_supply.py --odb IN.odb --out OUT.odb

import argparse
import sys

import odb

SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    print(f"abut_supply: cannot read {args.odb}")
    sys.exit(1)
block = database.getChip().getBlock()

# The first supply pad on a vertical edge, and the pad just above it
pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
for supply in sorted(pads, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin())):
    if supply.getMaster().getName() not in SUPPLY_PADS:
        continue
    box = supply.getBBox()
    above = [inst for inst in pads if inst.getBBox().xMin() == box.xMin() and inst.getBBox().yMin() > box.yMin()]
    if above:
        break
else:
    print("abut_supply: no supply pad with a neighbour above it")
    sys.exit(1)

neighbour = min(above, key=lambda inst: inst.getBBox().yMin())
x, y = neighbour.getLocation()
shift = neighbour.getBBox().yMin() - box.yMax()
neighbour.setPlacementStatus("PLACED")
neighbour.setLocation(x, y - shift)
odb.write_db(database, args.out)
units = block.getDbUnitsPerMicron()
print(f"abut_supply: {neighbour.getName()} moved {shift / units:.2f} um down onto {supply.getName()}")
