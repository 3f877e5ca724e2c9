#!/usr/bin/env python3
# ============================================================================
# check_utilization.py
# Core utilization of a database against the floorplan window
# ============================================================================
#
# openroad -python -exit scripts/check_utilization.py --odb DATABASE.odb

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import floorplan  # noqa: E402
import odb  # noqa: E402

# Fill and decap are CORE SPACER in the kit's LEF, taps CORE WELLTAP.
LEFT_OUT_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
LEFT_OUT_NAMES = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    args = parser.parse_args()

    low, high = floorplan.read_settings(args.settings)["core"]["utilization"]

    database = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(database, args.odb) is None:
        print(f"FAIL  utilization: cannot read {args.odb}")
        sys.exit(1)
    block = database.getChip().getBlock()
    um2 = block.getDbUnitsPerMicron() ** 2

    # Areas by kind
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um2
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    left_out = 0
    spare_area = 0.0
    spare_groups = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / um2
        spare = re.match(r"spare_([0-9]+)_", inst.getName())
        if spare:
            spare_groups.add(spare.group(1))
            spare_area += area
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.isCore():
            if master.getType() in LEFT_OUT_TYPES or master.getName().startswith(LEFT_OUT_NAMES):
                left_out += 1
                continue
            cell_area += area
            cells += 1

    if core_area <= 0 or macros == 0 or cells == 0:
        print(f"FAIL  utilization: core {core_area:.0f} um2, {macros} macros, {cells} cells")
        sys.exit(1)

    percent = 100.0 * (cell_area + macro_area) / core_area
    print(f"core area            {core_area:12.0f} um2  ({core.dx() / block.getDbUnitsPerMicron():.2f} x "
          f"{core.dy() / block.getDbUnitsPerMicron():.2f} um)")
    print(f"standard cell area   {cell_area:12.0f} um2  ({cells} cells, {left_out} fill, decap and tap left out)")
    print(f"macro area           {macro_area:12.0f} um2  ({macros} macros)")
    print(f"spare cell area      {spare_area:12.0f} um2  ({len(spare_groups)} groups, "
          f"{100.0 * spare_area / cell_area:.2f} % of the standard cell area)")
    print(f"utilization          {percent:12.2f} %    (window {low:g} to {high:g} %)")

    if low <= percent <= high:
        print(f"utilization: PASS {percent:.2f}%")
        sys.exit(0)
    print(f"FAIL  utilization {percent:.2f}% outside {low:g} to {high:g}%")
    sys.exit(1)


if __name__ == "__main__":
    main()
