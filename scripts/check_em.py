#!/usr/bin/env python3
# ============================================================================
# check_em.py
# DC current density of the supply grid against the LEF
# ============================================================================
#
# openroad -python -exit scripts/check_em.py --odb DATABASE.odb --lef TECH.lef NET.current.csv ...

import argparse
import math
import os
import sys
from collections import defaultdict

import odb

# Column names accepted for each field, in lower case
COLUMNS = {
    "layer0": ("node0 layer", "layer0", "from_layer", "layer_0"),
    "x0": ("node0 x location", "x0", "from_x", "x_0"),
    "y0": ("node0 y location", "y0", "from_y", "y_0"),
    "layer1": ("node1 layer", "layer1", "to_layer", "layer_1"),
    "x1": ("node1 x location", "x1", "to_x", "x_1"),
    "y1": ("node1 y location", "y1", "to_y", "y_1"),
    "current": ("current", "current (a)", "current_a", "i (a)", "current (ma)", "current_ma"),
}
BIN_UM = 20.0
VIA_REACH_UM = 5.0
ORIENTATIONS = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0),
}


class Failures(list):
    def add(self, message):
        self.append(message)
        if len(self) <= 20:
            print(f"FAIL  {message}")


# ============================================================================
# Technology limits
# ============================================================================

def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA/um for wires, mA per cut for vias."""
    limits = {}
    kinds = {}
    layer = None
    properties = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif words[0] == "END" and layer is not None and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                kinds[layer] = words[1]
            elif layer is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE":
                    raise ValueError(f"{path}: DCCURRENTDENSITY of {layer} is not a single average: {line.strip()}")
                limits[layer] = float(words[2])
    return limits, kinds


# ============================================================================
# Current file
# ============================================================================

def read_currents(path, failures):
    """Rows of (layer0, x0, y0, layer1, x1, y1, amperes, line number)."""
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    number = 0
    while number < len(lines) and lines[number].startswith("#"):
        number += 1
    if number >= len(lines):
        failures.add(f"{path}: no header")
        return rows
    header = [name.strip().lower() for name in lines[number].split(",")]
    index = {}
    for field, names in COLUMNS.items():
        found = [position for position, name in enumerate(header) if name in names]
        if len(found) != 1:
            failures.add(f"{path}: header '{lines[number]}' has no single column for {field}")
            return rows
        index[field] = found[0]
    scale = 1e-3 if "ma" in header[index["current"]] else 1.0

    for number, line in enumerate(lines[number + 1:], start=number + 2):
        fields = [field.strip() for field in line.split(",")]
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields")
            row = (fields[index["layer0"]], float(fields[index["x0"]]), float(fields[index["y0"]]),
                   fields[index["layer1"]], float(fields[index["x1"]]), float(fields[index["y1"]]),
                   abs(float(fields[index["current"]])) * scale, number)
            if not all(math.isfinite(value) for value in row[1:3] + row[4:7]):
                raise ValueError("not a finite number")
        except ValueError as error:
            failures.add(f"{path}:{number}: cannot parse '{line}' ({error})")
            continue
        rows.append(row)
    if not rows:
        failures.add(f"{path}: no segments")
    return rows


# ============================================================================
# Grid shapes
# ============================================================================

class Shapes:
    """Rectangles of one net by layer, with a coarse grid for point queries."""

    def __init__(self, scale):
        self.scale = scale
        self.bins = defaultdict(list)

    def add(self, layer, x1, y1, x2, y2, payload=None):
        rect = (x1, y1, x2, y2, payload)
        step = BIN_UM * self.scale
        for bx in range(int(x1 // step), int(x2 // step) + 1):
            for by in range(int(y1 // step), int(y2 // step) + 1):
                self.bins[(layer, bx, by)].append(rect)

    def at(self, layer, x, y):
        step = BIN_UM * self.scale
        return [rect for rect in self.bins.get((layer, int(x // step), int(y // step)), ())
                if rect[0] - 1 <= x <= rect[2] + 1 and rect[1] - 1 <= y <= rect[3] + 1]

    def nearest(self, layer, x, y, reach):
        """Closest rectangle within reach, or None."""
        step = BIN_UM * self.scale
        best = None
        for bx in range(int((x - reach) // step), int((x + reach) // step) + 1):
            for by in range(int((y - reach) // step), int((y + reach) // step) + 1):
                for rect in self.bins.get((layer, bx, by), ()):
                    dx = max(rect[0] - x, 0, x - rect[2])
                    dy = max(rect[1] - y, 0, y - rect[3])
                    distance = (dx * dx + dy * dy) ** 0.5
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, rect)
        return best[1] if best else None


def place(inst, box):
    a, b, c, d = ORIENTATIONS[inst.getOrient()]
    x0, y0 = inst.getOrigin()
    xs, ys = [], []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        xs.append(a * x + b * y + x0)
        ys.append(c * x + d * y + y0)
    return min(xs), min(ys), max(xs), max(ys)


def grid_shapes(block, net):
    scale = block.getDbUnitsPerMicron()
    wires = Shapes(scale)
    vias = Shapes(scale)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cuts = sum(1 for shape in via.getBoxes()
                           if shape.getTechLayer() is not None and shape.getTechLayer().getType() == "CUT")
                pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                vias.add(pair, box.xMin(), box.yMin(), box.xMax(), box.yMax(), [cuts, 0, box])
                # The via's own metal, which the analysis meshes too
                for layer in pair:
                    wires.add(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "grid")
            else:
                wires.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "grid")
    # Pin shapes of cells, macros and pads, which the analysis also meshes
    for iterm in net.getITerms():
        inst = iterm.getInst()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    wires.add(layer.getName(), *place(inst, box), "pins")
    return wires, vias


def cross_section(rect, direction):
    if direction == "x":
        return rect[3] - rect[1]
    if direction == "y":
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def segment_width(wires, layer, p0, p1):
    """Width and kind of shape that carries a segment: the widest shape that
    holds both ends, else the narrower of the widest shapes at each end. A
    slanted segment takes a shape's short side."""
    direction = "x" if p0[1] == p1[1] else "y" if p0[0] == p1[0] else "slant"
    first = wires.at(layer, *p0)
    second = wires.at(layer, *p1)
    if not first or not second:
        return None, None
    both = [rect for rect in first if rect in second]
    if both:
        return max((cross_section(rect, direction), rect[4]) for rect in both)
    return min(max((cross_section(rect, direction), rect[4]) for rect in first),
               max((cross_section(rect, direction), rect[4]) for rect in second))


def cut_layer(tech, bottom, top):
    lower = tech.findLayer(bottom)
    for layer in tech.getLayers():
        if layer.getType() == "CUT" and lower is not None and layer.getNumber() == lower.getNumber() + 1:
            return layer.getName()
    return None


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--net", help="default: the file name up to its first dot")
    parser.add_argument("currents", nargs="+")
    args = parser.parse_args()

    failures = Failures()
    limits, kinds = read_limits(args.lef)

    database = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(database, args.odb) is None:
        print(f"FAIL  em: cannot read {args.odb}")
        sys.exit(1)
    block = database.getChip().getBlock()
    tech = database.getTech()
    scale = block.getDbUnitsPerMicron()

    worst = {}
    for path in args.currents:
        if not os.path.isfile(path):
            failures.add(f"no current file {path}")
            continue
        net_name = args.net or os.path.basename(path).split(".")[0]
        net = block.findNet(net_name)
        if net is None or not net.isSpecial():
            failures.add(f"{path}: {net_name} is not a supply net of {args.odb}")
            continue
        rows = read_currents(path, failures)
        wires, vias = grid_shapes(block, net)

        # Wires: current over the width of the shape that carries it
        via_rows = []
        unmatched = 0
        for layer0, x0, y0, layer1, x1, y1, amperes, number in rows:
            p0 = (x0 * scale, y0 * scale)
            p1 = (x1 * scale, y1 * scale)
            if layer0 == layer1:
                if layer0 not in limits or kinds.get(layer0) != "ROUTING":
                    failures.add(f"{path}:{number}: layer {layer0} has no wire limit in {args.lef}")
                    continue
                width, kind = segment_width(wires, layer0, p0, p1)
                if width is None:
                    unmatched += 1
                    if unmatched <= 5:
                        failures.add(f"{path}:{number}: no {net_name} shape on {layer0} at "
                                     f"({x0}, {y0}) or ({x1}, {y1})")
                    continue
                width /= scale
                ratio = amperes * 1e3 / width / limits[layer0]
                key = (net_name, layer0, kind)
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = (ratio, f"{amperes * 1e3:.3f} mA in {width:.2f} um at ({x0}, {y0})")
            else:
                bottom, top = sorted((layer0, layer1), key=lambda name: tech.findLayer(name).getNumber()
                                     if tech.findLayer(name) else -1)
                found = {id(rect): rect for rect in vias.at((bottom, top), *p0) + vias.at((bottom, top), *p1)}
                found = list(found.values())
                # The analysis may join a via to nodes just beside it.
                if not found:
                    middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)
                    near = vias.nearest((bottom, top), *middle, VIA_REACH_UM * scale)
                    found = [near] if near else []
                if len(found) != 1:
                    unmatched += 1
                    if unmatched <= 5:
                        failures.add(f"{path}:{number}: {len(found)} {bottom}-{top} vias at ({x0}, {y0})")
                    continue
                found[0][4][1] += 1
                via_rows.append((found[0][4], bottom, top, amperes, x0, y0))

        # Vias: each resistor of an array stands for an equal share of its cuts
        for record, bottom, top, amperes, x0, y0 in via_rows:
            cuts, resistors, _ = record
            cut = cut_layer(tech, bottom, top)
            if cut is None or cut not in limits:
                failures.add(f"{path}: no cut limit between {bottom} and {top}")
                continue
            per_cut = amperes * 1e3 * resistors / cuts
            ratio = per_cut / limits[cut]
            key = (net_name, cut, "grid")
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, f"{per_cut:.3f} mA per cut, {cuts} cuts, at ({x0}, {y0})")
        if unmatched:
            failures.add(f"{path}: {unmatched} segments matched no shape of {net_name}")
        print(f"{path}: {len(rows)} segments, {len(via_rows)} via resistors, net {net_name}")

    # Worst ratio per layer. Pins are the shapes of cells, macros and pads as
    # their LEF draws them, grid the wires and vias of the net itself.
    print(f"{'net':<6} {'layer':<10} {'shapes':<6} {'limit':>12} {'worst':>7}  where")
    for (net_name, layer, kind), (ratio, where) in sorted(
            worst.items(), key=lambda item: (item[0][0], tech.findLayer(item[0][1]).getNumber(), item[0][2])):
        unit = "mA/um" if kinds.get(layer) == "ROUTING" else "mA/cut"
        print(f"{net_name:<6} {layer:<10} {kind:<6} {limits[layer]:>5g} {unit:<6} {ratio:>7.3f}  {where}")
        if ratio > 1.0:
            failures.add(f"{net_name} {layer} {kind}: {ratio:.3f} of the LEF limit, {where}")
    if not worst:
        failures.add("no segment checked")

    overall = max((value[0] for value in worst.values()), default=float("nan"))
    print(f"em: worst ratio {overall:.3f}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
