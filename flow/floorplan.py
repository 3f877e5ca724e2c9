#!/usr/bin/env python3
# ============================================================================
# floorplan.py
# Die, pad ring, macro field and regions from the pad list
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
IO_ROWS = {"north": "IO_NORTH", "south": "IO_SOUTH", "east": "IO_EAST", "west": "IO_WEST"}
SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
IO_FILLERS = [
    "sg13g2_Filler10000",
    "sg13g2_Filler4000",
    "sg13g2_Filler2000",
    "sg13g2_Filler1000",
    "sg13g2_Filler400",
    "sg13g2_Filler200",
]


# ============================================================================
# Inputs
# ============================================================================

def read_settings(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def read_pads(path):
    edges = {"west": [], "east": [], "north": [], "south": []}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        edges[row["edge"]].append({"kind": row["kind"], "name": row["name"]})
    return edges


def macro_size(lef_path, master):
    lef_path = os.path.expandvars(lef_path)
    inside = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"floorplan: no SIZE for {master} in {lef_path}")


def macro_pin_edge(lef_path, master):
    """Edge of the master (in R0) that holds every signal pin."""
    lef_path = os.path.expandvars(lef_path)
    width, height = macro_size(lef_path, master)
    edges = set()
    pin = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                break
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["RECT"] and pin and not pin.endswith("!"):
                x1, y1, x2, y2 = map(float, words[1:5])
                if y1 <= 0.0:
                    edges.add("south")
                elif y2 >= height:
                    edges.add("north")
                elif x1 <= 0.0:
                    edges.add("west")
                elif x2 >= width:
                    edges.add("east")
                else:
                    edges.add("inside")
    if len(edges) != 1:
        sys.exit(f"floorplan: signal pins of {master} lie on {sorted(edges)}, not on one edge")
    return edges.pop()


# ============================================================================
# Geometry
# ============================================================================

def snap(value, pitch, origin=0.0):
    return origin + round((value - origin) / pitch) * pitch


def pin_side(orientation, r0_edge):
    """Edge that the pins face once the macro is placed in this orientation."""
    vertical = {"south": "north", "north": "south"}
    horizontal = {"west": "east", "east": "west"}
    if orientation in ("MX", "R180"):
        r0_edge = vertical.get(r0_edge, r0_edge)
    if orientation in ("MY", "R180"):
        r0_edge = horizontal.get(r0_edge, r0_edge)
    return r0_edge


def check_orientations(layout):
    """Each row's pins must face its bank channel."""
    for bank in layout["banks"]:
        facing = "south" if bank["row"] % 2 == 0 else "north"
        if bank["pins"] != facing:
            sys.exit(f"floorplan: bank {bank['bank']} in {bank['orientation']} has its pins on the "
                     f"{bank['pins']} edge, away from its channel")


def pad_gaps(entries, gap):
    """Gap before each pad and after the last one on a packed edge."""
    gaps = [0.0] * (len(entries) + 1)
    for index in range(1, len(entries)):
        if entries[index - 1]["kind"] != "signal" or entries[index]["kind"] != "signal":
            gaps[index] = gap
    return gaps


def plan(settings, pads):
    pad = settings["pads"]
    io_offset = pad["bond_pad"] + pad["seal_ring"]
    row_start = io_offset + pad["corner"]
    core_inset = io_offset + pad["pad_length"] + pad["ring_margin"]

    # Die height from the packed edge
    packed = pads[pad["packed_edge"]]
    gaps = pad_gaps(packed, pad["supply_gap"])
    packed_length = len(packed) * pad["pad_width"] + sum(gaps)
    die_height = 2 * row_start + packed_length
    die_width = settings["core"]["width"] + 2 * core_inset

    # Core corners on the site and row grid, as the floorplan snaps them
    core_x = math.ceil(core_inset / SITE_WIDTH - 1e-9) * SITE_WIDTH
    core_y = math.ceil(core_inset / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    sites = math.floor((die_width - core_inset - core_x) / SITE_WIDTH + 1e-9)
    rows = math.floor((die_height - core_inset - core_y) / ROW_HEIGHT + 1e-9)
    core = [round(core_x, 3), round(core_y, 3),
            round(core_x + sites * SITE_WIDTH, 3), round(core_y + rows * ROW_HEIGHT, 3)]

    # Pad positions along each row, in the row's own direction
    placed = {}
    for edge, entries in pads.items():
        ordered = list(reversed(entries)) if edge in ("east", "west") else list(entries)
        length = (die_height if edge in ("east", "west") else die_width) - 2 * row_start
        if edge == pad["packed_edge"]:
            edge_gaps = list(reversed(pad_gaps(entries, pad["supply_gap"])))
        else:
            spare = length - len(entries) * pad["pad_width"]
            edge_gaps = [spare / (len(entries) + 1)] * (len(entries) + 1)
        position = row_start
        placed[edge] = []
        for index, entry in enumerate(ordered):
            position += edge_gaps[index]
            start = math.floor(position)
            placed[edge].append(dict(entry, start=start, centre=start + pad["pad_width"] / 2))
            position = start + pad["pad_width"]
        if position > row_start + length + 1e-6:
            sys.exit(f"floorplan: the {edge} pads overrun their edge by {position - row_start - length:.1f} um")

    # Macro field: two columns, rows in pairs around the bank channels
    macro = settings["macros"]
    width, height = macro_size(macro["lef"], macro["master"])
    r0_edge = macro_pin_edge(macro["lef"], macro["master"])
    centres = {entry["name"]: entry["centre"] for entry in placed["east"]}
    column_x = [core[0] + macro["west_strip"]]
    column_x.append(column_x[0] + width + macro["column_gap"])
    column_x = [snap(x, SITE_WIDTH, core[0]) for x in column_x]
    if column_x[1] + width > core[2]:
        sys.exit("floorplan: the macro columns do not fit the core width")

    rows = []
    for pair, (first, last) in enumerate(macro["pair_pads"]):
        centre = (centres[first] + centres[last]) / 2
        upper_y = snap(centre + macro["channel"] / 2, ROW_HEIGHT, core[1])
        lower_y = snap(centre - macro["channel"] / 2 - height, ROW_HEIGHT, core[1])
        rows.append({"row": 2 * pair, "y": upper_y})
        rows.append({"row": 2 * pair + 1, "y": lower_y})
    for row in rows:
        row["orientation"] = macro["orientations"][row["row"]]
        row["pins"] = pin_side(row["orientation"], r0_edge)

    channels = []
    for pair in range(2):
        upper, lower = rows[2 * pair], rows[2 * pair + 1]
        channels.append({"pair": pair, "bottom": lower["y"] + height, "top": upper["y"],
                         "height": upper["y"] - lower["y"] - height})

    banks = []
    for bank in range(8):
        row = rows[bank // 2]
        x = column_x[bank % 2]
        y = row["y"]
        pin_y = y if row["pins"] == "south" else y + height
        depth = settings["regions"]["depth"]
        overhang = settings["regions"]["overhang"]
        keep_out = macro["halo"][1]
        if row["pins"] == "south":
            region = [x - overhang, pin_y - depth, x + width + overhang, pin_y - keep_out]
        else:
            region = [x - overhang, pin_y + keep_out, x + width + overhang, pin_y + depth]

        # Inside whole sites and rows, or the legalizer leaves members outside
        region = [core[0] + math.ceil((region[0] - core[0]) / SITE_WIDTH - 1e-6) * SITE_WIDTH,
                  core[1] + math.ceil((region[1] - core[1]) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT,
                  core[0] + math.floor((region[2] - core[0]) / SITE_WIDTH + 1e-6) * SITE_WIDTH,
                  core[1] + math.floor((region[3] - core[1]) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT]
        banks.append({
            "bank": bank,
            "row": row["row"],
            "column": bank % 2,
            "x": round(x, 3),
            "y": round(y, 3),
            "orientation": row["orientation"],
            "pins": row["pins"],
            "pin_y": round(pin_y, 3),
            "region": [round(value, 3) for value in region],
        })

    # East strip: each slice beside its own pair of pads
    slices = []
    strip = settings["slices"]["strip"]
    strip_x = core[0] + math.ceil((core[2] - strip - core[0]) / SITE_WIDTH - 1e-6) * SITE_WIDTH
    keep_out_x = column_x[1] + width + macro["halo"][0]
    if strip_x < keep_out_x:
        sys.exit(f"floorplan: the east strip reaches into the macro keep-out by {keep_out_x - strip_x:.1f} um")
    starts = {entry["name"]: entry["start"] for entry in placed["east"]}
    for channel in range(16):
        low = min(starts[f"trib_clk[{channel}]"], starts[f"trib_data[{channel}]"])
        high = max(starts[f"trib_clk[{channel}]"], starts[f"trib_data[{channel}]"]) + pad["pad_width"]
        low = core[1] + math.ceil((max(low, core[1]) - core[1]) / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
        high = core[1] + math.floor((min(high, core[3]) - core[1]) / ROW_HEIGHT + 1e-6) * ROW_HEIGHT
        slices.append({"channel": channel, "region": [round(strip_x, 3), round(low, 3), core[2], round(high, 3)]})

    bands = {
        "north": core[3] - (rows[0]["y"] + height),
        "central": rows[1]["y"] - (rows[2]["y"] + height),
        "south": rows[3]["y"] - core[1],
    }

    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "pads": placed,
        "macro": {"master": macro["master"], "width": width, "height": height, "r0_pin_edge": r0_edge,
                  "halo": macro["halo"]},
        "banks": banks,
        "slices": slices,
        "slice_instance": settings["slices"]["instance"],
        "channels": channels,
        "bands": bands,
        "utilization": settings["core"]["utilization"],
        "region_registers": settings["regions"]["registers"],
        "region_depth": settings["regions"]["depth"],
        "region_limit": settings["regions"]["limit"],
        "spares": {"sample": settings["spares"]["sample"], "target": settings["spares"]["target"]},
    }


# ============================================================================
# Outputs
# ============================================================================

def write_if_changed(path, text):
    """Leave an unchanged file alone, so the flow does not rerun its stage."""
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def glob_to_regex(pattern):
    return re.escape(pattern).replace(r"\*", r"[^./]*")


def write_make(layout, path):
    die = " ".join(f"{value:.3f}" for value in layout["die"])
    core = " ".join(f"{value:.3f}" for value in layout["core"])
    write_if_changed(path, f"export DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")


def write_pads(layout, settings, path):
    pad = settings["pads"]
    lines = [
        "# Pad ring from floorplan.py",
        "",
        "proc pad_of {port} {",
        "    set block [ord::get_db_block]",
        "    set bterm [$block findBTerm $port]",
        "    if {$bterm eq \"NULL\"} { utl::error FLW 101 \"no port $port\" }",
        "    foreach iterm [[$bterm getNet] getITerms] {",
        "        set inst [$iterm getInst]",
        "        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst getName] }",
        "    }",
        "    utl::error FLW 102 \"no pad cell on port $port\"",
        "}",
        "",
        "proc supply_pad {name master} {",
        "    set inst [[ord::get_db_block] findInst $name]",
        "    if {$inst eq \"NULL\"} { utl::error FLW 103 \"no supply pad $name\" }",
        "    if {[[$inst getMaster] getName] ne $master} {",
        "        utl::error FLW 104 \"$name is [[$inst getMaster] getName], not $master\"",
        "    }",
        "    return $name",
        "}",
        "",
        "# Pad supplies",
        "add_global_connection -net VDD   -pin_pattern {^vdd$}   -power",
        "add_global_connection -net VSS   -pin_pattern {^vss$}   -ground",
        "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power",
        "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground",
        "",
        "# Rows",
        f"make_fake_io_site -name IOLibSite  -width 1 -height {pad['pad_length']:g}",
        f"make_fake_io_site -name IOLibCSite -width {pad['corner']:g} -height {pad['corner']:g}",
        "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \\",
        f"    -offset {pad['bond_pad'] + pad['seal_ring']:g}",
    ]
    lines += ["", "set signal_pads {}", "set supply_pads {}"]
    for edge in ("north", "east", "south", "west"):
        lines.append("")
        lines.append(f"# {edge.capitalize()} edge")
        for entry in layout["pads"][edge]:
            if entry["kind"] == "signal":
                lines.append(f"lappend signal_pads [pad_of {{{entry['name']}}}]")
                name = "[lindex $signal_pads end]"
            else:
                lines.append(f"lappend supply_pads [supply_pad {entry['name']} {SUPPLY_MASTERS[entry['kind']]}]")
                name = "[lindex $supply_pads end]"
            lines.append(f"place_pad -row {IO_ROWS[edge]} -location {entry['start']:g} {name}")
    lines += [
        "",
        "# Corners, fillers and bond pads",
        "place_corners sg13g2_Corner",
    ]
    for edge in ("north", "east", "south", "west"):
        lines.append(f"place_io_fill -row {IO_ROWS[edge]} {' '.join(IO_FILLERS)}")
    lines += [
        "connect_by_abutment",
        "",
        "# The bond pads carry the chip's terminals. place_bondpad takes patterns,",
        "# which can't hold the escaped brackets of the generated pad names, so",
        "# each index becomes a wildcard.",
        "set patterns [lsort -unique [lmap name [concat $signal_pads $supply_pads] {",
        "    regsub -all {\\\\?\\[[0-9]+\\\\?\\]} $name *",
        "}]]",
        f"place_bondpad -bond bondpad_70x70 -offset {{5.0 -{pad['bond_pad']:g}}} $patterns",
        "remove_io_rows",
        "",
    ]
    write_if_changed(path, "\n".join(lines))


def write_macros(layout, settings, path):
    macro = layout["macro"]
    registers = "|".join(glob_to_regex(pattern) for pattern in layout["region_registers"])
    lines = [
        "# Macro field and pin-edge regions from floorplan.py",
        "",
        "set block [ord::get_db_block]",
        "set banks [dict create]",
        "foreach inst [$block getInsts] {",
        f"    if {{[[$inst getMaster] getName] ne \"{macro['master']}\"}} continue",
        "    if {![regexp {gen_bank\\\\?\\[([0-9]+)\\\\?\\]} [$inst getName] -> bank]} {",
        "        utl::error FLW 110 \"macro [$inst getName] belongs to no bank\"",
        "    }",
        "    dict set banks $bank $inst",
        "}",
        "if {[dict size $banks] != 8} { utl::error FLW 111 \"found [dict size $banks] of the 8 banks\" }",
        "",
        "# Bank b in row b/2 and column b%2, pins facing the bank channel",
    ]
    for bank in layout["banks"]:
        lines.append(
            f"place_macro -macro_name [[dict get $banks {bank['bank']}] getName] "
            f"-location {{{bank['x']:.3f} {bank['y']:.3f}}} -orientation {bank['orientation']} -exact")
    lines += [
        "foreach inst [dict values $banks] { $inst setPlacementStatus FIRM }",
        "",
        "proc make_region {name x1 y1 x2 y2 pattern} {",
        "    set block [ord::get_db_block]",
        "    set region [odb::dbRegion_create $block $name]",
        "    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \\",
        "        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]",
        "    set group [odb::dbGroup_create $region $name]",
        "    set members 0",
        "    foreach inst [$block getInsts] {",
        "        if {![regexp $pattern [$inst getName]]} continue",
        "        $group addInst $inst",
        "        incr members",
        "    }",
        "    if {$members == 0} { utl::error FLW 113 \"$name holds no instance\" }",
        "    utl::info FLW 112 \"$name holds $members instances\"",
        "}",
        "",
        "# Pin registers and read capture within reach of each bank's pin edge",
    ]
    for bank in layout["banks"]:
        x1, y1, x2, y2 = bank["region"]
        pattern = f"gen_bank\\\\?\\[{bank['bank']}\\\\?\\]\\.u_bank[./]({registers})\\$_"
        lines.append(f"make_region bank{bank['bank']}_pins {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} {{{pattern}}}")
    lines += ["", "# Each NCO slice beside its own pads on the east strip"]
    for entry in layout["slices"]:
        x1, y1, x2, y2 = entry["region"]
        prefix = layout["slice_instance"].format(channel=entry["channel"])
        pattern = glob_to_regex(prefix).replace("\\[", "\\\\?\\[").replace("\\]", "\\\\?\\]") + "[./]"
        lines.append(f"make_region slice{entry['channel']} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} {{{pattern}}}")
    lines.append("")
    write_if_changed(path, "\n".join(lines))


def write_rows(layout, path):
    halo_x, halo_y = layout["macro"]["halo"]
    write_if_changed(path, "# Rows cut around the macros with their keep-out\n"
                     f"cut_rows -halo_width_x {halo_x:g} -halo_width_y {halo_y:g}\n")


def write_spares(layout, path):
    spares = layout["spares"]
    write_if_changed(path, "# Spare group measure from floorplan.py\n"
                     "namespace eval spares {\n"
                     f"    variable sample {spares['sample']:g}\n"
                     f"    variable target {spares['target']:g}\n"
                     "}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pads = read_pads(settings["pads"]["order"])
    layout = plan(settings, pads)
    check_orientations(layout)

    os.makedirs(args.out, exist_ok=True)
    write_make(layout, os.path.join(args.out, "floorplan.mk"))
    write_pads(layout, settings, os.path.join(args.out, "pads.tcl"))
    write_macros(layout, settings, os.path.join(args.out, "macros.tcl"))
    write_rows(layout, os.path.join(args.out, "rows.tcl"))
    write_spares(layout, os.path.join(args.out, "spares.tcl"))
    write_if_changed(os.path.join(args.out, "plan.json"), json.dumps(layout, indent=1))

    die = layout["die"]
    bands = layout["bands"]
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {layout['core']}")
    print(f"floorplan: bands north {bands['north']:.1f}, central {bands['central']:.1f}, "
          f"south {bands['south']:.1f} um; channels "
          + ", ".join(f"{channel['height']:.1f}" for channel in layout["channels"]) + " um")


if __name__ == "__main__":
    main()
