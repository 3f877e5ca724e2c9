#!/usr/bin/env python3
# ============================================================================
# break_capture.py
# Database copy with a far capture register and a mux
# ============================================================================
#
# openroad -python -exit tests/post_route/break_capture.py --odb IN.odb --out OUT.odb

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None:
    print(f"break_capture: cannot read {args.odb}")
    sys.exit(1)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def find(pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getName())]
    if len(found) != 1:
        print(f"break_capture: {len(found)} cells match {pattern}")
        sys.exit(1)
    return found[0]


# Bank 3 faces north, so its bit 7 capture register moves 100 um further north.
capture = find(r"u_core/gen_bank\\\[3\\\]\.u_bank/rd_data\\\[7\\\]\$_\w+")
x, y = capture.getLocation()
capture.setLocation(x, y + int(100 * scale))
print(f"break_capture: {capture.getName()} moved 100 um north")

# A mux on test_mode between bank 5's pin_addr_q[0] and its macro pin
macro = find(r"u_core/gen_bank\\\[5\\\]\.u_bank/u_sram/u_macro")
pin = macro.findITerm("A_ADDR[0]")
register_net = pin.getNet()
test_mode = [inst for inst in block.getInsts() if inst.getName() == "u_pad_test_mode"]
select = test_mode[0].findITerm("p2c").getNet() if test_mode else None
if select is None:
    print("break_capture: no test_mode pad")
    sys.exit(1)
mux = odb.dbInst_create(block, database.findMaster("sg13g2_mux2_1"), "scan_out_mux_bank5")
mux_net = odb.dbNet_create(block, "scan_out_mux_bank5_x")
pin.disconnect()
mux.findITerm("A0").connect(register_net)
mux.findITerm("A1").connect(register_net)
mux.findITerm("S").connect(select)
mux.findITerm("X").connect(mux_net)
pin.connect(mux_net)
mx, my = macro.getLocation()
mux.setLocation(mx, my - int(20 * scale))
mux.setPlacementStatus("PLACED")
print(f"break_capture: {mux.getName()} drives bank 5 A_ADDR[0]")

odb.write_db(database, args.out)
