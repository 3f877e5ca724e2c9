#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================
#
# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import floorplan  # noqa: E402
import odb  # noqa: E402

TOLERANCE_UM = 2.0
MIN_SUPPLY_GAP_UM = 1.0
SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
CHAIN_BALANCE = 0.05
SIGNAL_LAYERS = ("Metal2", "Metal5")


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name}: {detail}")


# ============================================================================
# Design access
# ============================================================================

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax())]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bank_of(name):
    match = re.search(r"gen_bank\\?\[([0-9]+)\\?\]", name)
    return int(match.group(1)) if match else None


def macro_pin_side(block, inst):
    """Edge of the placed macro that holds its signal pins."""
    box = box_um(block, inst.getBBox())
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        x, y = microns(block, x), microns(block, y)
        distances = {"south": y - box[1], "north": box[3] - y, "west": x - box[0], "east": box[2] - x}
        sides.add(min(distances, key=distances.get))
    return sides


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def pad_of(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return iterm.getInst()
    return None


def inner_net(block, port, pin):
    inst = pad_of(block, port)
    if inst is None:
        return None
    return inst.findITerm(pin).getNet()


# ============================================================================
# Checks
# ============================================================================

def check_settings(check, layout, config, fastroute):
    lower = config.get("MIN_ROUTING_LAYER")
    upper = config.get("MAX_ROUTING_LAYER")
    check.expect((lower, upper) == SIGNAL_LAYERS, "routing layers in the flow settings",
                 f"MIN/MAX_ROUTING_LAYER are {lower}/{upper}, not {SIGNAL_LAYERS[0]}/{SIGNAL_LAYERS[1]}")
    with open(fastroute) as handle:
        text = handle.read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)", text)
    layers = match.group(1) if match else None
    check.expect(layers == "-".join(SIGNAL_LAYERS), "signal layers in the global router",
                 f"set_routing_layers -signal {layers}")
    channel_ok = all(90.0 <= channel["height"] <= 130.0 for channel in layout["channels"])
    check.expect(channel_ok, "bank channels in the settings",
                 ", ".join(f"{channel['height']:.1f}" for channel in layout["channels"]))


def check_macros(check, block, layout):
    master = layout["macro"]["master"]
    macros = {bank_of(inst.getName()): inst for inst in block.getInsts()
              if inst.getMaster().getName() == master}
    check.expect(sorted(macros) == list(range(8)), "eight banks found", f"banks {sorted(macros)}")

    for bank in layout["banks"]:
        inst = macros.get(bank["bank"])
        if inst is None:
            continue
        name = f"bank {bank['bank']}"
        box = box_um(block, inst.getBBox())
        check.expect(abs(box[0] - bank["x"]) <= TOLERANCE_UM and abs(box[1] - bank["y"]) <= TOLERANCE_UM,
                     f"{name} position", f"at ({box[0]:.2f}, {box[1]:.2f}), planned ({bank['x']}, {bank['y']})")
        check.expect(inst.getOrient() == bank["orientation"], f"{name} orientation",
                     f"{inst.getOrient()}, planned {bank['orientation']}")
        sides = macro_pin_side(block, inst)
        check.expect(sides == {bank["pins"]}, f"{name} pins face its channel",
                     f"pins on {sorted(sides)}, planned {bank['pins']}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed",
                     inst.getPlacementStatus())

    # Channels between the rows as placed
    boxes = {bank: box_um(block, inst.getBBox()) for bank, inst in macros.items()}
    for pair in range(2):
        upper = [boxes[b] for b in (4 * pair, 4 * pair + 1) if b in boxes]
        lower = [boxes[b] for b in (4 * pair + 2, 4 * pair + 3) if b in boxes]
        if upper and lower:
            height = min(box[1] for box in upper) - max(box[3] for box in lower)
            planned = layout["channels"][pair]["height"]
            check.expect(abs(height - planned) <= TOLERANCE_UM, f"channel {pair + 1} height",
                         f"{height:.1f} um, planned {planned:.1f} um")
    return macros


def check_keepouts(check, block, layout, macros):
    halo_x, halo_y = layout["macro"]["halo"]
    keepouts = []
    for inst in macros.values():
        box = box_um(block, inst.getBBox())
        keepouts.append([box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y])
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or not inst.isPlaced():
            continue
        if master.getName().startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        box = box_um(block, inst.getBBox())
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(inst.getName())
    check.expect(not intruders, "macro keep-outs clear", f"{len(intruders)} cells, e.g. {intruders[:3]}")


def check_utilization(check, block, layout):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getName().startswith(("sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            continue
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / core_area
    low, high = layout["utilization"]
    check.expect(low <= percent <= high, "core utilization", f"{percent:.1f}%, target {low} to {high}%")
    print(f"note  utilization {percent:.1f}% of {core_area / 1e6:.3f} mm2")


def check_pads(check, block, layout):
    die = box_um(block, block.getDieArea())
    misplaced = []
    for edge, entries in layout["pads"].items():
        for entry in entries:
            inst = pad_of(block, entry["name"]) if entry["kind"] == "signal" else block.findInst(entry["name"])
            if inst is None:
                misplaced.append(f"{entry['name']} missing")
                continue
            box = box_um(block, inst.getBBox())
            nearest = min({"west": box[0] - die[0], "east": die[2] - box[2],
                           "south": box[1] - die[1], "north": die[3] - box[3]}.items(), key=lambda item: item[1])[0]
            start = box[1] if edge in ("east", "west") else box[0]
            if nearest != edge or abs(start - entry["start"]) > TOLERANCE_UM:
                misplaced.append(f"{entry['name']} on {nearest} at {start:.1f}")
    check.expect(not misplaced, "pads on their edges in order", "; ".join(misplaced[:4]))


def check_supply_gaps(check, block):
    """An I/O filler between each supply pad and its neighbours on the ring."""
    die = box_um(block, block.getDieArea())
    edges = {"west": [], "east": [], "south": [], "north": []}
    fillers = {"west": [], "east": [], "south": [], "north": []}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.startswith(("sg13g2_IOPad", "sg13g2_Filler")):
            continue
        box = box_um(block, inst.getBBox())
        edge = min({"west": box[0] - die[0], "east": die[2] - box[2],
                    "south": box[1] - die[1], "north": die[3] - box[3]}.items(), key=lambda item: item[1])[0]
        span = (box[1], box[3]) if edge in ("east", "west") else (box[0], box[2])
        (edges if name.startswith("sg13g2_IOPad") else fillers)[edge].append((span, inst.getName(), name))

    # The kit's supply pads break Cnt.b and TV2.b where they abut another pad.
    close = []
    for edge, pads in edges.items():
        pads.sort()
        for (first, first_name, first_master), (second, second_name, second_master) in zip(pads, pads[1:]):
            if first_master not in SUPPLY_PADS and second_master not in SUPPLY_PADS:
                continue
            gap = second[0] - first[1]
            filled = any(span[0] >= first[1] - 1e-3 and span[1] <= second[0] + 1e-3 for span, _, _ in fillers[edge])
            if gap < MIN_SUPPLY_GAP_UM - 1e-3 or not filled:
                close.append(f"{first_name} and {second_name} {gap:.2f} um apart on the {edge}")
    check.expect(not close, "supply pads apart from their neighbours", "; ".join(close[:4]))


def check_regions(check, block, layout, macros):
    """Pin registers and read capture by name, so any later stage can be held to it."""
    limit = layout["region_limit"]
    registers = "|".join(floorplan.glob_to_regex(pattern) for pattern in layout["region_registers"])
    pattern = re.compile(r"gen_bank\\?\[([0-9]+)\\?\]\.u_bank[./](" + registers + r")\$_")
    by_bank = {bank["bank"]: bank for bank in layout["banks"]}
    far = []
    members = 0
    for inst in block.getInsts():
        match = pattern.search(inst.getName())
        if not match or int(match.group(1)) not in macros:
            continue
        members += 1
        bank = by_bank[int(match.group(1))]
        box = box_um(block, macros[bank["bank"]].getBBox())
        edge = box[1] if bank["pins"] == "south" else box[3]
        member_box = box_um(block, inst.getBBox())
        distance = max(abs(member_box[1] - edge), abs(member_box[3] - edge))
        if distance > limit:
            far.append(f"{inst.getName()} {distance:.1f} um")
    check.expect(members > 0, "pin registers found", "no pin register matched")
    check.expect(not far, f"{members} pin registers within {limit:g} um of the pin edge", f"{len(far)}: {far[:3]}")


def output_register(block, port):
    """The slice flip-flop behind an output pad, through buffers, gates and the scan exit mux."""
    def search(net, depth):
        if net is None or depth > 6:
            return None
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().findMTerm("CLK") is not None:
                return inst if "gen_nco" in inst.getName() else None
            for source in inst.getITerms():
                if source.isInputSignal():
                    found = search(source.getNet(), depth + 1)
                    if found is not None:
                        return found
        return None
    return search(inner_net(block, port, "c2p"), 0)


def check_slices(check, block, layout):
    """Each slice's output registers beside its own pair of east pads."""
    far = []
    found = 0
    for entry in layout["slices"]:
        x1, y1, x2, y2 = entry["region"]
        for port in (f"trib_clk[{entry['channel']}]", f"trib_data[{entry['channel']}]"):
            inst = output_register(block, port)
            if inst is None:
                continue
            found += 1
            box = box_um(block, inst.getBBox())
            if box[0] < x1 - TOLERANCE_UM or box[1] < y1 - TOLERANCE_UM or box[3] > y2 + TOLERANCE_UM:
                far.append(f"{port} from {inst.getName()}")
    check.expect(found == 32, "east output registers found", f"{found} of 32")
    check.expect(not far, "east output registers beside their pads", f"{len(far)}: {far[:3]}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))


def sinks(net, seen=None):
    """Input pins on the net, looking through the buffers that repair added."""
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            found += sinks(inst.findITerm("X").getNet(), seen)
        else:
            found.append(iterm)
    return found


def root_net(net):
    """The net ahead of any buffers that repair added."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not is_buffer(drivers[0].getInst()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def clock_domain(block, net, memo):
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = "unknown"
    found = "unknown"
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if "u_modem_clk_mux" in inst.getName():
            found = "modem"
        elif "u_spi_clk_mux" in inst.getName():
            found = "spi"
        elif master.startswith("sg13g2_IOPad"):
            found = "core"
        else:
            for pin in ("CLK", "A"):
                source = inst.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    found = clock_domain(block, source.getNet(), memo)
                    break
    memo[name] = found
    return found


def check_chains(check, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
    scan_enable = inner_net(block, "scan_en", "p2c")
    enable_name = scan_enable.getName() if scan_enable else ""
    unconnected = [inst.getName() for inst in flops
                   if root_net(inst.findITerm("SCE").getNet()) is None
                   or root_net(inst.findITerm("SCE").getNet()).getName() != enable_name]
    stitched = any(inst.findITerm("SCD").getNet() is not None for inst in flops)
    check.expect(stitched, "scan chains stitched", "no scan input is connected")
    if not stitched:
        return
    memo = {}
    lengths = []
    on_chain = set()
    for chain in range(4):
        net = inner_net(block, f"modem_data[{chain}]", "p2c")
        exit_net = inner_net(block, f"trib_data[{12 - 4 * chain}]", "c2p")
        length = 0
        previous = None
        crossings_without_latch = []
        stage_feeds = []
        last = None
        latch_since = False
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            following = None
            for iterm in sinks(net):
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SCD" and inst.getName() not in on_chain:
                    following = ("flop", inst)
                    break
                if pin == "D" and inst.getName().startswith("scan_lockup_"):
                    following = ("latch", inst)
                    break
                if pin == "A1" and inst.getName().startswith("scan_out_mux_"):
                    following = ("exit", inst)
                    break
            if following is None:
                break
            kind, inst = following
            if kind == "exit":
                reached = inst.findITerm("X").getNet()
                if reached is not None and exit_net is not None and reached.getName() != exit_net.getName():
                    pad_pins = [sink for sink in sinks(reached) if sink.getInst().getMaster().isPad()]
                    if pad_pins and pad_pins[0].getNet().getName() == exit_net.getName():
                        reached = exit_net
                check.expect(reached is not None and exit_net is not None and reached.getName() == exit_net.getName(),
                             f"chain {chain} leaves on trib_data[{12 - 4 * chain}]",
                             reached.getName() if reached else "open")
                break
            if kind == "latch":
                if last is not None and "stage1_q" in last.getName():
                    stage_feeds.append(last.getName())
                latch_since = True
                net = inst.findITerm("Q").getNet()
                continue
            domain = clock_domain(block, inst.findITerm("CLK").getNet(), memo)
            if previous is not None and domain != previous and not latch_since:
                crossings_without_latch.append(inst.getName())
            latch_since = False
            previous = domain
            on_chain.add(inst.getName())
            last = inst
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        check.expect(not crossings_without_latch, f"chain {chain} has a lockup latch at each clock change",
                     f"{len(crossings_without_latch)}, e.g. {crossings_without_latch[:2]}")
        check.expect(last is not None and "stage1_q" not in last.getName(),
                     f"chain {chain} does not end on a synchronizer's first stage",
                     last.getName() if last else "empty")
        check.expect(not stage_feeds, f"chain {chain} has no synchronizer first stage ahead of a lockup latch",
                     ", ".join(stage_feeds))
    check.expect(len(on_chain) == len(flops), "every scan flip-flop on a chain",
                 f"{len(on_chain)} of {len(flops)}")
    check.expect(min(lengths) > 0 and (max(lengths) - min(lengths)) <= CHAIN_BALANCE * max(lengths),
                 "chains balanced within 5%", f"lengths {lengths}")
    check.expect(not unconnected, "scan enable on every scan flip-flop", f"{len(unconnected)} not on scan_en")
    print(f"note  chain lengths {lengths}")


# ============================================================================
# Spare cell groups and revision pairs
# ============================================================================

def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
    return drivers[0].getInst() if len(drivers) == 1 else None


def logic_points(block, spacing):
    """Points at the given spacing along every row, and each row's last site."""
    step = int(spacing * block.getDbUnitsPerMicron())
    points = []
    for row in block.getRows():
        box = row.getBBox()
        last = box.xMax() - row.getSite().getWidth()
        points += [(x, box.yMin()) for x in range(box.xMin(), last, step)]
        points.append((last, box.yMin()))
    return points


def check_spares(check, block, settings):
    """Every group's cells with their masters, ties, places and clocks."""
    spares = settings["spares"]
    expected = spares["cells"]
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"spare_([0-9]+)_", inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), []).append(inst)
    low, high = spares["groups"]
    check.expect(low <= len(groups) <= high, f"spare groups {low} to {high}", f"{len(groups)} groups")
    if not groups:
        return

    wrong_cells = []
    unfixed = []
    untied = []
    driven = []
    domains = {}
    memo = {}
    area = 0.0
    centres = []
    for number, cells in sorted(groups.items()):
        masters = {}
        for inst in cells:
            masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
            area += microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
        if masters != expected:
            wrong_cells.append(f"group {number}: {sorted(masters.items())}")
        ties = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("sg13g2_tie")}
        fixed_boxes = []
        for inst in cells:
            master = inst.getMaster().getName()
            free = master in spares["free"]
            if free:
                if inst.isDoNotTouch() or not inst.isPlaced():
                    unfixed.append(f"{inst.getName()} dont_touch or unplaced")
                domain = clock_domain(block, root_net(inst.findITerm("CLK").getNet()), memo) \
                    if inst.findITerm("CLK").getNet() is not None else "open"
                domains[domain] = domains.get(domain, 0) + 1
            else:
                if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch():
                    unfixed.append(f"{inst.getName()} {inst.getPlacementStatus()}"
                                   f"{'' if inst.isDoNotTouch() else ' without dont_touch'}")
                fixed_boxes.append(box_um(block, inst.getBBox()))
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    # Gate outputs stay open; ties feed their own group; the flop's Q is a chain link
                    if not free and not master.startswith("sg13g2_tie") and iterm.getNet() is not None:
                        driven.append(f"{inst.getName()}/{pin}")
                    continue
                if free and pin in ("CLK", "SCD", "SCE"):
                    continue
                source = driver_of(iterm.getNet())
                wanted = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
                if master == "sg13g2_antennanp":
                    continue
                if source is None or source.getName() not in ties or source.getMaster().getName() != wanted:
                    untied.append(f"{inst.getName()}/{pin}")
        if fixed_boxes:
            centres.append(((min(b[0] for b in fixed_boxes) + max(b[2] for b in fixed_boxes)) / 2,
                            (min(b[1] for b in fixed_boxes) + max(b[3] for b in fixed_boxes)) / 2))

    check.expect(not wrong_cells, "spare group cells and masters", "; ".join(wrong_cells[:3]))
    check.expect(not unfixed, "spare gates and ties FIXED and dont_touch, flip-flops free",
                 f"{len(unfixed)}: {unfixed[:3]}")
    check.expect(not untied, "spare inputs tied within their group", f"{len(untied)}: {untied[:3]}")
    check.expect(not driven, "spare gate outputs open", f"{len(driven)}: {driven[:3]}")
    check.expect(domains.get("modem", 0) > 0 and domains.get("spi", 0) > 0 and
                 sum(domains.values()) == domains.get("core", 0) + domains.get("modem", 0) + domains.get("spi", 0),
                 "spare flip-flops on core_clk, modem_clk and spi_sclk", f"{domains}")

    # Distance from the logic area to the nearest group, as flow/spare_cells.tcl measures it
    dbu = block.getDbUnitsPerMicron()
    worst = 0.0
    within = 0
    points = logic_points(block, spares["sample"])
    for x, y in points:
        px, py = x / dbu, y / dbu
        nearest = min(abs(px - cx) + abs(py - cy) for cx, cy in centres)
        worst = max(worst, nearest)
        within += nearest <= 100.0
    share = 100.0 * within / len(points) if points else 0.0
    check.expect(points and worst <= spares["radius"], f"logic area within {spares['radius']:g} um of a spare group",
                 f"worst {worst:.1f} um")
    print(f"note  spare groups {len(groups)}, {sum(len(cells) for cells in groups.values())} cells, "
          f"{area:.0f} um2; worst distance {worst:.1f} um, {share:.1f}% of {len(points)} points within 100 um; "
          f"flip-flops " + ", ".join(f"{name} {count}" for name, count in sorted(domains.items())))


def check_revision(check, block, settings):
    """Sixteen abutting tiehi and tielo pairs, one cell of each on its ID bit."""
    revision = settings["revision"]
    value = 0
    problems = []
    for bit in range(16):
        high = block.findInst(f"rev_pair_{bit}_hi")
        low = block.findInst(f"rev_pair_{bit}_lo")
        net = block.findNet(revision["net"].format(bit=bit).replace("[", "\\[").replace("]", "\\]")) \
            or block.findNet(revision["net"].format(bit=bit))
        if high is None or low is None or net is None:
            problems.append(f"bit {bit}: pair or net missing")
            continue
        if high.getMaster().getName() != "sg13g2_tiehi" or low.getMaster().getName() != "sg13g2_tielo":
            problems.append(f"bit {bit}: masters {high.getMaster().getName()}, {low.getMaster().getName()}")
        for inst in (high, low):
            if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch():
                problems.append(f"bit {bit}: {inst.getName()} {inst.getPlacementStatus()}"
                                f"{'' if inst.isDoNotTouch() else ' without dont_touch'}")
        high_box, low_box = high.getBBox(), low.getBBox()
        if high_box.xMax() != low_box.xMin() or high_box.yMin() != low_box.yMin() \
                or high.getOrient() != low.getOrient():
            problems.append(f"bit {bit}: pair not abutting")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        high_net = high.findITerm("L_HI").getNet()
        low_net = low.findITerm("L_LO").getNet()
        if len(drivers) != 1 or not loads:
            problems.append(f"bit {bit}: {len(drivers)} drivers, {len(loads)} loads")
        elif drivers[0].getInst().getName() not in (high.getName(), low.getName()):
            problems.append(f"bit {bit}: driven by {drivers[0].getInst().getName()}")
        elif (high_net is None) == (low_net is None):
            problems.append(f"bit {bit}: both or neither cell of the pair connected")
        else:
            value |= (1 if high_net is not None else 0) << bit
    check.expect(not problems, "16 revision pairs", "; ".join(problems[:4]))
    check.expect(value == revision["value"], f"revision field reads 0x{revision['value']:04X}", f"0x{value:04X}")
    print(f"note  revision field 0x{value:04X} from 16 tie pairs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl")
    args = parser.parse_args()

    settings = floorplan.read_settings(args.settings)
    layout = floorplan.plan(settings, floorplan.read_pads(settings["pads"]["order"]))

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None:
        print(f"FAIL  cannot read {args.odb}")
        print("0 passed, 1 failed")
        sys.exit(1)
    block = database.getChip().getBlock()

    check = Check()
    check_settings(check, layout, read_make_settings(args.config), args.fastroute)
    die = box_um(block, block.getDieArea())
    check.expect(abs(die[2] - layout["die"][2]) <= TOLERANCE_UM and abs(die[3] - layout["die"][3]) <= TOLERANCE_UM,
                 "die size", f"{die[2]:.1f} x {die[3]:.1f}, planned {layout['die'][2]:.1f} x {layout['die'][3]:.1f}")
    check_pads(check, block, layout)
    check_supply_gaps(check, block)
    macros = check_macros(check, block, layout)
    check_keepouts(check, block, layout, macros)
    check_utilization(check, block, layout)
    check_regions(check, block, layout, macros)
    check_slices(check, block, layout)
    check_chains(check, block)
    check_spares(check, block, settings)
    check_revision(check, block, settings)

    print(f"floorplan: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
