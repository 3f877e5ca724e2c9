# ============================================================================
# check_bond_list.py
# Bond list and ball map against the routed pad ring
# ============================================================================
#
# openroad -python -exit scripts/check_bond_list.py --odb FINAL.odb --doc doc/integration.rst

import argparse
import re
import sys

import odb

SUPPLY_NAMES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


def fail(message):
    print(f"FAIL {message}")
    return 1


def read_tables(path):
    """The first two simple tables after the bond list heading."""
    lines = open(path).read().split("\n")
    start = None
    for number, line in enumerate(lines):
        if re.match(r"^\d+ Bond list$", line.strip()):
            start = number
            break
    if start is None:
        raise SystemExit(f"check_bond_list: no 'Bond list' section in {path}")
    tables = []
    number = start
    while number < len(lines) and len(tables) < 2:
        if re.match(r"^=+(\s+=+)+$", lines[number]):
            border = lines[number]
            columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
            header_end = number + 2
            if header_end >= len(lines) or lines[header_end] != border:
                raise SystemExit(f"check_bond_list: table at line {number + 1} has no header rule")
            rows = []
            number = header_end + 1
            while number < len(lines) and lines[number] != border:
                line = lines[number]
                if line.strip():
                    cells = []
                    for index, (left, _) in enumerate(columns):
                        right = columns[index + 1][0] if index + 1 < len(columns) else len(line)
                        cells.append(line[left:right].strip())
                    rows.append((number + 1, cells))
                number += 1
            if number >= len(lines):
                raise SystemExit(f"check_bond_list: table ending after line {header_end + 1} is not closed")
            tables.append(rows)
        number += 1
    if len(tables) < 2:
        raise SystemExit(f"check_bond_list: {path} has {len(tables)} of the 2 tables of the bond list section")
    return tables


def ring_pads(block):
    """Each bonded pad with its edge, order and name, from the database."""
    die = block.getDieArea()
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                     "south": y - die.yMin(), "north": die.yMax() - y}
        edge = min(distances, key=distances.get)
        if master in SUPPLY_NAMES:
            name = inst.getName()
            label = SUPPLY_NAMES[master]
        else:
            iterm = inst.findITerm("pad")
            net = iterm.getNet() if iterm else None
            bterms = list(net.getBTerms()) if net else []
            if len(bterms) != 1:
                raise SystemExit(f"check_bond_list: pad {inst.getName()} has {len(bterms)} ports on its pad pin")
            name = bterms[0].getName()
            label = name
        pads.append({"edge": edge, "x": x, "y": y, "name": name, "label": label, "cell": master})
    for edge in ("west", "east", "north", "south"):
        members = [pad for pad in pads if pad["edge"] == edge]
        if edge in ("west", "east"):
            members.sort(key=lambda pad: -pad["y"])
        else:
            members.sort(key=lambda pad: pad["x"])
        for order, pad in enumerate(members, start=1):
            pad["order"] = order
    return pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    bond_rows, map_rows = read_tables(args.doc)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    pads = {pad["name"]: pad for pad in ring_pads(block)}

    failures = 0
    listed = {}
    balls = {}
    for line, cells in bond_rows:
        if len(cells) != 5:
            raise SystemExit(f"check_bond_list: line {line} of {args.doc} has {len(cells)} of 5 columns")
        pad_text, edge, order, ball, cell = cells
        match = re.match(r"^(?:(VDD|VSS|IOVDD|IOVSS) \(``(\S+)``\)|``(\S+)``)$", pad_text)
        if not match or not order.isdigit() or not re.match(r"^[A-HJK]([1-9]|10)$", ball):
            raise SystemExit(f"check_bond_list: line {line} of {args.doc} is not read: {' | '.join(cells)}")
        name = match.group(2) or match.group(3)
        label = match.group(1) or match.group(3)
        cell = cell.strip("`")
        if name in listed:
            failures += fail(f"{name} is listed twice (lines {listed[name]} and {line})")
            continue
        listed[name] = line
        if ball in balls:
            failures += fail(f"ball {ball} is given to {balls[ball][0]} and {label}")
        balls[ball] = (label, name)
        pad = pads.get(name)
        if pad is None:
            failures += fail(f"{name} (line {line}) has no pad in the database")
            continue
        if pad["label"] != label:
            failures += fail(f"{name} is a {pad['label']} pad in the database, {label} in the list")
        for field, listed_value in (("edge", edge), ("order", int(order)), ("cell", cell)):
            if pad[field] != listed_value:
                failures += fail(f"{name}: {field} {listed_value} in the list, {pad[field]} in the database")
    for name in sorted(set(pads) - set(listed)):
        failures += fail(f"pad {name} ({pads[name]['edge']} {pads[name]['order']}) is not in the bond list")

    # Ball map
    mapped = {}
    not_connected = 0
    for line, cells in map_rows:
        if len(cells) != 11 or not re.match(r"^[A-HJK]$", cells[0]):
            raise SystemExit(f"check_bond_list: ball map line {line} is not read: {' | '.join(cells)}")
        for column, label in enumerate(cells[1:], start=1):
            ball = f"{cells[0]}{column}"
            if label == "NC":
                not_connected += 1
                if ball in balls:
                    failures += fail(f"ball {ball} is NC in the map but bonded to {balls[ball][0]}")
                continue
            mapped[ball] = label
            if ball not in balls:
                failures += fail(f"ball {ball} holds {label} in the map but no pad in the bond list")
            elif balls[ball][0] != label:
                failures += fail(f"ball {ball}: {label} in the map, {balls[ball][0]} in the bond list")
    if len(mapped) + not_connected != 100:
        failures += fail(f"the ball map has {len(mapped) + not_connected} balls, not 100")

    counts = {edge: sum(1 for pad in pads.values() if pad["edge"] == edge) for edge in ("west", "east", "north", "south")}
    print(f"check_bond_list: {len(pads)} pads in the database ({', '.join(f'{e} {n}' for e, n in counts.items())}), "
          f"{len(listed)} in the bond list, {len(mapped)} bonded balls and {not_connected} NC in the map")
    if failures:
        print(f"check_bond_list: {failures} disagreements")
        return 1
    print("check_bond_list: bond list and ball map agree with the pad ring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
