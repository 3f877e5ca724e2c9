#!/usr/bin/env python3
# ============================================================================
# finish_gds.py
# Seal ring and density fill for the streamed chip
# ============================================================================
#
# Run with a Python that has the klayout module:
#   $PYTHON_EXE flow/finish_gds.py --input 6_final.gds --output 6_final_sealed.gds --work DIR
# After a metal-only ECO, --base-fill and --redraw keep the released fill
# (see copy_fill).

import argparse
import collections
import os
import subprocess
import sys
import time

import klayout.db as db

KIT             = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
KIT_KLAYOUT     = os.path.join(KIT, "libs.tech", "klayout")
SEALRING        = os.path.join(KIT_KLAYOUT, "tech", "scripts", "sealring.py")

FILL_DATATYPE   = 22
NOFILL_DATATYPE = 23
TEXT_DATATYPE   = 25
EDGESEAL        = (39, 0)
DIE_OUTLINE     = (189, 4)
NO_METAL_FILL   = (160, 0)
TRANS           = (26, 0)

# Fill stops this far inside the seal ring's inner edge, beyond the 4.9 um
# that Seal.b asks of drawn Activ.
SEAL_MARGIN   = 6.0

# Fill is placed one pass at a time over tiles of this size, and each pass
# keeps clear of the fill that earlier passes left.
TILE          = 252.0

# No fill over the pad ring, nor over the macros on the layers below. The
# I/O fillers and corners are opened on a layer whose masters hold no shape
# of it at all, and the macros keep only the fill space around them.
PAD_MASTERS   = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
RING_MASTERS  = ("sg13g2_Filler", "sg13g2_Corner")
MACRO_MASTERS = ("RM_IHPSG13_",)
PAD_SPACE     = 3.0

# ============================================================================
# Fill patterns
# ============================================================================

# Metal fill keeps 0.5 um from drawn metal and from other fill (MFil.c and
# MFil.b ask 0.42), and 1.0 um from TRANS (MFil.d). Metal1 is filled with
# bars between the rails of each cell row, 0.5 um from them, since filler
# cells hold nothing else and squares on a free grid rarely fit there. The
# top metals take 6 um squares, 3 um from drawn metal and from each other,
# and 4.9 um from TRANS (TM1Fil, TM2Fil).
#
# A pass is its placement, its box at the pattern origin, its pitch in x and
# y, and its space to drawn metal. A "die" or "rows" pass puts its boxes on
# one grid from the die's or the rows' origin. A "fit" pass lets the kit's
# fill engine align the pattern to each free polygon on its own, so that
# slots between routes take a full column of bars. r07 read 32.7 % of Metal2
# on the die grid, and a 100 um square of its core logic had 30 % of its
# area free for 1 um fill but only 6 % filled. Metal2 fits 4 um squares at
# 69 %, under the 75 % window limit even over open ground, then bars along
# and across the routes, then squares at the width limit (MFil.a1). A die
# that is mostly open ground comes near the 60 % global maximum (M2.k): the
# unfilled test die reads 59.3 %.
ROW_HEIGHT    = 3.78
METAL_LAYERS  = {
    # layer       GDS  gap  TRANS  passes
    "Metal1":    (8,   0.6, 1.0,  [("rows", (0.0, 0.72, 4.0, 3.06), 4.6, 3.78, 0.5),
                                   ("die",  (0.0, 0.0, 1.2, 1.2),   2.4, 2.4,  1.0)]),
    "Metal2":    (10,  0.5, 1.0,  [("fit",  (0.0, 0.0, 4.0, 4.0),   4.8, 4.8,  0.5),
                                   ("fit",  (0.0, 0.0, 1.0, 4.0),   1.5, 4.5,  0.5),
                                   ("fit",  (0.0, 0.0, 4.0, 1.0),   4.5, 1.5,  0.5),
                                   ("fit",  (0.0, 0.0, 1.0, 1.0),   1.5, 1.5,  0.5)]),
    "Metal3":    (30,  0.5, 1.0,  [("die",  (0.0, 0.0, 3.0, 3.0),   4.2, 4.2,  0.5),
                                   ("die",  (0.0, 0.0, 1.2, 1.2),   1.8, 1.8,  0.5),
                                   ("die",  (0.0, 0.0, 1.0, 1.0),   1.5, 1.5,  0.5)]),
    "Metal4":    (50,  0.5, 1.0,  [("die",  (0.0, 0.0, 3.0, 3.0),   4.2, 4.2,  0.5),
                                   ("die",  (0.0, 0.0, 1.2, 1.2),   1.8, 1.8,  0.5),
                                   ("die",  (0.0, 0.0, 1.0, 1.0),   1.5, 1.5,  0.5)]),
    "Metal5":    (67,  0.5, 1.0,  [("die",  (0.0, 0.0, 3.0, 3.0),   4.2, 4.2,  0.5),
                                   ("die",  (0.0, 0.0, 1.2, 1.2),   1.8, 1.8,  0.5),
                                   ("die",  (0.0, 0.0, 1.0, 1.0),   1.5, 1.5,  0.5)]),
    "TopMetal1": (126, 3.0, 4.9,  [("die",  (0.0, 0.0, 6.0, 6.0),   9.0, 9.0,  3.0)]),
    "TopMetal2": (134, 3.0, 4.9,  [("die",  (0.0, 0.0, 6.0, 6.0),   9.0, 9.0,  3.0)]),
}
# The macros obstruct these layers.
MACRO_LAYERS  = ("Metal1", "Metal2", "Metal3", "Metal4")

# Metal fill is redrawn this far around a metal-only ECO's changed wiring
# on each layer, beyond the widest fill box and its space to drawn metal.
REDRAW_MARGIN = 10.0

# Activ and GatPoly fill after the kit's Magic fill style, a GatPoly bar
# across each Activ square with 0.2 um end caps (GFil.j asks 0.18), but at
# a closer pitch and with a wider bar, since the pad ring and the filler
# rows leave little room for it. Units keep 1.1 um from every cell outline
# (GFil.d, GFil.e, AFil.c) and from drawn Activ and GatPoly outside cells.
FRONT_SPACE   = 1.1
FRONT_PASSES  = [
    # pitch  Activ box               GatPoly box
    (6.3,    (0.2, 0.0, 4.8, 5.0),   (0.0, 0.5, 5.0, 4.5)),
    (3.6,    (0.2, 0.0, 2.2, 2.4),   (0.0, 0.3, 2.4, 2.1)),
]
ACTIV         = 1
GATPOLY       = 5


# ============================================================================
# Layout access
# ============================================================================

def um(value):
    return int(round(value * 1000))


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


def drawn_indices(layout, layer):
    """Every datatype of a layer except fill, no-fill and text."""
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer
            and layout.get_info(index).datatype not in (FILL_DATATYPE, NOFILL_DATATYPE, TEXT_DATATYPE)]


def shapes_near(layout, cell, indices, box):
    region = db.Region()
    for index in indices:
        region.insert(cell.begin_shapes_rec_overlapping(index, box))
    return region


def instance_outlines(cell, box, prefixes=None):
    region = db.Region()
    for instance in cell.each_overlapping_inst(box):
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if prefixes is None or name.startswith(prefixes):
            region.insert(instance.bbox())
    return region


def fail(message):
    print(f"finish_gds: ERROR {message}")
    sys.exit(1)


# ============================================================================
# Seal ring
# ============================================================================

def make_seal_ring(die, work):
    """The kit's seal ring PCell, sized to the die, written to its own GDS."""
    output = os.path.join(work, "sealring.gds")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KIT_KLAYOUT)
    # sealring.py hands its width to the PCell's w, which runs along y, and
    # its height to l, along x, so the die height goes in as the width.
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", SEALRING,
               "-rd", f"width={die.height() / 1000:.3f}",
               "-rd", f"height={die.width() / 1000:.3f}",
               "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    with open(os.path.join(work, "sealring.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(output):
        fail(f"sealring.py stopped with status {result.returncode}, see {work}/sealring.log")

    seal = db.Layout()
    seal.read(output)
    if len(seal.top_cells()) != 1:
        fail("the seal ring GDS has more than one top cell")
    if seal.top_cell().bbox() != die:
        fail(f"seal ring spans {seal.top_cell().bbox()}, the die is {die}")
    return seal


def merge_flat(target, top, source):
    """Every shape of the source's top cell, flattened into the target's top."""
    source_top = source.top_cell()
    count = 0
    for index in source.layer_indexes():
        info = source.get_info(index)
        destination = top.shapes(layer_index(target, info.layer, info.datatype))
        iterator = source_top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                destination.insert(shape.text.transformed(iterator.trans()))
            else:
                destination.insert(shape.polygon.transformed(iterator.trans()))
            count += 1
            iterator.next()
    return count


# ============================================================================
# Fill
# ============================================================================

def grid_sites(tile, origin, box, pitch_x, pitch_y):
    """Boxes of a grid from origin whose own origin lies in this tile."""
    step_x, step_y = um(pitch_x), um(pitch_y)
    first_x = origin.x + -(-(tile.left - origin.x) // step_x) * step_x
    first_y = origin.y + -(-(tile.bottom - origin.y) // step_y) * step_y
    sites = []
    for x in range(first_x, tile.right, step_x):
        for y in range(first_y, tile.top, step_y):
            sites.append(box.moved(x, y))
    return sites


def tiles(area):
    size = um(TILE)
    for x in range(area.left, area.right, size):
        for y in range(area.bottom, area.top, size):
            yield db.Box(x, y, min(x + size, area.right), min(y + size, area.top))


def row_origin(top):
    """Origin of the cell rows, from the most common phase of the cells."""
    phases = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not name.startswith(PAD_MASTERS):
            phases[instance.trans.disp.y % um(ROW_HEIGHT)] += 1
    if not phases:
        return db.Point(0, 0)
    return db.Point(0, phases.most_common(1)[0][0])


def open_ring_masters(layout, top, layer):
    """I/O filler and corner masters without a single shape on the layer."""
    indices = [index for index in layout.layer_indexes() if layout.get_info(index).layer == layer]
    masters = {instance.cell for instance in top.each_inst() if instance.cell.name.startswith(RING_MASTERS)}
    return sorted(cell.name for cell in masters
                  if all(cell.begin_shapes_rec(index).at_end() for index in indices))


def metal_keepout(layout, top, die, name):
    """Pad ring and macro area closed to fill on one metal."""
    layer, _, _, passes = METAL_LAYERS[name]
    space = min(pass_[4] for pass_ in passes)
    open_masters = tuple(open_ring_masters(layout, top, layer))
    closed = db.Region()
    opened = db.Region()
    for instance in top.each_overlapping_inst(die):
        cell_name = instance.cell.name
        if cell_name in open_masters:
            opened.insert(instance.bbox())
        elif cell_name.startswith(PAD_MASTERS):
            closed.insert(instance.bbox())
    closed.merge()
    opened.merge()

    # Within an open filler the pads next to it keep only the fill space,
    # so that a 10 um filler between two pads is not lost to the 3 um margin.
    keepout = closed.sized(um(PAD_SPACE)) - (opened - closed.sized(um(space)))
    if name in MACRO_LAYERS:
        keepout += instance_outlines(top, die, MACRO_MASTERS).merged().sized(um(space))
    return keepout.merged(), open_masters


def fill_pattern(layout, layer, box):
    cell = layout.create_cell(f"fill_{layer}_{box.width()}x{box.height()}")
    cell.shapes(layer_index(layout, layer, FILL_DATATYPE)).insert(box)
    return cell


def fill_metal(layout, top, zone, keepout, rows, name):
    layer, gap, trans_space, passes = METAL_LAYERS[name]
    indices = drawn_indices(layout, layer)
    blocking = [index for index in (layout.find_layer(layer, NOFILL_DATATYPE),
                                    layout.find_layer(*NO_METAL_FILL)) if index is not None]
    trans = [index for index in (layout.find_layer(*TRANS),) if index is not None]
    fill_index = layer_index(layout, layer, FILL_DATATYPE)
    target = top.shapes(fill_index)
    scratch = layout.create_cell(f"fill_{layer}_scratch")
    placed = 0
    for grid, box, pitch_x, pitch_y, space in passes:
        origin = rows if grid == "rows" else db.Point(0, 0)
        footprint = db.Box(*[um(value) for value in box])
        pattern = fill_pattern(layout, layer, footprint) if grid == "fit" else None
        reach = um(max(space, gap, trans_space) + max(box[2] - box[0], box[3] - box[1]))
        for tile in tiles(zone.bbox()):
            window = tile.enlarged(reach, reach)
            # A zone of scattered areas leaves most tiles empty.
            if (zone & db.Region(window)).is_empty():
                continue
            drawn = shapes_near(layout, top, indices, window).merged()
            fill_near = shapes_near(layout, top, [fill_index], window)
            if grid == "fit":
                # A fitted box only has to lie inside the free area, so it
                # may stand exactly at each space.
                free = (zone & db.Region(tile)) - keepout
                free -= drawn.sized(um(space))
                free -= fill_near.sized(um(gap))
                free -= shapes_near(layout, top, trans, window).sized(um(trans_space))
                free -= shapes_near(layout, top, blocking, window)
                if free.is_empty():
                    continue
                scratch.fill_region(free, pattern.cell_index(), footprint,
                                    db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)), None)
                fill = db.Region(scratch.begin_shapes_rec(fill_index))

                # Each free polygon gets its own alignment, so boxes of two
                # polygons that meet at a corner may stand closer than the
                # gap. One box of each such pair is dropped.
                close = fill.space_check(um(gap))
                if not close.is_empty():
                    fill -= fill.interacting(close.first_edges())
            else:
                # Sizing one unit short of each space lets fill stand exactly
                # at it, since a touching site counts as blocked. Merging
                # ahead of sizing and selection is several times faster.
                blocked = drawn.sized(um(space) - 1)
                blocked += fill_near.sized(um(gap) - 1)
                blocked += shapes_near(layout, top, trans, window).sized(um(trans_space) - 1)
                blocked += shapes_near(layout, top, blocking, window)
                blocked += db.Region(window) - zone
                blocked += keepout & db.Region(window)
                blocked.merge()
                sites = db.Region(grid_sites(tile, origin, footprint, pitch_x, pitch_y))
                fill = sites.not_interacting(blocked)
            target.insert(fill)
            placed += fill.count()
            # The region reads the scratch cell lazily, so it is cleared
            # only once the fill has been copied.
            scratch.clear_insts()
        if pattern is not None:
            layout.delete_cell(pattern.cell_index())
    layout.delete_cell(scratch.cell_index())
    return placed


def fill_front(layout, top, zone, pads):
    """Activ and GatPoly fill away from every cell."""
    activ_index = layer_index(layout, ACTIV, FILL_DATATYPE)
    poly_index = layer_index(layout, GATPOLY, FILL_DATATYPE)
    drawn = [index for index in (layout.find_layer(ACTIV, 0), layout.find_layer(GATPOLY, 0))
             if index is not None]
    blocking = [index for index in (layout.find_layer(ACTIV, NOFILL_DATATYPE),
                                    layout.find_layer(GATPOLY, NOFILL_DATATYPE),
                                    layout.find_layer(*TRANS)) if index is not None]
    placed = 0
    for pitch, activ_box, poly_box in FRONT_PASSES:
        activ = db.Box(*[um(value) for value in activ_box])
        poly = db.Box(*[um(value) for value in poly_box])
        footprint = activ + poly
        reach = um(FRONT_SPACE) + max(footprint.width(), footprint.height())
        for tile in tiles(zone.bbox()):
            window = tile.enlarged(reach, reach)
            blocked = instance_outlines(top, window).merged().sized(um(FRONT_SPACE))
            for index in drawn + [activ_index, poly_index]:
                near = db.Region([shape.polygon for shape in top.shapes(index).each_overlapping(window)])
                blocked += near.sized(um(FRONT_SPACE))
            blocked += shapes_near(layout, top, blocking, window)
            blocked += db.Region(window) - zone
            blocked += pads & db.Region(window)
            blocked.merge()
            sites = db.Region(grid_sites(tile, db.Point(0, 0), footprint, pitch, pitch))
            units = sites.not_interacting(blocked)
            for unit in units.each():
                origin = unit.bbox().p1 - footprint.p1
                top.shapes(activ_index).insert(activ.moved(origin))
                top.shapes(poly_index).insert(poly.moved(origin))
            placed += units.count()
    return placed


# ============================================================================
# Fill of the released base
# ============================================================================

def read_areas(path, layout):
    """Boxes of changed wiring by layer, one LAYER X1 Y1 X2 Y2 line each in
    um. Lines of cut layers are read and left out."""
    areas = collections.defaultdict(db.Region)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number}: not LAYER X1 Y1 X2 Y2: {line!r}")
        if fields[0] in METAL_LAYERS:
            areas[fields[0]].insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    if not areas:
        fail(f"{path} holds no area on a metal layer")
    return {name: region.merged().sized(um(REDRAW_MARGIN)) for name, region in areas.items()}


def copy_fill(layout, top, base_path, areas, die):
    """Fill of the released base, less the metal fill near changed wiring.
    Activ and GatPoly fill, and the fill of each metal without a change, is
    copied whole; elsewhere the metal fill that touches the areas is left
    out, and the area that it leaves is returned for new fill."""
    base = db.Layout()
    base.read(base_path)
    tops = [cell.name for cell in base.top_cells()]
    if tops != [top.name]:
        fail(f"{base_path}: top cells {tops}, expected only {top.name}")
    base_top = base.cell(top.name)
    outline = base.find_layer(*DIE_OUTLINE)
    if outline is None or base_top.shapes(outline).size() != 1 or next(base_top.shapes(outline).each()).bbox() != die:
        fail(f"{base_path} has another die outline than the input")
    copied = {}
    redraw = {}
    for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + [
            (metal, METAL_LAYERS[metal][0]) for metal in METAL_LAYERS]:
        index = base.find_layer(layer, FILL_DATATYPE)
        fill = db.Region(base_top.shapes(index)) if index is not None else db.Region()
        if fill.is_empty():
            fail(f"{base_path} holds no fill on {name}")
        if name in METAL_LAYERS:
            area = areas.get(name, db.Region())
            removed = fill.interacting(area)
            fill -= removed
            redraw[name] = (area + db.Region([box.bbox() for box in removed.each()])).merged()
        top.shapes(layer_index(layout, layer, FILL_DATATYPE)).insert(fill)
        copied[name] = fill.count()
    return copied, redraw


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Add the seal ring and density fill to a chip GDS")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="cru_chip")
    parser.add_argument("--work", required=True)
    parser.add_argument("--crop", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="fill only inside this box (um), for trials of the patterns")
    parser.add_argument("--base-fill", metavar="GDS",
                        help="finished GDS of the released base, whose fill is kept (with --redraw)")
    parser.add_argument("--redraw", metavar="AREAS",
                        help="boxes of changed wiring (LAYER X1 Y1 X2 Y2 in um), around which metal fill "
                             "is redrawn on their layer")
    args = parser.parse_args()
    if bool(args.base_fill) != bool(args.redraw):
        parser.error("--base-fill and --redraw go together")

    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    if layout.dbu != 0.001:
        fail(f"database unit {layout.dbu}, expected 0.001")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    for layer in [ACTIV, GATPOLY] + [layer for layer, *_ in METAL_LAYERS.values()]:
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is not None and not top.shapes(index).is_empty():
            fail(f"layer {layer}/{FILL_DATATYPE} of {args.top} already holds fill")
    if layout.find_layer(*EDGESEAL) is not None:
        fail("the input already holds an EdgeSeal layer")

    # The stream writes the DEF's die area as the top cell's outline
    outline = layout.find_layer(*DIE_OUTLINE)
    if outline is None or top.shapes(outline).size() != 1:
        fail(f"{args.top} has no single die outline on {DIE_OUTLINE[0]}/{DIE_OUTLINE[1]}")
    die = next(top.shapes(outline).each()).bbox()
    if top.bbox() != die:
        fail(f"shapes reach {top.bbox().to_dtype(layout.dbu)}, outside the die {die.to_dtype(layout.dbu)}")
    print(f"finish_gds: {args.input}, top {args.top}, die {die.to_dtype(layout.dbu)}")

    # Seal ring
    seal = make_seal_ring(die, args.work)
    shapes = merge_flat(layout, top, seal)
    inner = db.Region(seal.top_cell().begin_shapes_rec(seal.find_layer(*EDGESEAL))).holes()
    if inner.count() != 1:
        fail(f"the seal ring has {inner.count()} inner outlines, expected one")
    zone = inner.sized(-um(SEAL_MARGIN))
    if args.crop:
        zone &= db.Region(db.DBox(*args.crop).to_itype(layout.dbu))
    print(f"finish_gds: seal ring of {shapes} shapes, fill inside {zone.bbox().to_dtype(layout.dbu)}"
          f" ({time.time() - start:.0f} s)")

    # Pad ring keep-out of the front end
    pads = instance_outlines(top, die, PAD_MASTERS).sized(um(PAD_SPACE))
    pads.merge()

    # Fill of the released base
    redraw = None
    if args.base_fill:
        areas = read_areas(args.redraw, layout)
        copied, redraw = copy_fill(layout, top, args.base_fill, areas, die)
        for name, count in copied.items():
            print(f"finish_gds: {name:9s} {count:9d} fill shapes of {args.base_fill}")

    # Metal fill
    rows = row_origin(top)
    print(f"finish_gds: cell rows start at y = {rows.y * layout.dbu:.3f} um plus multiples of {ROW_HEIGHT} um")
    for name in METAL_LAYERS:
        layer_zone = zone if redraw is None else zone & redraw[name]
        if layer_zone.is_empty():
            print(f"finish_gds: {name:9s} no changed wiring, the released fill stays")
            continue
        keepout, open_masters = metal_keepout(layout, top, die, name)
        if open_masters:
            print(f"finish_gds: {name:9s} open over {', '.join(open_masters)}")
        count = fill_metal(layout, top, layer_zone, keepout, rows, name)
        print(f"finish_gds: {name:9s} {count:9d} fill shapes ({time.time() - start:.0f} s)")

    # Activ and GatPoly fill
    if redraw is None:
        count = fill_front(layout, top, zone, pads)
        print(f"finish_gds: Activ and GatPoly {count} fill units ({time.time() - start:.0f} s)")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    print(f"finish_gds: wrote {args.output} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
