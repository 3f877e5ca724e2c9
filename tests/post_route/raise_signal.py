#!/usr/bin/env python3
# ============================================================================
# raise_signal.py
# Database copy with a signal wire and a port on TopMetal1
# ============================================================================
#
# openroad -python -exit tests/post_route/raise_signal.py --odb IN.odb --out OUT.odb

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    print(f"raise_signal: cannot read {args.odb}")
    sys.exit(1)
block = database.getChip().getBlock()
top_metal = database.getTech().findLayer("TopMetal1")
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
x = core.xMin() + core.dx() // 2
y = core.yMin() + core.dy() // 2

# irq_n's inner net rerouted as one 20 um TopMetal1 segment
net = block.findInst("u_pad_irq_n").findITerm("c2p").getNet()
if net.getWire() is not None:
    odb.dbWire_destroy(net.getWire())
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
encoder.newPath(top_metal, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 20 * units, y)
encoder.end()

# A second pin for bist_done in the middle of the core
bterm = block.findBTerm("bist_done")
bpin = odb.dbBPin_create(bterm)
odb.dbBox_create(bpin, top_metal, x, y + 10 * units, x + 4 * units, y + 14 * units)
bpin.setPlacementStatus("PLACED")

odb.write_db(database, args.out)
print(f"raise_signal: {net.getName()} and a bist_done pin on TopMetal1")
