#!/usr/bin/env python3
# ============================================================================
# ir_report.py
# IR drop and electromigration report of a sign-off run
# ============================================================================
#
# python3 scripts/ir_report.py --signoff DIR --post DIR --plan plan.json --floorplan flow/floorplan.toml
#     --config signoff/cru_chip.toml --run NAME --commit COMMIT [--repo .] --out doc/ir_report.rst

import argparse
import hashlib
import json
import math
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib

SUPPLY_V = 1.2
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")
UM_PER_PIXEL = 10.0
BESIDE_UM = 25.0
TIE_V = 0.5e-6
CURRENT_MATCH = 0.01
COLUMN_NAMES = ("west", "east")


class ReportError(Exception):
    pass


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


def rounding(text):
    """Half a unit of the last printed digit, and a little for float noise."""
    return 0.5 * 10 ** -decimals(text) + 1e-6


# ============================================================================
# Files
# ============================================================================

def need_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    return path


def lines_of(path):
    need_file(path)
    with open(path) as handle:
        text = handle.read()
    if not text:
        raise ReportError(f"{path}: empty")
    if not text.endswith("\n"):
        raise ReportError(f"{path}:{text.count(chr(10)) + 1}: cut short, the last line has no end")
    return text.splitlines()


def read_json(path):
    need_file(path)
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")


def read_toml(path):
    need_file(path)
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path}: not TOML ({error})")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


# ============================================================================
# Analyzer output
# ============================================================================

class Voltages:
    """Pin voltages of one net, as the grid analyzer writes them."""

    def __init__(self, path):
        self.path = path
        lines = lines_of(path)
        if lines[0] != VOLTAGE_HEADER:
            raise ReportError(f"{path}:1: unexpected header '{lines[0]}'")
        self.rows = []
        for line_number, line in enumerate(lines[1:], start=2):
            fields = line.split(",")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError(f"{len(fields)} fields")
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise ReportError(f"{path}:{line_number}: cannot parse '{line}' ({error})")
            self.rows.append((fields[0].replace("\\", ""), fields[1], x, y, volts))
        if not self.rows:
            raise ReportError(f"{path}: no pins")

        # A ground net rises from 0 V, a power net falls from the supply.
        mean = sum(row[4] for row in self.rows) / len(self.rows)
        self.ground = mean < SUPPLY_V / 2
        self.drops_mv = [(row[4] if self.ground else SUPPLY_V - row[4]) * 1e3 for row in self.rows]
        self.worst_mv = max(self.drops_mv)

    def worst_pin(self, named=None):
        """The worst pin, preferring the one a check names among equal ones."""
        ties = [index for index, drop in enumerate(self.drops_mv) if drop >= self.worst_mv - TIE_V * 1e3]
        for index in ties:
            if named and self.rows[index][0] == named:
                return self.rows[index]
        return self.rows[ties[0]]


def read_currents(path, boxes):
    """Segment count, and the current that crosses the edge of each box."""
    lines = lines_of(path)
    if lines[0] != CURRENT_HEADER:
        raise ReportError(f"{path}:1: unexpected header '{lines[0]}'")
    crossing = {name: 0.0 for name in boxes}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 7 or not fields[0] or not fields[3]:
                raise ValueError(f"{len(fields)} fields")
            x0, y0, x1, y1, amperes = (float(fields[index]) for index in (1, 2, 4, 5, 6))
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                raise ValueError("not a finite number")
        except ValueError as error:
            raise ReportError(f"{path}:{line_number}: cannot parse '{line}' ({error})")
        for name, (left, bottom, right, top) in boxes.items():
            first = left <= x0 <= right and bottom <= y0 <= top
            second = left <= x1 <= right and bottom <= y1 <= top
            if first != second:
                crossing[name] += abs(amperes)
    if len(lines) < 2:
        raise ReportError(f"{path}: no segments")
    return len(lines) - 1, crossing


# ============================================================================
# Sign-off report
# ============================================================================

DROP_ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
SOURCE_NOTE = re.compile(r"^(\w+) over its (\d+) pin shapes on (\w+), at pads$")
POWER_ITEM = re.compile(r"^([0-9.]+) mW on the run (.+), mode (\S+), corner (\S+)$")


def check_of(report, name, path):
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise ReportError(f"{path}: no checks")
    if name not in checks:
        raise ReportError(f"{path}: no {name} check")
    check = checks[name]
    for key in ("status", "items", "figures", "notes"):
        if key not in check:
            raise ReportError(f"{path}: the {name} check has no {key}")
    return check


def figure_of(check, name, path):
    try:
        return float(check["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{path}: no figure {name}")


def read_ir_check(report, path):
    check = check_of(report, "ir", path)
    drops = {}
    for item in check["items"]:
        if not item.get("name", "").startswith("drop/"):
            raise ReportError(f"{path}: unknown ir item '{item.get('name')}'")
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: cannot parse ir item {item['name']}: '{item.get('text')}'")
        drops[item["name"][5:]] = {
            "status": item.get("status"), "percent": float(match.group(1)), "limit": float(match.group(2)),
            "mv_text": match.group(3), "mv": float(match.group(3)), "instance": match.group(4),
            "x": float(match.group(5)), "y": float(match.group(6))}
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise ReportError(f"{path}: the ir check has no item drop/{net}")

    worst_mv = figure_of(check, "ir_drop_mv", path)
    if abs(worst_mv - max(drop["mv"] for drop in drops.values())) > 0.01:
        raise ReportError(f"{path}: ir_drop_mv {worst_mv:.3f} is not the worst of its items")

    sources = {}
    for note in check["notes"]:
        if note.startswith("static, with ideal supplies: "):
            for part in note[len("static, with ideal supplies: "):].split("; "):
                match = SOURCE_NOTE.match(part)
                if not match:
                    raise ReportError(f"{path}: cannot parse the ir check's sources '{part}'")
                sources[match.group(1)] = (int(match.group(2)), match.group(3))
    for net in drops:
        if net not in sources:
            raise ReportError(f"{path}: the ir check's notes give no sources for {net}")
    return check, drops, sources


def read_power_check(report, path):
    check = check_of(report, "power", path)
    total = [item for item in check["items"] if item.get("name") == "total"]
    if len(total) != 1:
        raise ReportError(f"{path}: the power check has no single item 'total'")
    match = POWER_ITEM.match(total[0].get("text", ""))
    if not match:
        raise ReportError(f"{path}: cannot parse the power total '{total[0].get('text')}'")
    power = {"status": check["status"], "run": match.group(2), "mode": match.group(3),
             "corner": match.group(4), "notes": list(check["notes"])}
    for name in ("power_mw", "pad_power_mw", "macro_power_mw", "workload_ns"):
        power[name] = figure_of(check, name, path)
    if abs(power["power_mw"] - float(match.group(1))) > rounding(match.group(1)):
        raise ReportError(f"{path}: power_mw {power['power_mw']:.3f} differs from the total item")
    return power


def power_settings(config):
    """The [power] table of the sign-off configuration and its includes."""
    settings = {}
    root = os.path.dirname(os.path.dirname(os.path.abspath(config)))
    pending = [config]
    while pending:
        path = pending.pop(0)
        table = read_toml(path)
        settings.update(table.get("power", {}))
        include = table.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            pending.append(os.path.join(root, name))
    return settings


def compare_commit(report, repo, commit, path):
    """Inputs of the run that the commit tracks, each with the run's hash."""
    probe = subprocess.run(["git", "-C", repo, "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if probe.returncode != 0:
        raise ReportError(f"{repo}: no commit {commit}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise ReportError(f"{path}: no inputs")
    compared = []
    for name, digest in sorted(inputs.items()):
        shown = subprocess.run(["git", "-C", repo, "show", f"{commit}:{name}"], capture_output=True)
        if shown.returncode != 0:
            continue
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            raise ReportError(f"{path}: the run's {name} differs from commit {commit}")
        compared.append(name)
    if not compared:
        raise ReportError(f"{path}: no input of the run is tracked at commit {commit}")
    return compared


# ============================================================================
# Post-route logs
# ============================================================================

TOOL_NOTE = re.compile(r"^\[(INFO|WARNING) ")
BIST_PARASITICS = re.compile(r"^parasitics: (.+)$")
BIST_POWER = re.compile(r"^power: macros ([0-9.]+) mW \(([0-9.]+) mW each, a write every cycle\), "
                        r"logic ([0-9.]+) mW \(activity ([0-9.]+)\), core ([0-9.]+) mW$")
BIST_SOURCE = re.compile(r"^source (\S+)\s+(\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$")
BIST_SUMMARY = re.compile(r"^ir bist: (\d+) pads feed (\w+), worst drop ([0-9.]+) mV \(([0-9.]+) % of ([0-9.]+) V\) "
                          r"at (\S+), limit ([0-9.]+) %$")
BIST_PASS = re.compile(r"^ir bist: PASS ([0-9.]+) %$")
ANALYZER_RULE = re.compile(r"^#{6,}( (IR report|EM analysis) #+)?$")
ANALYZER_FIELD = re.compile(r"^([A-Za-z][A-Za-z ]*?)\s*: (.+)$")
FAILURE = re.compile(r"^FAIL  (.+)$")


def read_bist_log(path):
    log = {"sources": [], "summaries": [], "failures": [], "analyzer": {}, "passed": None}
    block = None
    for line_number, line in enumerate(lines_of(path), start=1):
        where = f"{path}:{line_number}"
        if not line.strip() or TOOL_NOTE.match(line):
            continue
        if match := ANALYZER_RULE.match(line):
            block = match.group(2)
            continue
        if block and (match := ANALYZER_FIELD.match(line)):
            log["analyzer"][(block, match.group(1))] = match.group(2)
            continue
        if match := BIST_PARASITICS.match(line):
            log["parasitics"] = match.group(1)
        elif match := BIST_POWER.match(line):
            log["power"] = {"macros": float(match.group(1)), "each": float(match.group(2)),
                            "logic": float(match.group(3)), "activity": match.group(4),
                            "core": float(match.group(5))}
        elif match := BIST_SOURCE.match(line):
            log["sources"].append((match.group(1), match.group(2),
                                   tuple(number(match.group(index), where) for index in range(3, 7))))
        elif match := BIST_SUMMARY.match(line):
            log["summaries"].append({"pads": int(match.group(1)), "net": match.group(2), "mv_text": match.group(3),
                                     "mv": float(match.group(3)), "percent": float(match.group(4)),
                                     "volts": float(match.group(5)), "at": match.group(6),
                                     "limit": float(match.group(7))})
        elif match := BIST_PASS.match(line):
            log["passed"] = float(match.group(1))
        elif match := FAILURE.match(line):
            log["failures"].append(match.group(1))
        else:
            raise ReportError(f"{where}: unparsed line '{line}'")

    for key, text in (("parasitics", "no 'parasitics:' line"), ("power", "no 'power:' line")):
        if key not in log:
            raise ReportError(f"{path}: {text}")
    if not log["sources"]:
        raise ReportError(f"{path}: no 'source' lines")
    if not log["summaries"]:
        raise ReportError(f"{path}: no 'ir bist: ... worst drop' line")
    if ("IR report", "Worstcase IR drop") not in log["analyzer"]:
        raise ReportError(f"{path}: no analyzer report with 'Worstcase IR drop'")
    if log["passed"] is None and not log["failures"]:
        raise ReportError(f"{path}: neither a PASS nor a FAIL line")
    if abs(log["power"]["macros"] + log["power"]["logic"] - log["power"]["core"]) > 0.02:
        raise ReportError(f"{path}: macro and logic power do not add up to the core's")
    return log


EM_FILE = re.compile(r"^(\S+\.current\.csv): (\d+) segments, (\d+) via resistors, net (\w+)$")
EM_HEADER = re.compile(r"^net\s+layer\s+shapes\s+limit\s+worst\s+where$")
EM_ROW = re.compile(r"^(\w+)\s+(\w+)\s+(grid|pins)\s+([0-9.eE+-]+) (mA/um|mA/cut)\s+([0-9.]+)\s+(.+)$")
EM_WHERE = re.compile(r"^(.+) at \(([-0-9.]+), ([-0-9.]+)\)$")
EM_WORST = re.compile(r"^em: worst ratio ([0-9.]+|nan), (\d+) failures$")


def read_em_log(path):
    log = {"files": [], "rows": [], "failures": [], "worst": None}
    header = False
    for line_number, line in enumerate(lines_of(path), start=1):
        where = f"{path}:{line_number}"
        if not line.strip() or TOOL_NOTE.match(line):
            continue
        if match := EM_FILE.match(line):
            log["files"].append((match.group(1), int(match.group(2)), match.group(4)))
        elif EM_HEADER.match(line):
            header = True
        elif header and (match := EM_ROW.match(line)):
            place = EM_WHERE.match(match.group(7))
            if not place:
                raise ReportError(f"{where}: no location in '{line}'")
            log["rows"].append({"net": match.group(1), "layer": match.group(2), "shapes": match.group(3),
                                "limit": f"{match.group(4)} {match.group(5)}", "ratio": float(match.group(6)),
                                "what": place.group(1), "x": number(place.group(2), where),
                                "y": number(place.group(3), where)})
        elif match := EM_WORST.match(line):
            log["worst"] = (match.group(1), int(match.group(2)))
        elif match := FAILURE.match(line):
            log["failures"].append(match.group(1))
        else:
            raise ReportError(f"{where}: unparsed line '{line}'")

    if not log["files"]:
        raise ReportError(f"{path}: no line naming a current file")
    if not header:
        raise ReportError(f"{path}: no table header 'net layer shapes limit worst where'")
    if not log["rows"]:
        raise ReportError(f"{path}: no layer rows")
    if log["worst"] is None:
        raise ReportError(f"{path}: no 'em: worst ratio' line")
    if log["worst"][0] == "nan":
        raise ReportError(f"{path}: no segment was checked")
    worst = float(log["worst"][0])
    if abs(worst - max(row["ratio"] for row in log["rows"])) > 0.0015:
        raise ReportError(f"{path}: worst ratio {worst:.3f} is not the worst of its rows")
    return log


# ============================================================================
# Floorplan
# ============================================================================

class Floorplan:
    def __init__(self, plan_path, settings_path, figures, report_path):
        plan = read_json(plan_path)
        settings = read_toml(settings_path)
        try:
            self.die = [float(value) for value in plan["die"]]
            self.core = [float(value) for value in plan["core"]]
            width = float(plan["macro"]["width"])
            height = float(plan["macro"]["height"])
            self.banks = [(int(bank["bank"]), int(bank["column"]),
                           (bank["x"], bank["y"], bank["x"] + width, bank["y"] + height)) for bank in plan["banks"]]
            self.channels = [(int(channel["pair"]) + 1, float(channel["bottom"]), float(channel["top"]))
                             for channel in plan["channels"]]
            self.pads = {pad["name"]: (edge, pad["kind"], float(pad["centre"]))
                         for edge, pads in plan["pads"].items() for pad in pads}
            pad_settings = settings["pads"]
            self.seal = float(pad_settings["seal_ring"])
            self.bond = float(pad_settings["bond_pad"])
            self.pad_length = float(pad_settings["pad_length"])
        except (KeyError, TypeError, ValueError) as error:
            raise ReportError(f"{plan_path} or {settings_path}: missing or bad field {error}")

        width_um, height_um = self.die[2] - self.die[0], self.die[3] - self.die[1]
        for name, value in (("die_width_um", width_um), ("die_height_um", height_um)):
            if name not in figures:
                raise ReportError(f"{report_path}: no figure {name}")
            if abs(float(figures[name]) - value) > 0.01:
                raise ReportError(f"{plan_path}: die {width_um:g} x {height_um:g} um, but the run's "
                                  f"{name} is {figures[name]:g}")
        inset = self.seal + self.bond + self.pad_length
        self.ring = (self.die[0] + inset, self.die[1] + inset, self.die[2] - inset, self.die[3] - inset)
        self.field = (min(box[0] for _, _, box in self.banks), max(box[2] for _, _, box in self.banks))

    def bond_pad(self, name):
        edge, _, centre = self.pads[name]
        near, far = self.seal, self.seal + self.bond
        half = self.bond / 2
        left, bottom, right, top = self.die
        return {"west": (left + near, centre - half, left + far, centre + half),
                "east": (right - far, centre - half, right - near, centre + half),
                "south": (centre - half, bottom + near, centre + half, bottom + far),
                "north": (centre - half, top - far, centre + half, top - near)}[edge]

    def region(self, x, y):
        for bank, column, (left, bottom, right, top) in self.banks:
            if left <= x <= right and bottom <= y <= top:
                return f"SRAM column {COLUMN_NAMES[column]}, over bank {bank}"
        left, bottom, right, top = self.core
        if left <= x <= right and bottom <= y <= top:
            for channel, low, high in self.channels:
                if low <= y <= high and self.field[0] <= x <= self.field[1]:
                    return f"core, bank channel {channel}"
            distances = []
            for bank, _, (box_left, box_bottom, box_right, box_top) in self.banks:
                dx = max(box_left - x, 0.0, x - box_right)
                dy = max(box_bottom - y, 0.0, y - box_top)
                distances.append((math.hypot(dx, dy), bank))
            distance, bank = min(distances)
            if distance <= BESIDE_UM:
                return f"core, beside bank {bank}"
            return "core"
        inside_ring = (self.ring[0] <= x <= self.ring[2] and self.ring[1] <= y <= self.ring[3])
        bounds = self.core if inside_ring else self.ring
        sides = [side for side, outside in (("north", y > bounds[3]), ("south", y < bounds[1]),
                                            ("east", x > bounds[2]), ("west", x < bounds[0])) if outside]
        name = "core ring" if inside_ring else "pad ring"
        if len(sides) == 2:
            return f"{name}, {sides[0]}-{sides[1]} corner"
        return f"{name}, {sides[0]} {'side' if inside_ring else 'edge'}"


# ============================================================================
# Drop maps
# ============================================================================

GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11), ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00), "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    " ": (0x00,) * 7,
}

# Palette: fixed colours, then a blue to yellow ramp for the drop
WHITE, BLACK, OUTLINE, EMPTY = 0, 1, 2, 3
RAMP_START, RAMP_SIZE = 4, 200
RAMP_ANCHORS = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (96, 96, 96), (228, 228, 228)]
    for index in range(RAMP_SIZE):
        position = index / (RAMP_SIZE - 1) * (len(RAMP_ANCHORS) - 1)
        low = min(int(position), len(RAMP_ANCHORS) - 2)
        share = position - low
        colours.append(tuple(round(a + (b - a) * share) for a, b in zip(RAMP_ANCHORS[low], RAMP_ANCHORS[low + 1])))
    return bytes(value for colour in colours for value in colour)


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray([WHITE]) * (width * height)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def fill(self, left, top, right, bottom, colour):
        for y in range(max(top, 0), min(bottom, self.height - 1) + 1):
            for x in range(max(left, 0), min(right, self.width - 1) + 1):
                self.pixels[y * self.width + x] = colour

    def frame(self, left, top, right, bottom, colour):
        for x in range(left, right + 1):
            self.put(x, top, colour)
            self.put(x, bottom, colour)
        for y in range(top, bottom + 1):
            self.put(left, y, colour)
            self.put(right, y, colour)

    def text(self, x, y, string, colour, scale=1):
        for character in string:
            glyph = GLYPHS.get(character, GLYPHS.get(character.upper()))
            if glyph is None:
                raise ReportError(f"no glyph for '{character}' in a map label")
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale - 1, y + (row + 1) * scale - 1, colour)
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                       for row in range(self.height))

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette())
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def mv_label(value, scale_mv):
    return f"{value:.2f} mV" if scale_mv < 10 else f"{value:.1f} mV"


def drop_map(path, title, voltages, floorplan, sources, worst):
    left_um, bottom_um, right_um, top_um = floorplan.die
    columns = math.ceil((right_um - left_um) / UM_PER_PIXEL)
    rows = math.ceil((top_um - bottom_um) / UM_PER_PIXEL)
    margin, title_height = 8, 26
    bar_left = margin + columns + 12
    canvas = Canvas(bar_left + 12 + 6 + 8 * 6 + margin, title_height + rows + margin)

    def pixel(x, y):
        column = min(max(int((x - left_um) / UM_PER_PIXEL), 0), columns - 1)
        row = min(max(int((top_um - y) / UM_PER_PIXEL), 0), rows - 1)
        return margin + column, title_height + row

    # Worst drop in each square
    worst_in = [-1.0] * (columns * rows)
    for (_, _, x, y, _), drop in zip(voltages.rows, voltages.drops_mv):
        if not (left_um <= x <= right_um and bottom_um <= y <= top_um):
            raise ReportError(f"{voltages.path}: pin at ({x}, {y}) lies outside the die")
        column, row = pixel(x, y)
        index = (row - title_height) * columns + column - margin
        worst_in[index] = max(worst_in[index], drop)
    scale_mv = voltages.worst_mv if voltages.worst_mv > 0 else 1.0
    for index, drop in enumerate(worst_in):
        colour = EMPTY if drop < 0 else RAMP_START + min(RAMP_SIZE - 1, round(drop / scale_mv * (RAMP_SIZE - 1)))
        canvas.pixels[(title_height + index // columns) * canvas.width + margin + index % columns] = colour

    # Outlines, sources and the worst pin
    def outline(box, colour):
        x0, y0 = pixel(box[0], box[3])
        x1, y1 = pixel(box[2], box[1])
        canvas.frame(x0, y0, x1, y1, colour)

    outline(floorplan.core, OUTLINE)
    for _, _, box in floorplan.banks:
        outline(box, OUTLINE)
    for box in sources:
        x0, y0 = pixel(box[0], box[3])
        x1, y1 = pixel(box[2], box[1])
        canvas.fill(x0, y0, x1, y1, BLACK)
    canvas.frame(margin - 1, title_height - 1, margin + columns, title_height + rows, BLACK)
    x, y = pixel(worst[0], worst[1])
    for offset in range(-6, 7):
        if abs(offset) > 1:
            canvas.put(x + offset, y, BLACK)
            canvas.put(x, y + offset, BLACK)

    # Colour scale, largest drop at the top
    for row in range(rows):
        share = 1.0 - row / (rows - 1)
        canvas.fill(bar_left, title_height + row, bar_left + 11, title_height + row,
                    RAMP_START + round(share * (RAMP_SIZE - 1)))
    canvas.frame(bar_left - 1, title_height - 1, bar_left + 12, title_height + rows, BLACK)
    for share in (1.0, 0.5, 0.0):
        row = title_height + round((1.0 - share) * (rows - 1))
        canvas.fill(bar_left + 12, row, bar_left + 15, row, BLACK)
        canvas.text(bar_left + 18, min(max(row - 3, title_height), title_height + rows - 7),
                    mv_label(share * scale_mv, scale_mv), BLACK)

    canvas.text(margin, 6, title, BLACK, scale=2)
    canvas.save(path)


# ============================================================================
# Text
# ============================================================================

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def title(text, underline, over=False):
    rule = underline * len(text)
    return f"{rule}\n{text}\n{rule}" if over else f"{text}\n{rule}"


def paragraph(text, width=78):
    words = text.split()
    lines, current = [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return "\n".join(lines)


def bullets(items):
    return "\n".join(paragraph(f"* {item}").replace("\n", "\n  ") for item in items)


def number_text(value, digits=2):
    return f"{value:,.{digits}f}"


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="IR drop and electromigration report of a sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of cru_chip")
    parser.add_argument("--post", required=True, help="output folder of the post-route checks")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan generator")
    parser.add_argument("--floorplan", required=True, help="floorplan settings (flow/floorplan.toml)")
    parser.add_argument("--config", required=True, help="sign-off configuration (signoff/cru_chip.toml)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--repo", help="checkout in which to compare the run's inputs with the commit")
    parser.add_argument("--out", required=True, help="reStructuredText file; the maps go beside it")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Sign-off run
    # ------------------------------------------------------------------------
    report_path = os.path.join(args.signoff, "report.json")
    report = read_json(report_path)
    ir_check, drops, signoff_sources = read_ir_check(report, report_path)
    power = read_power_check(report, report_path)
    settings = power_settings(args.config)
    figures = report.get("figures", {})
    compared = compare_commit(report, args.repo, args.commit, report_path) if args.repo else []
    floorplan = Floorplan(args.plan, args.floorplan, figures, report_path)

    grid_mw = power["power_mw"] - power["pad_power_mw"]
    workload = {}
    pad_currents = {}
    for net in ("VDD", "VSS"):
        voltages = Voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"))
        stated = drops[net]
        if abs(voltages.worst_mv - stated["mv"]) > rounding(stated["mv_text"]):
            raise ReportError(f"{voltages.path}: worst drop {voltages.worst_mv:.3f} mV, but sign-off gives "
                              f"{stated['mv_text']} mV")
        count, layer = signoff_sources[net]
        pads = sorted(name for name, (_, kind, _) in floorplan.pads.items() if kind == net)
        if len(pads) != count:
            raise ReportError(f"{args.plan}: {len(pads)} {net} pads, but sign-off feeds {net} at {count}")
        boxes = {name: floorplan.bond_pad(name) for name in pads}
        path = os.path.join(args.signoff, "ir", f"{net}.current.csv")
        segments, crossing = read_currents(path, boxes)
        expected_ma = grid_mw / SUPPLY_V
        total_ma = sum(crossing.values()) * 1e3
        if abs(total_ma - expected_ma) > CURRENT_MATCH * expected_ma:
            raise ReportError(f"{path}: {total_ma:.2f} mA leaves the {net} pads, but the grid's "
                              f"{grid_mw:.2f} mW at {SUPPLY_V} V is {expected_ma:.2f} mA")
        for name, amperes in crossing.items():
            pad_currents[name] = (net, amperes * 1e3)
        workload[net] = {"voltages": voltages, "pin": voltages.worst_pin(stated["instance"]), "mv": voltages.worst_mv,
                         "limit": stated["limit"], "status": stated["status"], "segments": (path, segments),
                         "sources": list(boxes.values()), "layer": layer, "pads": pads}

    # ------------------------------------------------------------------------
    # BIST case
    # ------------------------------------------------------------------------
    bist_log_path = os.path.join(args.post, "ir_bist.log")
    bist_log = read_bist_log(bist_log_path)
    analyzer_text = bist_log["analyzer"][("IR report", "Worstcase IR drop")]
    analyzer_match = re.match(r"^([-0-9.eE+]+) V$", analyzer_text)
    if not analyzer_match:
        raise ReportError(f"{bist_log_path}: cannot parse the analyzer's worst drop '{analyzer_text}'")
    analyzer_mv = number(analyzer_match.group(1), bist_log_path) * 1e3
    for name, _, _ in bist_log["sources"]:
        if name not in floorplan.pads or floorplan.pads[name][1] not in ("VDD", "VSS"):
            raise ReportError(f"{bist_log_path}: source {name} is no core supply pad of {args.plan}")
    bist = {}
    for summary in bist_log["summaries"]:
        net = summary["net"]
        if abs(summary["volts"] - SUPPLY_V) > 1e-6:
            raise ReportError(f"{bist_log_path}: supply {summary['volts']} V, not {SUPPLY_V} V")
        voltages = Voltages(os.path.join(args.post, "ir_bist", f"{net}.voltage.csv"))
        drop_mv = voltages.worst_mv
        if abs(drop_mv - summary["mv"]) > rounding(summary["mv_text"]):
            # The check takes the analyzer's own worst node when it is lower than every pin.
            if summary["mv"] > drop_mv and abs(summary["mv"] - analyzer_mv) <= 0.01 * analyzer_mv + 0.05:
                drop_mv = summary["mv"]
            else:
                raise ReportError(f"{voltages.path}: worst drop {voltages.worst_mv:.3f} mV, but the BIST check gives "
                                  f"{summary['mv_text']} mV")
        named = summary["at"].rsplit("/", 1)[0]
        sources = [(name, box) for name, _, box in bist_log["sources"] if floorplan.pads[name][1] == net]
        if summary["pads"] != len(sources):
            raise ReportError(f"{bist_log_path}: {summary['pads']} pads feed {net}, "
                              f"but {len(sources)} source lines name {net} pads")
        bist[net] = {"voltages": voltages, "pin": voltages.worst_pin(named), "mv": drop_mv, "limit": summary["limit"],
                     "status": "fail" if bist_log["failures"] else "pass",
                     "sources": [box for _, box in sources], "pads": [name for name, _ in sources]}

    # ------------------------------------------------------------------------
    # Electromigration
    # ------------------------------------------------------------------------
    em_cases = []
    for case, log_name, folder, nets, current_files in (
            ("workload", "em_dc.log", "ir", workload, {net: workload[net]["segments"] for net in workload}),
            ("BIST", "em_dc_bist.log", "ir_bist", bist, {})):
        path = os.path.join(args.post, log_name)
        log = read_em_log(path)
        for file_name, segments, net in log["files"]:
            if os.path.basename(os.path.dirname(file_name)) != folder or os.path.basename(file_name) != f"{net}.current.csv":
                raise ReportError(f"{path}: reads {file_name}, which is not a {folder}/ current file")
            if net not in current_files:
                current_path = os.path.join(args.post if folder == "ir_bist" else args.signoff, folder,
                                            f"{net}.current.csv")
                current_files[net] = (current_path, read_currents(current_path, {})[0])
            if segments != current_files[net][1]:
                raise ReportError(f"{path}: {segments} segments of {net}, but {current_files[net][0]} "
                                  f"has {current_files[net][1]}")
        checked = {net for _, _, net in log["files"]}
        for net in nets:
            if net not in checked:
                raise ReportError(f"{path}: no current file of {net}")
        em_cases.append((case, log))

    # ------------------------------------------------------------------------
    # Maps
    # ------------------------------------------------------------------------
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    maps = []
    for case, results in (("workload", workload), ("bist", bist)):
        for net, result in results.items():
            image = os.path.join(folder, f"ir_{case}_{net.lower()}.png")
            pin = result["pin"]
            drop_map(image, f"{net} {case} {args.run}".upper(), result["voltages"], floorplan,
                     result["sources"], (pin[2], pin[3]))
            maps.append((case, net, os.path.basename(image), result))

    # ------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------
    limit = drops["VDD"]["limit"]
    limit_mv = limit / 100 * SUPPLY_V * 1e3
    bist_nets = sorted(bist)
    missing_bist = [net for net in ("VDD", "VSS") if net not in bist]
    out = []
    out.append("\n".join([
        ".. " + "=" * 76, ".. ir_report.rst", ".. Static IR drop and DC electromigration of the core grid",
        ".. " + "=" * 76,
        ".. Generated by scripts/ir_report.py (make ir-report). Edit the script, not this file."]))
    out.append(title("frauenfeld-cru IR Drop and Electromigration Report", "=", over=True))

    provenance = (f"This report is generated by ``scripts/ir_report.py`` from run {args.run} at commit "
                  f"{args.commit}. It reads the sign-off output ``{args.signoff}`` (verdict "
                  f"{report.get('verdict', 'not given')}) and the post-route checks' output ``{args.post}``.")
    if compared:
        places = sorted({name.split("/")[0] + ("/" if "/" in name else "") for name in compared})
        provenance += (f" The {len(compared)} inputs of the run that the commit tracks ({', '.join(places)}) "
                       f"are the commit's own.")
    else:
        provenance += " The run's inputs were not compared with the commit."
    out.append(paragraph(provenance))
    out.append(paragraph(
        f"The core supply of ``cru_chip`` (VDD and VSS at {SUPPLY_V:.1f} V) is fed at "
        f"{len(workload['VDD']['pads'])} VDD and {len(workload['VSS']['pads'])} VSS pads through the core ring. "
        f"The chip is one flat level, so the whole static drop limit of {limit:g} % ({limit_mv:.0f} mV) belongs "
        f"to its own grid. The bond wires, the package and the board lie outside the analysis."))

    # Static drop
    out.append(title("1 Static IR drop", "="))
    out.append(paragraph(
        "The worst static drop of each supply net is listed below. A VDD drop is the supply less the lowest "
        "pin voltage, and a VSS drop is the highest pin voltage above 0 V. BIST figures rest on an assumed "
        "logic activity (section 6) and are estimates."))
    rows = []
    for case, results, case_mw in (("workload", workload, grid_mw), ("BIST", bist, bist_log["power"]["core"])):
        for net in ("VDD", "VSS"):
            if net not in results:
                rows.append((case, net, number_text(case_mw), "not analysed", "", f"{limit:g} %", ""))
                continue
            result = results[net]
            percent = result["mv"] / (SUPPLY_V * 1e3) * 100
            estimate = " (estimate)" if case == "BIST" else ""
            rows.append((case, net, number_text(case_mw), f"{result['mv']:.2f}{estimate}", f"{percent:.2f} %",
                         f"{result['limit']:g} %", result["status"]))
    out.append(table(("Case", "Net", "Grid power (mW)", "Worst drop (mV)", "Share of 1.2 V", "Limit", "Result"),
                     rows))
    out.append(paragraph("The worst pins lie at the places below."))
    rows = []
    for case, results in (("workload", workload), ("BIST", bist)):
        for net in sorted(results):
            instance, terminal, x, y, _ = results[net]["pin"]
            rows.append((case, net, f"{x:.2f}", f"{y:.2f}", floorplan.region(x, y), f"{instance}/{terminal}"))
    out.append(table(("Case", "Net", "x (um)", "y (um)", "Region", "Pin"), rows))
    if missing_bist:
        out.append(paragraph(
            f"The BIST check (``make check-ir-bist``) analyses {', '.join(bist_nets)} alone, so the drop of "
            f"{', '.join(missing_bist)} during BIST is not known."))

    # Maps
    out.append(title("2 Drop maps", "="))
    out.append(paragraph(
        f"Each map shows the worst drop among the pins in every {UM_PER_PIXEL:g} um square of the die, on its own "
        f"colour scale. The core, the {len(floorplan.banks)} SRAM macros and the die are outlined, the supply sources are drawn "
        "black and the worst pin is marked by a cross. Squares without a pin are grey."))
    for index, (case, net, image, result) in enumerate(maps, start=1):
        label = "workload" if case == "workload" else "BIST, an estimate"
        out.append("\n".join([
            f".. figure:: {image}", f"   :alt: {net} drop map, {label}", "",
            f"   Figure {index}: {net}, {label}, worst {result['mv']:.2f} mV (run {args.run})"]))

    # Electromigration
    out.append(title("3 DC electromigration", "="))
    out.append(paragraph(
        "The project's EM check (``make check-em-dc`` and ``make check-em-dc-bist``) takes each grid segment's "
        "current from the analyzer's current file and divides it by the technology LEF's DCCURRENTDENSITY "
        "AVERAGE limit. A wire's current is taken per micrometre of the width of the shape that carries it, and "
        "a via resistor's current is shared by the cuts of its array. Grid shapes are the net's own wires and "
        "vias, and pin shapes are those of cells, macros and pads as their LEF draws them. The worst ratio of "
        "each net is given below, where 1.0 is the limit."))
    rows = []
    for case, log in em_cases:
        for net in sorted({row["net"] for row in log["rows"]}):
            worst = max((row for row in log["rows"] if row["net"] == net), key=lambda row: row["ratio"])
            rows.append((case, net, f"{worst['ratio']:.3f}", worst["layer"], worst["shapes"], worst["limit"],
                         worst["what"], f"{worst['x']:g}, {worst['y']:g}", floorplan.region(worst["x"], worst["y"]),
                         "fail" if log["failures"] else "pass"))
    out.append(table(("Case", "Net", "Ratio", "Layer", "Shapes", "Limit", "Current", "x, y (um)", "Region",
                      "Result"), rows))
    for case, log in em_cases:
        if log["failures"]:
            out.append(paragraph(f"The {case} check reported: " + "; ".join(log["failures"][:5]) + "."))

    # Power
    out.append(title("4 Power", "="))
    out.append(paragraph(
        "The power of each case is split below. The pads draw on their own supply and their current is left "
        "out of the core grid in both cases. The BIST check does not compute pad power."))
    bist_power = bist_log["power"]
    rows = [("workload", number_text(power["power_mw"]), number_text(grid_mw), number_text(power["macro_power_mw"]),
             number_text(grid_mw - power["macro_power_mw"]), number_text(power["pad_power_mw"])),
            ("BIST (estimate)", f"at least {number_text(bist_power['core'])}", number_text(bist_power["core"]),
             number_text(bist_power["macros"]), number_text(bist_power["logic"]), "not computed")]
    out.append(table(("Case", "Total (mW)", "Core grid (mW)", "Macros (mW)", "Other cells (mW)", "Pads (mW)"), rows))

    # Supply pads
    out.append(title("5 Supply pads", "="))
    out.append(paragraph(
        f"The sources of each case are listed below. At the workload, the current of each pad is the sum of the "
        f"analyzer's segment currents that leave its bond pad, and the pads of each net together carry the "
        f"grid's {grid_mw:.2f} mW at {SUPPLY_V:.1f} V ({grid_mw / SUPPLY_V:.2f} mA) within {CURRENT_MATCH * 100:g} %."))
    rows = []
    for name in sorted(pad_currents, key=lambda pad: (pad_currents[pad][0], pad)):
        net, milliamperes = pad_currents[name]
        edge = floorplan.pads[name][0]
        fed = ("yes" if name in bist.get(net, {}).get("pads", []) else "no") if net in bist else "not analysed"
        rows.append((name, net, edge, f"{milliamperes:.2f}", fed))
    out.append(table(("Pad", "Net", "Edge", "Workload current (mA)", "BIST source"), rows))
    worst_pad = max(pad_currents, key=lambda pad: pad_currents[pad][1])
    out.append(paragraph(
        f"The most heavily loaded pad at the workload is ``{worst_pad}`` with "
        f"{pad_currents[worst_pad][1]:.2f} mA, which its bond wire carries too."))

    # Assumptions
    out.append(title("6 Assumptions", "="))
    if settings:
        configured = ", ".join(f"{key} = {json.dumps(value)}" for key, value in sorted(settings.items()))
        activity_source = f"The sign-off configuration's [power] table sets {configured}."
    else:
        activity_source = ("The sign-off configuration sets no [power] table, so sign-off takes its defaults: "
                           "the testbench run named workload, the first mode and the typical corner.")
    bist_corner = os.path.basename(bist_log["parasitics"]).removesuffix(".spef")
    workload_layers = sorted({result["layer"] for result in workload.values()})
    items = [
        f"Workload activity. {activity_source} Its power check read the run {power['run']} in mode "
        f"{power['mode']}, {power['workload_ns'] / 1e6:.2f} ms of simulated time.",
        f"BIST activity. Every bank is written through its BIST port in every cycle "
        f"({bist_power['each']:.2f} mW per macro), and every other net toggles in "
        f"{float(bist_power['activity']) * 100:g} % of core_clk cycles. The logic activity is assumed, not simulated, "
        f"so the BIST figures are estimates.",
        f"Corner. Both cases are analysed at the typical corner: the workload at {power['corner']} with "
        f"extracted parasitics, and BIST with the typical Liberty and the parasitics {bist_corner}. The slow "
        f"and fast corners are not analysed.",
        f"Sources. Sign-off feeds each net with an ideal {SUPPLY_V:.1f} V on the {', '.join(workload_layers)} "
        f"pin shape of each supply pad's bond pad. The BIST check feeds VDD on the core rail of each VDD pad "
        f"cell, so the pad cell's own metal between bond pad and rail is left out of the BIST case.",
        "Outside the die. The bond wires, the package and the board are not analysed. Their drop adds to the "
        "figures above and is not part of the die's limit.",
    ]
    out.append(paragraph("The figures rest on the assumptions below."))
    out.append(bullets(items))
    out.append(paragraph("Sign-off's ir and power checks add the notes below."))
    out.append(bullets(f"{note[0].upper()}{note[1:]}." for note in ir_check["notes"] + power["notes"]))

    # Gaps
    out.append(title("7 Not shown", "="))
    gaps = []
    if missing_bist:
        gaps.append(f"The {' and '.join(missing_bist)} drop during BIST and its map, since the BIST check "
                    f"analyses {' and '.join(bist_nets)} alone.")
    gaps.append("The current of each pad during BIST. The BIST sources are the pad cells' core rails, which the "
                "core ring passes through, and the current file gives no direction, so a pad's share cannot be "
                "told from the ring's own current.")
    gaps.append("Drop at the slow and fast corners, and dynamic drop.")
    out.append(paragraph("The report leaves out the items below."))
    out.append(bullets(gaps))

    with open(args.out, "w") as handle:
        handle.write("\n\n".join(out) + "\n")

    summary = ", ".join(f"{case} {net} {result['mv']:.2f} mV" for case, net, _, result in maps)
    print(f"ir report: {args.out}, {len(maps)} maps; {summary}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL  ir report: {error}")
        sys.exit(1)
