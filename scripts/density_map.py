#!/usr/bin/env python3
# ============================================================================
# density_map.py
# Metal coverage of a sealed GDS by region and window
# ============================================================================
#
#   $PYTHON_EXE scripts/density_map.py --gds 6_final_sealed.gds --top cru_chip

import argparse
import json
import multiprocessing
import os
import sys

import klayout.db as db

KIT_KLAYOUT   = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
RULES_DEFAULT = os.path.join(KIT_KLAYOUT, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
RULES_TECH    = os.path.join(KIT_KLAYOUT, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

DRAWN         = 0
FILL          = 22
SLIT          = 24
PR_BOUNDARY   = (189, 0)
SEAL_BOUNDARY = (39, 4)
EDGESEAL      = (39, 0)

# Global rule names and limit keys of the density deck, and the window
# rules, which it applies to Metal1 to Metal5 only
METALS = [
    # name        GDS  global min, max      window min, max
    ("Metal2",    10,  ("M2.j", "Mn_j"),    ("M2.k", "Mn_k"),    ("M2Fil.h", "MFil_h"), ("M2Fil.k", "MFil_k")),
    ("Metal1",    8,   ("M1.j", "M1_j"),    ("M1.k", "M1_k"),    ("M1Fil.h", "MFil_h"), ("M1Fil.k", "MFil_k")),
    ("Metal3",    30,  ("M3.j", "Mn_j"),    ("M3.k", "Mn_k"),    ("M3Fil.h", "MFil_h"), ("M3Fil.k", "MFil_k")),
    ("Metal4",    50,  ("M4.j", "Mn_j"),    ("M4.k", "Mn_k"),    ("M4Fil.h", "MFil_h"), ("M4Fil.k", "MFil_k")),
    ("Metal5",    67,  ("M5.j", "Mn_j"),    ("M5.k", "Mn_k"),    ("M5Fil.h", "MFil_h"), ("M5Fil.k", "MFil_k")),
    ("TopMetal1", 126, ("TM1.c", "TM1_c"),  ("TM1.d", "TM1_d"),  None,                  None),
    ("TopMetal2", 134, ("TM2.c", "TM2_c"),  ("TM2.d", "TM2_d"),  None,                  None),
]

PAD_MASTERS    = ("sg13g2_IOPad",)
BOND_MASTERS   = ("bondpad_",)
RING_MASTERS   = ("sg13g2_Filler", "sg13g2_Corner")
MACRO_MASTERS  = ("RM_IHPSG13_",)

# Gaps between macros narrower than this count as channels of the macro
# field, wider ones as core logic.
CHANNEL_GAP    = 150.0

REGIONS = ["seal ring zone", "bond pads", "pad cells", "I/O fillers and corners", "outer margin",
           "ring margin", "SRAM macro field", "macro channels", "core logic"]


class MapError(Exception):
    pass


# Regions of the die, set ahead of the layer workers, which inherit them
# from the forked parent: a layout read with only one metal loses the cell
# outlines that the regions come from.
PARTS = {}


def um(value):
    return int(round(value * 1000))


# ============================================================================
# Rules and geometry
# ============================================================================

def kit_rules():
    """The deck's rule values, the kit's technology file over its defaults."""
    rules = {}
    for path in (RULES_DEFAULT, RULES_TECH):
        try:
            with open(path) as handle:
                rules.update(json.load(handle)["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise MapError(f"cannot read the kit's rule values from {path}: {error}")
    return rules


def chip_boundary(layout, top):
    """The area that the deck divides by, chosen in the deck's own order."""
    for source, name in ((PR_BOUNDARY, "prBoundary"), (SEAL_BOUNDARY, "EdgeSeal.boundary")):
        index = layout.find_layer(*source)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.merged(), f"{name} {source[0]}/{source[1]}"
    return db.Region(top.bbox()), "layout extent"


def windows(chip, size, step):
    """Window boxes of the deck: a stepped grid plus top and right strips
    that end on the chip's edges; windows leaving the chip are dropped."""
    box = chip.bbox()
    count_x = max(1 + (box.width() - size) // step, 1)
    count_y = max(1 + (box.height() - size) // step, 1)
    lefts = [box.left + i * step for i in range(count_x)]
    bottoms = [box.bottom + j * step for j in range(count_y)]
    if box.width() > size + (count_x - 1) * step:
        lefts.append(box.left + max(box.width() - size, 0))
    if box.height() > size + (count_y - 1) * step:
        bottoms.append(box.bottom + max(box.height() - size, 0))
    found = []
    for bottom in bottoms:
        for left in lefts:
            window = db.Box(left, bottom, left + size, bottom + size)
            if box.contains(window.p1) and box.contains(window.p2):
                found.append(window)
    return found


def outlines(top, prefixes):
    region = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(prefixes):
            region.insert(instance.bbox())
    return region.merged()


def regions(layout, top, chip):
    """Disjoint regions of the die, each taking what earlier ones left."""
    index = layout.find_layer(*EDGESEAL)
    seal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    if seal.is_empty():
        raise MapError(f"no EdgeSeal {EDGESEAL[0]}/{EDGESEAL[1]}, so not a sealed GDS")
    sealed = seal.merged().holes() & chip
    if sealed.is_empty():
        raise MapError("the EdgeSeal ring encloses nothing")

    bond = outlines(top, BOND_MASTERS)
    pads = outlines(top, PAD_MASTERS)
    ring_cells = outlines(top, RING_MASTERS)
    macros = outlines(top, MACRO_MASTERS)
    half_gap = um(CHANNEL_GAP / 2)
    field = macros.sized(half_gap).sized(-half_gap)

    core = db.Box()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(MACRO_MASTERS) or (name.startswith("sg13g2_")
                                              and not name.startswith(PAD_MASTERS + RING_MASTERS)):
            core += instance.bbox()
    ring_box = (pads + ring_cells).bbox()

    shapes = {
        "seal ring zone":          chip - sealed,
        "bond pads":               bond,
        "pad cells":               pads,
        "I/O fillers and corners": ring_cells,
        "outer margin":            db.Region(chip.bbox()) - db.Region(ring_box),
        "ring margin":             db.Region(ring_box) - db.Region(core),
        "SRAM macro field":        macros,
        "macro channels":          field - macros,
        "core logic":              db.Region(core),
    }
    taken = db.Region()
    result = {}
    for name in REGIONS:
        result[name] = ((shapes[name] & chip) - taken).merged()
        taken = (taken + result[name]).merged()
    left = chip - taken
    if not left.is_empty():
        raise MapError(f"{left.area() * 1e-6:.1f} um2 of the chip fall in no region")
    return result


# ============================================================================
# Coverage of one metal
# ============================================================================

def read_layout(path, layers):
    options = db.LoadLayoutOptions()
    if layers is not None:
        options.layer_map = db.LayerMap()
        for number, (layer, datatype) in enumerate(layers):
            options.layer_map.map(db.LayerInfo(layer, datatype), number)
        options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise MapError(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, name):
    tops = [cell.name for cell in layout.top_cells()]
    if name not in tops:
        raise MapError(f"no top cell {name} (top cells {', '.join(tops) or 'none'})")
    return layout.cell(name)


def coverage(task):
    """Areas of one metal: whole chip, each region and each window."""
    path, top_name, name, layer, size, step = task
    try:
        layout = read_layout(path, [(layer, DRAWN), (layer, FILL), (layer, SLIT), PR_BOUNDARY, SEAL_BOUNDARY])
        top = top_cell(layout, top_name)
        chip, _ = chip_boundary(layout, top)

        indices = {datatype: layout.find_layer(layer, datatype) for datatype in (DRAWN, FILL, SLIT)}
        metal = db.Region()
        for datatype in (DRAWN, FILL):
            if indices[datatype] is not None:
                metal.insert(top.begin_shapes_rec(indices[datatype]))
        if metal.is_empty():
            raise MapError(f"no {name} shapes on {layer}/{DRAWN} or {layer}/{FILL}")
        if indices[SLIT] is not None:
            metal -= db.Region(top.begin_shapes_rec(indices[SLIT]))
        metal = (metal & chip).merged()

        result = {"chip": metal.area(), "regions": {}, "windows": []}
        for region_name, region in PARTS.items():
            result["regions"][region_name] = (metal & region).area() if not region.is_empty() else 0
        for window in windows(chip, size, step):
            result["windows"].append(metal.area(window))
        return name, result, None
    except MapError as error:
        return name, None, str(error)


# ============================================================================
# Report
# ============================================================================

def percent(part, whole):
    return 100.0 * part / whole if whole else None


def cell(value, width=9):
    return f"{'-':>{width}s}" if value is None else f"{value:{width}.2f}"


def main():
    parser = argparse.ArgumentParser(description="Map metal coverage of a sealed GDS against the kit's density rules")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="cru_chip")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.gds):
            raise MapError(f"no GDS {args.gds}")
        rules = kit_rules()
        size = um(float(rules["MFil_h_w"]))
        # The deck steps its windows by half their size.
        step = size // 2

        layout = read_layout(args.gds, None)
        top = top_cell(layout, args.top)
        chip, chip_source = chip_boundary(layout, top)
        PARTS.update(regions(layout, top, chip))
        boxes = windows(chip, size, step)
        del top, layout
    except (MapError, KeyError, ValueError) as error:
        print(f"FAIL  density map: {error}")
        return 1

    chip_area = chip.area()
    print(f"density map: {args.gds}, top {args.top}, chip {chip.bbox().to_dtype(0.001)} from {chip_source},"
          f" {chip_area * 1e-12:.3f} mm2")

    tasks = [(args.gds, args.top, name, layer, size, step) for name, layer, *_ in METALS]
    with multiprocessing.get_context("fork").Pool(max(1, min(args.threads, len(tasks)))) as pool:
        results = pool.map(coverage, tasks)
    areas = {}
    failures = []
    for name, result, error in results:
        if error:
            failures.append(f"FAIL  density map: {name}: {error}")
        else:
            areas[name] = result
    names = [name for name, *_ in METALS if name in areas]

    # Coverage by region
    print()
    print("Coverage by region, % of each region's area")
    print(f"{'region':24s} {'mm2':>7s}" + "".join(f"{name:>10s}" for name in names))
    for region_name in REGIONS:
        region_area = PARTS[region_name].area()
        print(f"{region_name:24s} {region_area * 1e-12:7.3f}"
              + "".join(" " + cell(percent(areas[name]["regions"][region_name], region_area)) for name in names))
    print(f"{'chip':24s} {chip_area * 1e-12:7.3f}"
          + "".join(" " + cell(percent(areas[name]["chip"], chip_area)) for name in names))

    # Windows
    limits = {}
    for name, _, low, high, window_low, window_high in METALS:
        limits[name] = (low[0], float(rules[low[1]]) * 100, high[0], float(rules[high[1]]) * 100,
                        window_low and (window_low[0], float(rules[window_low[1]]) * 100),
                        window_high and (window_high[0], float(rules[window_high[1]]) * 100))
    print()
    print(f"Windows of {size / 1000:g} um at a {step / 1000:g} um step, % (< under, > over the window limit)")
    print(f"{'lower left':16s}" + "".join(f"{name:>10s}" for name in names))
    for number, window in enumerate(boxes):
        line = f"{f'({window.left / 1000:g}, {window.bottom / 1000:g})':16s}"
        for name in names:
            value = percent(areas[name]["windows"][number], window.area())
            window_low, window_high = limits[name][4], limits[name][5]
            flag = " "
            if window_low and value < window_low[1]:
                flag = "<"
                failures.append(f"FAIL  {window_low[0]}: window {window.to_dtype(0.001)} {value:.2f} %"
                                f" under {window_low[1]:.2f} %")
            elif window_high and value > window_high[1]:
                flag = ">"
                failures.append(f"FAIL  {window_high[0]}: window {window.to_dtype(0.001)} {value:.2f} %"
                                f" over {window_high[1]:.2f} %")
            line += f"{value:9.2f}{flag}"
        print(line)
    for label, pick in (("lowest", min), ("highest", max)):
        line = f"{label:16s}"
        for name in names:
            values = [percent(area, box.area()) for area, box in zip(areas[name]["windows"], boxes)]
            line += f"{pick(values):9.2f} " if values else f"{'-':>9s} "
        print(line)

    # Global density
    print()
    for name in names:
        low_rule, low, high_rule, high = limits[name][:4]
        value = percent(areas[name]["chip"], chip_area)
        if value < low:
            short = (low - value) / 100 * chip_area * 1e-6
            failures.append(f"FAIL  {low_rule}: {name} {value:.2f} % under {low:.2f} %, short by {short:.0f} um2")
        elif value > high:
            excess = (value - high) / 100 * chip_area * 1e-6
            failures.append(f"FAIL  {high_rule}: {name} {value:.2f} % over {high:.2f} %, {excess:.0f} um2 too much")
        else:
            print(f"PASS  {name} {value:.2f} % within {low:.2f} to {high:.2f} %")
    for line in failures:
        print(line)
    if failures:
        print(f"density map: {len(failures)} bound(s) missed or unchecked")
        return 1
    print("density map: every layer within its global and window limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
