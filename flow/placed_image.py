# ============================================================================
# placed_image.py
# Picture of the placed or routed chip, coloured by unit
# ============================================================================
#
# openroad -python -exit flow/placed_image.py --odb PLACED.odb --png OUT.png [--grid]

import argparse
import re
import struct
import zlib

import odb

UNITS = [
    (r"u_modem_if|u_modem_clk_mux|u_modem_rst_sync", (230, 120, 40)),
    (r"u_deframer", (240, 200, 40)),
    (r"u_es_ctrl", (60, 170, 80)),
    (r"gen_bank", (200, 60, 60)),
    (r"u_dpll", (150, 90, 200)),
    (r"gen_nco", (40, 160, 200)),
    (r"u_spi|u_regs", (220, 110, 170)),
    (r"u_bist", (120, 120, 40)),
    (r"scan_", (255, 255, 255)),
]
BACKGROUND = (20, 20, 28)
CORE = (36, 36, 48)
OTHER = (150, 150, 150)
MACRO = (70, 90, 150)
PAD = (110, 110, 110)
REGION = (255, 80, 80)
CLOCK = (255, 255, 190)
GRID = {"TopMetal1": (72, 72, 92), "TopMetal2": (72, 72, 92), "Metal5": (110, 130, 190)}
GRID_RING = (200, 200, 210)
# Spare cell groups and the revision pairs, drawn last and at least 7 pixels
# wide so that they show at this scale
SPARE = (255, 40, 255)
REVISION = (120, 255, 120)
MARK_PIXELS = 7
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--height", type=int, default=900)
    parser.add_argument("--grid", action="store_true", help="draw the supply stripes and rings")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = args.height / die.dy()
    width = int(die.dx() * scale) + 1
    height = args.height + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        x1 = max(0, int((box.xMin() - die.xMin()) * scale))
        x2 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y1 = max(0, int((die.yMax() - box.yMax()) * scale))
        y2 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(y1, y2 + 1):
            for x in range(x1, x2 + 1):
                if outline and x1 < x < x2 and y1 < y < y2:
                    continue
                index = 3 * (y * width + x)
                pixels[index:index + 3] = bytes(colour)

    fill(block.getCoreArea(), CORE)
    # Top-metal stripes go under the cells, so that they show in the
    # channels, and the rings and the SRAMs' Metal5 stripes go on top.
    over = []
    if args.grid:
        drawn = 0
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        continue
                    layer = shape.getTechLayer().getName()
                    if layer not in GRID:
                        continue
                    if shape.getWireShapeType() == "RING" or layer == "Metal5":
                        over.append(shape)
                    else:
                        fill(shape, GRID[layer])
                    drawn += 1
        if drawn == 0:
            raise SystemExit(f"placed_image: {args.odb} has no supply stripes on {', '.join(GRID)}")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.getType() in PHYSICAL or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif master.isPad() or master.getType().startswith("PAD"):
            fill(inst.getBBox(), PAD)
        elif master.isCore():
            colour = OTHER
            if name.startswith(("clkbuf", "clkload")) or "eco_clkbuf" in name:
                fill(inst.getBBox(), CLOCK)
                continue
            for pattern, unit_colour in UNITS:
                if re.search(pattern, name):
                    colour = unit_colour
                    break
            fill(inst.getBBox(), colour)
    marks = {}
    for inst in block.getInsts():
        name = inst.getName()
        match = re.match(r"(spare_[0-9]+|rev_pair)_", name)
        if not match:
            continue
        box = inst.getBBox()
        old = marks.get(match.group(1))
        marks[match.group(1)] = box if old is None else odb.Rect(min(old.xMin(), box.xMin()), min(old.yMin(), box.yMin()),
                                                                  max(old.xMax(), box.xMax()), max(old.yMax(), box.yMax()))
    for key, box in sorted(marks.items()):
        grow = int(max(0, MARK_PIXELS / scale - box.dx()) / 2), int(max(0, MARK_PIXELS / scale - box.dy()) / 2)
        fill(odb.Rect(box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[0], box.yMax() + grow[1]),
             REVISION if key == "rev_pair" else SPARE)
    for shape in over:
        fill(shape, GRID[shape.getTechLayer().getName()] if shape.getWireShapeType() != "RING" else GRID_RING)
    for region in block.getRegions():
        for box in region.getBoundaries():
            fill(box, REGION, outline=True)
    png(args.png, width, height, pixels)
    print(f"placed_image: {args.png}, {width} x {height}")


if __name__ == "__main__":
    main()
