#!/usr/bin/env python3
# ============================================================================
# break_spares.py
# Database copy with a spare cell and revision pairs damaged
# ============================================================================
#
# openroad -python -exit tests/floorplan/break_spares.py --odb IN.odb --out OUT.odb

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    print(f"break_spares: cannot read {args.odb}")
    sys.exit(1)
block = database.getChip().getBlock()


def find(name):
    inst = block.findInst(name)
    if inst is None:
        print(f"break_spares: no {name}")
        sys.exit(1)
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    return inst


# One NAND gate of group 3 gone
odb.dbInst.destroy(find("spare_3_nand_1"))

# Bit 5's tielo a site east of its tiehi
low = find("rev_pair_5_lo")
x, y = low.getLocation()
low.setPlacementStatus("PLACED")
low.setLocation(x + 480, y)
low.setPlacementStatus("FIRM")

# Bit 9 moved from its tiehi to its tielo
high = find("rev_pair_9_hi")
net = high.findITerm("L_HI").getNet()
if net is None:
    print("break_spares: bit 9 is not on its tiehi")
    sys.exit(1)
high.findITerm("L_HI").disconnect()
find("rev_pair_9_lo").findITerm("L_LO").connect(net)

# The damaged cells keep their dont_touch
for name in ("rev_pair_5_lo", "rev_pair_9_hi", "rev_pair_9_lo"):
    block.findInst(name).setDoNotTouch(True)

odb.write_db(database, args.out)
print(f"break_spares: {args.out}")
