#!/usr/bin/env python3
# ============================================================================
# check_signal_layers.py
# Signal wires and ports against the top signal layer
# ============================================================================
#
# openroad -python -exit scripts/check_signal_layers.py --odb DATABASE.odb

import argparse
import collections
import os
import sys

import odb

SUPPLY_TYPES = ("POWER", "GROUND")


def top_level(layer):
    """Routing level of a layer, or of the upper metal of a cut layer."""
    if layer.getType() == "CUT":
        return layer.getUpperLayer().getRoutingLevel()
    return layer.getRoutingLevel()


def wire_layers(wire):
    """Routing levels that a routed wire reaches, with a count of each."""
    levels = collections.Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            levels[top_level(decoder.getLayer())] += 1
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            levels[top_level(decoder.getTechVia().getTopLayer())] += 1
        elif opcode == odb.dbWireDecoder.VIA:
            levels[top_level(decoder.getVia().getTopLayer())] += 1
        opcode = decoder.next()
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(database, args.odb) is None:
        print(f"FAIL  signal layers: cannot read {args.odb}")
        sys.exit(1)
    block = database.getChip().getBlock()
    tech = database.getTech()
    top = tech.findLayer(args.top_layer)
    if top is None:
        print(f"FAIL  signal layers: no layer {args.top_layer}")
        sys.exit(1)
    limit = top.getRoutingLevel()
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}

    # Routed and special wires of every signal net
    routed = 0
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES:
            continue
        levels = collections.Counter()
        wire = net.getWire()
        if wire is not None:
            routed += 1
            levels.update(wire_layers(wire))
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechVia().getTopLayer() if shape.isVia() and shape.getTechVia() else \
                    shape.getBlockVia().getTopLayer() if shape.isVia() else shape.getTechLayer()
                levels[top_level(layer)] += 1
        high = sorted(level for level in levels if level > limit)
        if high:
            high_wires.append(f"{net.getName()} on {', '.join(names.get(level, str(level)) for level in high)}")

    # Port shapes above the top signal layer belong on a bond pad.
    bond_pads = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
    on_bond_pads = 0
    loose_ports = []
    for bterm in block.getBTerms():
        if bterm.getNet() is None or bterm.getNet().getSigType() in SUPPLY_TYPES:
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or top_level(layer) <= limit:
                    continue
                inside = any(pad.xMin() <= box.xMin() and box.xMax() <= pad.xMax() and
                             pad.yMin() <= box.yMin() and box.yMax() <= pad.yMax() for pad in bond_pads)
                if inside:
                    on_bond_pads += 1
                else:
                    units = block.getDbUnitsPerMicron()
                    loose_ports.append(f"{bterm.getName()} on {layer.getName()} at "
                                       f"{box.xMin() / units:.1f} {box.yMin() / units:.1f} um")

    passed = failed = 0
    checks = [
        (routed > 0 and not high_wires, f"signal wires on {args.top_layer} and below",
         f"{routed} routed nets" if not high_wires else f"{len(high_wires)} nets: {'; '.join(high_wires[:4])}"),
        (not loose_ports, f"ports above {args.top_layer} only on bond pads",
         f"{on_bond_pads} on bond pads" if not loose_ports else f"{len(loose_ports)}: {'; '.join(loose_ports[:4])}"),
    ]
    for condition, name, detail in checks:
        if condition:
            passed += 1
            print(f"pass  {name}: {detail}")
        else:
            failed += 1
            print(f"FAIL  {name}: {detail}")
    print(f"signal layers: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
