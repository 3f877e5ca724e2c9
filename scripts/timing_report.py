#!/usr/bin/env python3
# ============================================================================
# timing_report.py
# Timing report of one sign-off run
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

CHECKS = {
    "setup": ("max", ("setup", "latch setup", "clock gating setup")),
    "hold": ("min", ("hold", "clock gating hold")),
    "recovery": ("max", ("recovery",)),
    "removal": ("min", ("removal",)),
    "output_setup": ("max", ("output setup",)),
    "output_hold": ("min", ("output hold",)),
}
CORE_CHECKS = ("setup", "hold", "recovery", "removal")
PORT_CHECKS = ("output_setup", "output_hold", "pulse_width")
ROLES = {side: {role for other, roles in CHECKS.values() if other == side for role in roles}
         for side in ("max", "min")}

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing")
SDC_COMMANDS = EXCEPTIONS + ("create_clock", "create_generated_clock", "set_clock_uncertainty",
                             "set_timing_derate", "set_driving_cell", "set_load", "set_input_delay",
                             "set_output_delay", "set_propagated_clock", "set_clock_latency",
                             "set_clock_transition", "set", "source")
STA_KINDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "pad", "port",
             "register", "sdc", "sink", "slack", "width", "worst"}
AUDIT_KINDS = {"after-hold", "after-inside", "after-pair", "after-port", "before-hold", "before-inside",
               "before-pair", "before-port", "between", "covers", "data_pin", "end", "port_register", "sdc",
               "start", "timed", "unconstrained"}

# Functional mode ports by interface
PORT_MODE = "func"
INTERFACES = (
    ("west inputs", ("modem_data[*]", "modem_sof", "modem_valid")),
    ("SPI inputs", ("spi_mosi", "spi_cs_n")),
    ("SPI output", ("spi_miso",)),
    ("east outputs", ("trib_clk[*]", "trib_data[*]")),
    ("level outputs", ("irq_n", "bist_done", "bist_fail")),
    ("reset", ("rst_n",)),
)
SKEW_CORNERS = ("slow", "fast")
COVER_WORDS = re.compile(r"\b(testbench|assertions?|prove[sdn]?|proof|formal(ly)?|model[- ]check\w*)\b", re.I)
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"


class ReportError(Exception):
    pass


def close(first, second):
    return abs(first - second) <= 1e-4 + 1e-4 * abs(second)


def glob_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def rtl_name(instance):
    return instance.split("$", 1)[0]


def tag_of(corner):
    return corner.split("_", 1)[0]


# ============================================================================
# Tcl words
# ============================================================================

def tcl_words(text, where):
    found = []
    current = ""
    depth = 0
    quoted = False
    for char in text:
        if not quoted and char in "{[":
            depth += 1
        elif not quoted and char in "}]":
            depth -= 1
            if depth < 0:
                raise ReportError(f"{where}: unbalanced '{char}'")
        elif char == '"' and depth == 0:
            quoted = not quoted
        if char.isspace() and depth == 0 and not quoted:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth or quoted:
        raise ReportError(f"{where}: unbalanced braces or quotes")
    if current:
        found.append(current)
    return found


GETTER = re.compile(r"^\[(get_ports|get_clocks|get_pins|get_cells|all_inputs|all_outputs|all_clocks)\b(.*)\]$",
                    re.S)
GETTER_KINDS = {"get_ports": "port", "all_inputs": "port", "all_outputs": "port", "get_clocks": "clock",
                "all_clocks": "clock", "get_pins": "pin", "get_cells": "cell"}


def object_list(word, where):
    match = GETTER.match(word)
    if not match:
        raise ReportError(f"{where}: cannot read the object list '{word}'")
    getter, rest = match.groups()
    patterns = []
    direction = {"all_inputs": "input", "all_outputs": "output"}.get(getter)
    tokens = tcl_words(rest, where)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "-filter" and index + 1 < len(tokens):
            filter_match = re.match(r'^["{]\s*direction\s*==\s*(input|output)\s*["}]$', tokens[index + 1])
            if not filter_match:
                raise ReportError(f"{where}: unknown filter {tokens[index + 1]}")
            direction = filter_match.group(1)
            index += 2
            continue
        if token in ("-quiet", "-hierarchical", "-hier"):
            index += 1
            continue
        if token.startswith("-"):
            raise ReportError(f"{where}: unknown option {token} of {getter}")
        patterns += token.strip("{}").split()
        index += 1
    if getter in ("all_inputs", "all_outputs", "all_clocks"):
        patterns = ["*"]
    return GETTER_KINDS[getter], patterns, direction


# ============================================================================
# Constraints
# ============================================================================

RULE_COMMENT = re.compile(r"^#\s*[=\-]{10,}\s*$")


class Command:
    def __init__(self, path, line, name, text, reason):
        self.path = path
        self.line = line
        self.name = name
        self.text = text
        self.reason = reason
        self.modes = []

    @property
    def key(self):
        return (os.path.basename(self.path), self.line)

    @property
    def location(self):
        return f"{os.path.basename(self.path)}:{self.line}"

    def options(self):
        where = f"{self.path}:{self.line}"
        found = {"flags": set(), "values": [], "from": [], "to": [], "through": [], "objects": []}
        tokens = tcl_words(self.text, where)[1:]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if self.name == "set_disable_timing" and token in ("-from", "-to") and index + 1 < len(tokens):
                found["arc_" + token.lstrip("-")] = tokens[index + 1]
                index += 2
            elif token in ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to") \
                    and index + 1 < len(tokens):
                found[token.split("_")[-1].lstrip("-")].append(object_list(tokens[index + 1], where))
                index += 2
            elif token in ("-clock", "-comment", "-lib_cell", "-pin", "-name", "-period") \
                    and index + 1 < len(tokens):
                found[token.lstrip("-")] = tokens[index + 1].strip('{}"')
                index += 2
            elif token.startswith("-") and not re.fullmatch(NUMBER, token):
                found["flags"].add(token)
                index += 1
            elif token.startswith("["):
                found["objects"].append(object_list(token, where))
                index += 1
            else:
                found["values"].append(token)
                index += 1
        return found


def logical_lines(path):
    with open(path) as handle:
        raw = handle.read().split("\n")
    lines = []
    index = 0
    while index < len(raw):
        first = index + 1
        text = raw[index]
        index += 1
        while (text.endswith("\\") or text.count("{") + text.count("[") > text.count("}") + text.count("]")) \
                and index < len(raw) and not text.lstrip().startswith("#"):
            text = text.rstrip("\\") + " " + raw[index].strip()
            index += 1
        lines.append((first, text))
    return lines


def substitute(text, variables, where):
    def value(match):
        name = match.group(1) or match.group(2)
        if name not in variables:
            raise ReportError(f"{where}: unknown variable ${name}")
        return variables[name]
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


def reason_above(lines, index):
    position = index - 1
    while position >= 0:
        text = lines[position][1].strip()
        if text and not text.startswith("#") and text.split()[0] in EXCEPTIONS:
            position -= 1
            continue
        break
    comment = []
    while position >= 0:
        text = lines[position][1].strip()
        if not text.startswith("#") or RULE_COMMENT.match(text):
            break
        comment.insert(0, text.lstrip("#").strip())
        position -= 1
    return " ".join(part for part in comment if part)


def read_sdc(root, path, variables, commands, trail):
    full = os.path.join(root, path)
    if not os.path.isfile(full):
        raise ReportError(f"{full}: missing constraints")
    if path in trail:
        raise ReportError(f"{full}: sources itself")
    lines = logical_lines(full)
    for index, (number, text) in enumerate(lines):
        where = f"{full}:{number}"
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        trailing = ""
        split = re.split(r";\s*#", stripped, maxsplit=1)
        if len(split) == 2:
            stripped, trailing = split[0].strip(), split[1].strip()
        name = stripped.split()[0]
        if name not in SDC_COMMANDS:
            raise ReportError(f"{where}: unparsed line '{stripped}'")
        if name == "set":
            words = tcl_words(stripped, where)
            if len(words) != 3:
                raise ReportError(f"{where}: unparsed line '{stripped}'")
            variables[words[1]] = substitute(words[2], variables, where)
            continue
        if name == "source":
            words = tcl_words(stripped, where)
            if len(words) != 2:
                raise ReportError(f"{where}: unparsed line '{stripped}'")
            read_sdc(root, words[1], variables, commands, trail + [path])
            continue
        text = substitute(stripped, variables, where)
        reason = ""
        if name in EXCEPTIONS:
            comment = re.search(r'-comment\s+(\{[^}]*\}|"[^"]*")', stripped)
            reason = trailing or (comment.group(1).strip('{}"') if comment else "") or reason_above(lines, index)
            if len(reason.split()) < 3:
                raise ReportError(f"{where}: {name} has no reason comment (three words or more above it)")
        commands.append(Command(path, number, name, text, reason))


def read_modes(root, config):
    modes = {}
    for mode in config["mode"]:
        if "name" not in mode or not mode.get("sdc"):
            raise ReportError("a [[mode]] of the sign-off configuration has no name or sdc")
        commands = []
        variables = {}
        for path in mode["sdc"]:
            read_sdc(root, path, variables, commands, [])
        modes[mode["name"]] = commands
    return modes


def exceptions_of(modes):
    merged = {}
    for mode, commands in modes.items():
        for command in commands:
            if command.name not in EXCEPTIONS:
                continue
            kept = merged.setdefault(command.key, command)
            kept.modes.append(mode)
    return list(merged.values())


# ============================================================================
# Sign-off tables
# ============================================================================

def read_sta(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing sign-off timing table")
    table = {"worst": {}, "ports": {}, "clocks": set(), "sdc": [], "calls": set(), "sinks": {}, "slack": [],
             "width_count": 0, "width_worst": None, "width_failing": 0, "width_tns": 0.0}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise ReportError(f"{where}: text after the end line")
            if kind not in STA_KINDS:
                raise ReportError(f"{where}: unparsed line '{line.strip()[:100]}'")
            try:
                if kind == "slack":
                    if len(fields) != 7 or fields[1] not in ROLES or fields[2] not in ROLES[fields[1]] \
                            or fields[3] not in ("0", "1"):
                        raise ValueError
                    table["slack"].append((fields[1], fields[2], fields[3] == "1", float(fields[4]), fields[5],
                                           fields[6]))
                elif kind == "width":
                    if len(fields) != 3:
                        raise ValueError
                    width = float(fields[1])
                    table["width_count"] += 1
                    if table["width_worst"] is None or width < table["width_worst"][0]:
                        table["width_worst"] = (width, fields[2])
                    if width < 0:
                        table["width_failing"] += 1
                        table["width_tns"] += width
                elif kind == "worst":
                    if fields[1] not in ROLES:
                        raise ValueError
                    table["worst"][fields[1]] = float(fields[2])
                elif kind == "port":
                    if fields[2] not in ("input", "output", "inout"):
                        raise ValueError
                    table["ports"][fields[1]] = fields[2]
                elif kind == "clock":
                    table["clocks"].add(fields[1])
                elif kind == "sink":
                    float(fields[3])
                    table["sinks"][instance_of(fields[2])] = fields[1]
                elif kind == "sdc":
                    table["sdc"].append(fields[1:])
                elif kind == "call":
                    location = re.match(r"^(.+):(\d+)$", fields[2])
                    if not location:
                        raise ValueError
                    if fields[1] in EXCEPTIONS:
                        table["calls"].add((os.path.basename(location.group(1)), int(location.group(2))))
                elif kind == "end":
                    ended = True
            except (ValueError, IndexError):
                raise ReportError(f"{where}: unparsed {kind} line '{line.strip()[:100]}'")
    if not ended:
        raise ReportError(f"{path}: no end line, so the table is cut short")
    if set(table["worst"]) != set(ROLES):
        raise ReportError(f"{path}: no worst max and min slack")
    for side in ROLES:
        listed = [entry[3] for entry in table["slack"] if entry[0] == side]
        if not listed or not close(min(listed), table["worst"][side]):
            raise ReportError(f"{path}: the {side} endpoint slacks do not reach the worst slack "
                              f"{table['worst'][side]:.4f} ns")
    return table


def read_libraries(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing sign-off session script")
    with open(path) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        raise ReportError(f"{path}: names no libraries")
    return [os.path.basename(name) for name in re.findall(r'[^" ]+', match.group(1))]


def read_audit(path):
    covers = {}
    starts = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended or fields[0] not in AUDIT_KINDS:
                raise ReportError(f"{path}:{number}: unparsed line '{line.strip()[:100]}'")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "covers":
                location = re.match(r"^(.+):(\d+)$", fields[2]) if len(fields) == 4 else None
                if not location or not fields[3].isdigit():
                    raise ReportError(f"{path}:{number}: unparsed covers line '{line.strip()}'")
                covers[(os.path.basename(location.group(1)), int(location.group(2)))] = int(fields[3])
            elif fields[0] == "start":
                if len(fields) != 5:
                    raise ReportError(f"{path}:{number}: unparsed start line '{line.strip()}'")
                starts.append((fields[1], fields[2], fields[4]))
    if not ended:
        raise ReportError(f"{path}: no end line, so the audit is cut short")
    return {"covers": covers, "starts": starts}


ITEM = re.compile(rf"^({NUMBER}) ns \(at (least|most) ({NUMBER})\), (.+)$")


def read_signoff(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing sign-off report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: cannot parse ({error})")
    for name in ("slack", "clocks", "exceptions", "crossings"):
        check = report.get("checks", {}).get(name)
        if not isinstance(check, dict) or not isinstance(check.get("items"), list):
            raise ReportError(f"{path}: no checks.{name} section")
    return report


def items_of(report, check):
    return {item["name"]: item for item in report["checks"][check]["items"]}


def slack_item(items, name, path):
    if name not in items:
        raise ReportError(f"{path}: no {name} item")
    item = items[name]
    match = ITEM.match(item.get("text", ""))
    if not match:
        raise ReportError(f"{path}: {name}: unparsed text '{item.get('text')}'")
    value, _, limit, where = match.groups()
    start, _, end = where.partition(" to ")
    if not end:
        start, end = "", where
    return {"value": float(value), "limit": float(limit), "start": start, "end": end,
            "status": item.get("status", "?")}


# ============================================================================
# Project reports
# ============================================================================

TRIAGE_TITLE = re.compile(r"^(\S+) (\S+)$")
TRIAGE_COLUMNS = ("check", "kind", "launch", "capture", "clocks", "worst", "<0.5", "<0", "ends", "rpt",
                  "worst start", "worst end")


def read_triage(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing timing triage output (make timing-triage)")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or not lines[0].startswith("Timing classes of "):
        raise ReportError(f"{path}:1: not a timing triage output")
    tables = {}
    section = None
    index = 1
    while index < len(lines):
        line = lines[index]
        where = f"{path}:{index + 1}"
        if not line.strip() or line.startswith("Slack in ns,") or re.match(r"^-+$", line) \
                or re.match(r"^\S+\.rpt holds \d+ paths", line) or re.match(r"^\d+ endpoints have a clock", line) \
                or re.match(r"^\d+ more classes, \d+ endpoints", line):
            index += 1
            continue
        title = TRIAGE_TITLE.match(line)
        if title and index + 1 < len(lines) and re.match(r"^-+$", lines[index + 1]):
            section = title.groups()
            index += 1
            continue
        if re.match(r"^=+( +=+)+$", line):
            if section is None:
                raise ReportError(f"{where}: table before any mode and corner")
            bounds = [(found.start(), found.end()) for found in re.finditer(r"=+", line)]
            if len(bounds) != len(TRIAGE_COLUMNS) or index + 2 >= len(lines):
                raise ReportError(f"{where}: table of {len(bounds)} columns")

            def cells(text):
                return [text[start:(bounds[number + 1][0] if number + 1 < len(bounds) else None)].strip()
                        for number, (start, _) in enumerate(bounds)]
            if tuple(cells(lines[index + 1])) != TRIAGE_COLUMNS or lines[index + 2] != line:
                raise ReportError(f"{path}:{index + 2}: unknown table header")
            index += 3
            rows = []
            while index < len(lines) and lines[index] != line:
                row = dict(zip(TRIAGE_COLUMNS, cells(lines[index])))
                try:
                    row["worst"] = float(row["worst"])
                    row["<0.5"], row["<0"], row["ends"] = int(row["<0.5"]), int(row["<0"]), int(row["ends"])
                except ValueError:
                    raise ReportError(f"{path}:{index + 1}: unparsed row '{lines[index].strip()}'")
                if row["check"] not in ("setup", "hold"):
                    raise ReportError(f"{path}:{index + 1}: unknown check '{row['check']}'")
                rows.append(row)
                index += 1
            if index >= len(lines) or not rows:
                raise ReportError(f"{where}: table without rows or closing rule")
            side = rows[0]["check"]
            tables[(section[0], section[1], side)] = rows
            index += 1
            continue
        raise ReportError(f"{where}: unparsed line '{line.strip()}'")
    return tables


CLOCK_HEADER = ["macro", "early", "late", "pins", "min", "mean", "max", "capt", "min", "mean", "max", "pin-mac",
                "cap-mac"]
TREE_HEADER = ["clock", "sinks", "min", "mean", "max", "skew"]
GATED_HEADER = ["tree", "trees", "buffers", "gates", "sinks", "min", "mean", "max", "skew"]
GATING_HEADER = ["gate", "count", "setup", "hold", "worst", "setup", "at"]
CLOCK_TEXT = ("Trees from each clock source and each clock gate, by kind:",
              "clock input it drives, register sinks and their late arrival,",
              "Gating checks at the GATE pin of each kind of clock gate,")


def read_clock_report(path, corner):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing clock report (make clock-report)")
    with open(path) as handle:
        lines = handle.read().split("\n")
    report = {"macros": [], "trees": {}, "gated": {}, "gating": {}, "database": None, "parasitics": None}
    if not lines or lines[0] != f"Clock report, func mode, {corner}":
        raise ReportError(f"{path}:1: not the func clock report of {corner}")
    state = "head"
    for number, line in enumerate(lines[1:], 2):
        where = f"{path}:{number}"
        words = line.split()
        if state == "head":
            if line.startswith("database "):
                report["database"] = line.split(None, 1)[1]
            elif line.startswith("parasitics "):
                spef = line.split()[1]
                if os.path.basename(spef) != f"{corner}.spef":
                    raise ReportError(f"{where}: parasitics {spef} are not of {corner}")
                report["parasitics"] = spef
            elif words == CLOCK_HEADER:
                state = "macros"
        elif state == "macros":
            summary = re.match(rf"^pin-mac over the macros: min ({NUMBER}), mean ({NUMBER}), max ({NUMBER}) ns$",
                               line)
            if summary:
                state = "between"
                continue
            try:
                if len(words) != 13:
                    raise ValueError
                report["macros"].append({"name": words[0], "early": float(words[1]), "late": float(words[2]),
                                         "pin_lead": float(words[11]), "capture_lead": float(words[12])})
            except ValueError:
                raise ReportError(f"{where}: unparsed macro line '{line.strip()}'")
        elif state == "between":
            if words == TREE_HEADER:
                state = "trees"
            elif line and not line.startswith("Late arrival at the register clock pins"):
                raise ReportError(f"{where}: unparsed line '{line.strip()}'")
        elif state == "trees":
            if not line:
                state = "rest"
                continue
            try:
                if len(words) != 6:
                    raise ValueError
                report["trees"][words[0]] = {"sinks": int(words[1]), "min": float(words[2]),
                                             "mean": float(words[3]), "max": float(words[4]),
                                             "skew": float(words[5])}
            except ValueError:
                raise ReportError(f"{where}: unparsed clock line '{line.strip()}'")
        elif state == "gated":
            # The trees of each clock source and kind of gate, and their total
            if not line:
                state = "rest"
                continue
            try:
                if words[0] == "total" and len(words) == 4:
                    report["gated_total"] = [int(word) for word in words[1:]]
                    continue
                if len(words) != 9:
                    raise ValueError
                report["gated"][words[0]] = {"trees": int(words[1]), "buffers": int(words[2]),
                                             "gates": int(words[3]), "sinks": int(words[4]),
                                             "mean": float(words[6]), "skew": float(words[8])}
            except ValueError:
                raise ReportError(f"{where}: unparsed tree line '{line.strip()}'")
        elif state == "gating":
            # Worst gating slack of each kind of gate
            if not line:
                state = "rest"
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                report["gating"][words[0]] = {"count": int(words[1]), "setup": float(words[2]),
                                              "hold": float(words[3])}
            except ValueError:
                raise ReportError(f"{where}: unparsed gating line '{line.strip()}'")
        elif state == "rest" and words == GATED_HEADER:
            state = "gated"
        elif state == "rest" and words == GATING_HEADER:
            state = "gating"
        elif state == "rest" and line.startswith(CLOCK_TEXT):
            continue
        elif state == "rest":
            if line and not re.match(r"^(Hold buffers|Final hold buffers|database +total)", line) \
                    and not re.match(r"^\S+ +\d+ +\d+ +\d+$", line) and not re.match(r"^[a-z ]+ +\d+$", line):
                raise ReportError(f"{where}: unparsed line '{line.strip()}'")
    if state not in ("trees", "rest", "gated", "gating") or not report["macros"] or not report["trees"]:
        raise ReportError(f"{path}: cut short, no macro or clock table")
    if report["database"] is None or report["parasitics"] is None:
        raise ReportError(f"{path}: names no database or parasitics")
    return report


SKEW_ROW = re.compile(rf"^(\d+) +(late|early) +({NUMBER}) +({NUMBER}) +({NUMBER})$")
SKEW_PAIR = re.compile(rf"^(\d+) +skew +({NUMBER})$")
SKEW_SUMMARY = re.compile(rf"^pair skew (\w+): worst ({NUMBER}) ns on tributary (\d+), limit ({NUMBER}) ns, "
                          rf"(\d+) failures$")


def read_pair_skew(path, corner, pairs):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing pair skew log (make check-pair-skew)")
    found = {"skews": {}, "parasitics": None, "summary": None, "failures": []}
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip() or line.startswith("[INFO") or line.startswith("constraints: "):
                continue
            if line.startswith("parasitics: "):
                found["parasitics"] = line.split(": ", 1)[1]
            elif line.split() == ["pair", "arrival", "data", "^", "data", "v", "clock", "v"]:
                header = True
            elif header and SKEW_ROW.match(line):
                continue
            elif header and SKEW_PAIR.match(line):
                pair, skew = SKEW_PAIR.match(line).groups()
                found["skews"][int(pair)] = float(skew)
            elif line.startswith(f"FAIL  pair skew {corner}: "):
                found["failures"].append(line)
            elif SKEW_SUMMARY.match(line):
                found["summary"] = SKEW_SUMMARY.match(line).groups()
            else:
                raise ReportError(f"{where}: unparsed line '{line.strip()}'")
    if found["summary"] is None:
        raise ReportError(f"{path}: no pair skew summary line, so no figure")
    name, worst, tributary, limit, failures = found["summary"]
    if name != corner:
        raise ReportError(f"{path}: summary of corner {name}, {corner} expected")
    if sorted(found["skews"]) != list(range(pairs)):
        raise ReportError(f"{path}: skew of {len(found['skews'])} tributaries, {pairs} expected")
    largest = max(found["skews"], key=lambda pair: found["skews"][pair])
    if abs(found["skews"][largest] - float(worst)) > 0.0005:
        raise ReportError(f"{path}: summary worst {worst} ns, the rows give {found['skews'][largest]:.3f} ns")
    if found["parasitics"] is None:
        raise ReportError(f"{path}: names no parasitics")
    return {"worst": float(worst), "tributary": int(tributary), "limit": float(limit),
            "failures": int(failures), "parasitics": found["parasitics"], "path": path}


# ============================================================================
# Figures
# ============================================================================

def entries_of(table, check):
    side, roles = CHECKS[check]
    return [entry for entry in table["slack"] if entry[0] == side and entry[1] in roles]


def check_figure(table, check):
    if check == "pulse_width":
        worst = table["width_worst"][0] if table["width_worst"] else None
        return {"count": table["width_count"], "worst": worst, "failing": table["width_failing"],
                "tns": table["width_tns"]}
    entries = entries_of(table, check)
    failing = [entry[3] for entry in entries if entry[3] < 0]
    return {"count": len(entries), "worst": min((entry[3] for entry in entries), default=None),
            "failing": len(failing), "tns": sum(failing)}


def slack_rows(report, tables, modes, corners, checks, report_path):
    items = items_of(report, "slack")
    rows = []
    for check in checks:
        for mode in modes:
            for corner in corners:
                item = slack_item(items, f"{check}/{mode}/{corner}", report_path)
                figure = check_figure(tables[(mode, corner)], check)
                if figure["worst"] is None or not close(item["value"], figure["worst"]):
                    listed = "none" if figure["worst"] is None else f"{figure['worst']:.4f} ns"
                    raise ReportError(f"{check}/{mode}/{corner}: report.json gives {item['value']} ns, "
                                      f"sta.tsv {listed}")
                rows.append((check, mode, corner, item, figure))
    return rows


def port_clocks(table):
    clocks = {}
    for fields in table["sdc"]:
        if fields[0] == "set_input_delay" and "-clock" in fields:
            port = fields[-1].split(":", 1)[1]
            clocks.setdefault(port, set()).add(fields[fields.index("-clock") + 1].split(":", 1)[1])
    return clocks


def clock_of(table, pin, inputs):
    if "/" not in pin:
        return inputs.get(pin, set())
    clock = table["sinks"].get(instance_of(pin))
    return {clock} if clock else set()


def match_objects(lists, table, kind):
    names = set()
    for found_kind, patterns, direction in lists:
        if found_kind != kind:
            continue
        pool = table["ports"] if kind == "port" else table["clocks"]
        for pattern in patterns:
            regex = glob_regex(pattern)
            names |= {name for name in pool if regex.match(name)
                      and (direction is None or table["ports"].get(name) == direction)}
    return names


def bounded_entries(command, table):
    options = command.options()
    side = "max" if command.name == "set_max_delay" else "min"
    inputs = port_clocks(table)
    ends = {}
    for key in ("from", "to"):
        if options[key]:
            ends[key] = (match_objects(options[key], table, "port"), match_objects(options[key], table, "clock"))

    def takes(key, pin):
        if key not in ends:
            return True
        ports, clocks = ends[key]
        return pin in ports or bool(clock_of(table, pin, inputs) & clocks)
    return [entry for entry in table["slack"] if entry[0] == side and takes("from", entry[5]) and takes("to", entry[4])]


# ============================================================================
# Covers of the exceptions
# ============================================================================

def effective(table, name):
    return [fields[1:] for fields in table["sdc"] if fields[0] == name]


def case_objects(table):
    cases = {}
    for fields in effective(table, "set_case_analysis"):
        if len(fields) != 2:
            raise ReportError(f"unparsed set_case_analysis in sta.tsv: {fields}")
        cases[fields[1]] = fields[0]
    return cases


def disabled_arcs(table):
    arcs = set()
    for fields in effective(table, "set_disable_timing"):
        if len(fields) != 5 or fields[0] != "-from" or fields[2] != "-to":
            raise ReportError(f"unparsed set_disable_timing in sta.tsv: {fields}")
        arcs.add((fields[4], fields[1], fields[3]))
    return arcs


def named(lists, objects):
    picked = set()
    for kind, patterns, _ in lists:
        prefix = {"port": "ports:", "pin": "pins:", "cell": "cells:", "clock": "clocks:"}[kind]
        for pattern in patterns:
            regex = glob_regex(prefix + pattern)
            picked |= {name for name in objects if regex.match(name)}
    return picked


def cover_case(command, first_tables):
    options = command.options()
    value = options["values"][0] if options["values"] else None
    mode = command.modes[0]
    cases = case_objects(first_tables[mode])
    objects = {name for name in named(options["objects"], cases) if cases[name] == value}
    if not objects:
        raise ReportError(f"{command.location}: set_case_analysis matches nothing in the {mode} run")
    timed = {}
    for other, table in first_tables.items():
        if other in command.modes:
            continue
        others = case_objects(table)
        states = sorted({others.get(name, "free") for name in objects})
        if states != [value]:
            state = " or ".join("free" if state == "free" else f"at {state}" for state in states)
            timed.setdefault(state, []).append(other)
    return [f"timed {state} in {' and '.join(others)}" for state, others in timed.items()]


def cover_disable(command, first_tables, disabled_notes):
    options = command.options()
    cells = named(options["objects"], {arc[0] for arc in disabled_arcs(first_tables[command.modes[0]])})
    arcs = {arc for arc in disabled_arcs(first_tables[command.modes[0]])
            if arc[0] in cells and arc[1:] == (options.get("arc_from"), options.get("arc_to"))}
    if not arcs:
        raise ReportError(f"{command.location}: set_disable_timing matches nothing in the "
                          f"{command.modes[0]} run")
    timed = [other for other, table in first_tables.items()
             if other not in command.modes and not arcs <= disabled_arcs(table)]
    covers = [f"arc timed in {' and '.join(timed)}"] if timed else []
    if command.key in disabled_notes:
        covers.append("sign-off notes paths through it as not timed")
    return covers


def crossing_entries(config, report):
    items = items_of(report, "crossings")
    notes = " ".join(report["checks"]["crossings"].get("notes", []))
    unverified = set()
    match = re.search(r"not verified: ([^\"]+?)(?:$|\")", notes)
    if match:
        unverified = {name.strip() for name in match.group(1).split(",")}
    entries = []
    counts = {}
    for entry in config.get("crossing", []):
        if not entry.get("from") or "scheme" not in entry:
            raise ReportError("a [[crossing]] of the sign-off configuration has no scheme or from")
        name = f"{entry['scheme']}/{entry['from'][0]}"
        counts[name] = counts.get(name, 0) + 1
        if counts[name] > 1:
            name += f"#{counts[name]}"
        item = items.get(name)
        if item is None:
            raise ReportError(f"report.json has no crossings item {name}")
        state = "listed, not verified by sign-off" if name in unverified else \
            f"sign-off {item['status']}, {item['text']}"
        entries.append({"name": name, "patterns": [glob_regex(pattern) for pattern in entry["from"]],
                        "modes": entry.get("modes"), "reason": entry.get("reason", ""), "state": state})
    return entries


def cover_crossing(command, crossings, first_tables, audits):
    options = command.options()
    starts = set()
    for mode in command.modes:
        table = first_tables[mode]
        starts |= match_objects(options["from"], table, "port")
        launch = match_objects(options["from"], table, "clock")
        capture = match_objects(options["to"], table, "clock")
        if launch or capture:
            starts |= {rtl_name(instance_of(start)) for source, target, start in audits[mode]["starts"]
                       if (not launch or source in launch) and (not capture or target in capture)}
    covers = []
    matched = set()
    for entry in crossings:
        if entry["modes"] and not set(entry["modes"]) & set(command.modes):
            continue
        hits = {start for start in starts if any(pattern.match(start) for pattern in entry["patterns"])}
        if hits:
            matched |= hits
            covers.append(f"[[crossing]] {entry['name']} ({entry['reason']}): {entry['state']}")
    rest = sorted(starts - matched)
    if covers and rest:
        covers.append(f"start points in no [[crossing]]: {', '.join(rest[:4])}"
                      f"{' and more' if len(rest) > 4 else ''}")
    return covers


def covers_of(command, context):
    covers = []
    for found in COVER_WORDS.finditer(command.reason):
        start = max(command.reason.rfind(mark, 0, found.start()) for mark in ",.;(") + 1
        ends = [position for position in (command.reason.find(mark, found.end()) for mark in ",.;)")
                if position >= 0]
        clause = command.reason[start:min(ends) if ends else None].strip()
        if f'SDC comment "{clause}"' not in covers:
            covers.append(f'SDC comment "{clause}"')
    if command.name == "set_case_analysis":
        covers += cover_case(command, context["first"])
    elif command.name == "set_disable_timing":
        covers += cover_disable(command, context["first"], context["disabled"])
    if command.name in ("set_max_delay", "set_min_delay"):
        worst = None
        for mode in command.modes:
            for corner in context["corners"]:
                entries = bounded_entries(command, context["tables"][(mode, corner)])
                for entry in entries:
                    if worst is None or entry[3] < worst[0]:
                        worst = (entry[3], mode, corner)
        if worst is None:
            raise ReportError(f"{command.location}: {command.name} bounds no path that sta.tsv lists")
        covers.append(f"bound timed, worst listed slack {worst[0]:.3f} ns ({worst[1]}, {worst[2]})")
    if command.name in ("set_max_delay", "set_min_delay", "set_false_path", "set_clock_groups"):
        covers += cover_crossing(command, context["crossings"], context["first"], context["audits"])
    if command.key in context["unproved"]:
        covers.append("sign-off does not prove it")
    return covers


def exception_notes(report):
    unproved = set()
    disabled = set()
    for note in report["checks"]["exceptions"].get("notes", []):
        locations = {(os.path.basename(path), int(line)) for path, line in re.findall(r"(\S+\.sdc):(\d+)", note)}
        if note.startswith("not proved here"):
            unproved |= locations
        elif note.startswith("paths through the arcs disabled"):
            disabled |= locations
    return unproved, disabled


# ============================================================================
# reStructuredText
# ============================================================================

def literal(text):
    return f"``{text}``" if text else "none"


def prose(text):
    text = text.replace("\\", "\\\\")
    text = re.sub(r"([*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def simple_table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in rows + [list(headers)]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(headers[index].ljust(widths[index]) for index in range(len(headers))).rstrip(), rule]
    lines += ["  ".join(row[index].ljust(widths[index]) for index in range(len(headers))).rstrip() for row in rows]
    return lines + [rule, ""]


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines = []
    current = ""
    for word in words:
        if current and len(current) + 1 + len(word) > 100:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def ns(value):
    return f"{value:.3f}"


def tns_text(figure):
    return "0" if figure["failing"] == 0 else ns(figure["tns"])


# ============================================================================
# Sections
# ============================================================================

def section_slack(context):
    lines = heading("1 Setup, hold, recovery and removal", "=")
    lines += paragraph(
        f"The worst slack and its path are sign-off's own figures (report.json, slack check) for run "
        f"{context['run']}. TNS is the sum of the negative endpoint slacks in the sta.tsv of each mode and "
        f"corner, which lists the worst path of every timed endpoint. Its lowest entry matches the timer's "
        f"worst slack in each table, so where no slack is negative no endpoint violates and TNS is 0. "
        f"Slacks are in ns.")
    for title, checks in (("core checks", CORE_CHECKS), ("port and pulse width checks", PORT_CHECKS)):
        rows = slack_rows(context["report"], context["tables"], context["modes"], context["corners"], checks,
                          context["report_path"])
        lines += paragraph(f"The {title} of run {context['run']} are listed below.")
        table_rows = []
        for check, mode, corner, item, figure in rows:
            table_rows.append((check.replace("_", " "), mode, context["corner_label"][corner], ns(item["value"]),
                               tns_text(figure), f"{figure['failing']} of {figure['count']}", item["status"],
                               literal(item["start"]), literal(item["end"])))
        lines += simple_table(("Check", "Mode", "Corner", "WNS", "TNS", "Failing", "Status", "Start", "End"),
                              table_rows)
    return lines


def section_triage(context):
    tables = context["triage"]
    lines = heading("2 Timing classes", "=")
    for mode in context["modes"]:
        for corner in context["corners"]:
            for side, delay in (("setup", "max"), ("hold", "min")):
                rows = tables.get((mode, corner, side))
                if rows is None:
                    raise ReportError(f"{context['triage_path']}: no {side} table for {mode} {corner}")
                worst = round(context["tables"][(mode, corner)]["worst"][delay], 3)
                if abs(rows[0]["worst"] - worst) > 0.0006:
                    raise ReportError(f"{context['triage_path']}: worst {side} of {mode} {corner} is "
                                      f"{rows[0]['worst']} ns, sta.tsv of this run gives {worst} ns")
    best = {}
    for (mode, corner, side), rows in tables.items():
        for row in rows:
            key = (side, row["kind"])
            if key not in best or row["worst"] < best[key][0]["worst"]:
                best[key] = (row, mode, corner)
    lines += paragraph(
        f"Timing triage (make timing-triage, {context['triage_path']}) sorts every endpoint of each mode and "
        f"corner into classes by path kind, units and clocks. Its worst slack agrees with the sta.tsv of run "
        f"{context['run']} in every mode and corner. The worst class of each kind over all modes and corners "
        f"is given below, with the counts of that class in its own mode and corner (slack in ns). A kind "
        f"that appears only below the rows that the triage prints for a table is not shown.")
    rows = []
    for (side, kind), (row, mode, corner) in sorted(best.items(), key=lambda item: (item[0][0] != "setup",
                                                                                 item[1][0]["worst"])):
        rows.append((side, kind, f"{row['launch']} to {row['capture']}", row["clocks"], ns(row["worst"]),
                     f"{mode} {tag_of(corner)}", row["<0.5"], row["<0"], row["ends"], literal(row["worst start"]),
                     literal(row["worst end"])))
    lines += simple_table(("Check", "Kind", "Units", "Clocks", "Worst", "Where", "<0.5", "<0", "Ends", "Start",
                           "End"), rows)
    return lines


def interface_ports(table, patterns):
    ports = set()
    for pattern in patterns:
        regex = glob_regex(pattern)
        found = {name for name in table["ports"] if regex.match(name)}
        if not found:
            raise ReportError(f"no port matches {pattern} in the {PORT_MODE} run")
        ports |= found
    return ports


def budget_of(context, ports):
    table = context["first"][PORT_MODE]
    commands = context["sdc"][PORT_MODE]
    delays = {}
    parts = []
    lines = set()
    for fields in table["sdc"]:
        name = fields[0]
        objects = set(re.findall(r"ports:([^\s{}]+)", " ".join(fields)))
        if not objects & ports:
            continue
        if name in ("set_input_delay", "set_output_delay"):
            clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
            flag = "max" if "-max" in fields else "min"
            delays.setdefault((name, clock), {}).setdefault(flag, set()).add(float(fields[1]))
        elif name in ("set_max_delay", "set_min_delay"):
            parts.append(f"{name[4:].replace('_', ' ')} {float(fields[-1]):g} ns")
        elif name == "set_multicycle_path":
            parts.append(f"{'setup' if '-setup' in fields else 'hold'} multicycle {fields[-1]}")
        elif name == "set_false_path":
            parts.append(f"{'hold' if '-hold' in fields else 'every'} check cut")
        else:
            continue
        for command in commands:
            if command.name == name and flag_match(command, fields) and resolve_ports(command, table) & objects:
                lines.add((os.path.basename(command.path), command.line))
    for (name, clock), values in delays.items():
        spread = ", ".join(f"{'/'.join(f'{value:g}' for value in sorted(values[flag]))} ns {flag}"
                           for flag in ("max", "min") if flag in values)
        parts.insert(0, f"{name[4:].replace('_', ' ')} {spread} ({clock})")
    if not parts:
        raise ReportError(f"no budget in the {PORT_MODE} constraints for {', '.join(sorted(ports))}")
    files = {}
    for path, line in sorted(lines):
        files.setdefault(path, []).append(str(line))
    return list(dict.fromkeys(parts)), [f"{path}:{', '.join(numbers)}" for path, numbers in files.items()]


def flag_match(command, fields):
    for flag in ("-max", "-min", "-setup", "-hold"):
        if (flag in fields) != (flag in command.text.split()):
            return False
    return True


def resolve_ports(command, table):
    options = command.options()
    lists = options["objects"] + options["from"] + options["to"] + options["through"]
    return match_objects(lists, table, "port")


def port_slack(table, ports, inputs):
    found = {}
    for side, role, is_port, slack, end, start in table["slack"]:
        if inputs and start in ports:
            port, register = start, end
        elif not inputs and end in ports:
            port, register = end, start
        else:
            continue
        key = (side, role)
        if key not in found or slack < found[key][0]:
            found[key] = (slack, port, register)
    return found


def hold_bound(table, ports):
    ends = {entry[4] for entry in entries_of(table, "setup") if entry[5] in ports}
    slacks = [entry[3] for entry in entries_of(table, "hold") if entry[4] in ends]
    return min(slacks) if slacks else None


def section_interfaces(context):
    lines = heading("3 Interfaces", "=")
    first = context["first"][PORT_MODE]
    corners = [corner for corner in context["corners"] if tag_of(corner) in SKEW_CORNERS]
    lines += paragraph(
        f"The port budgets are the {PORT_MODE} constraints as sign-off applied them (sdc lines of sta.tsv), "
        f"with the SDC lines that set them. The budgets at the pins are specified in the Interface "
        f"Specification, section 1. The budgets of each interface are listed below.")
    budget_rows = []
    groups = []
    for name, patterns in INTERFACES:
        ports = interface_ports(first, patterns)
        parts, sources = budget_of(context, ports)
        groups.append((name, ports, "input" in {first["ports"][port] for port in ports}))
        budget_rows.append((name, ", ".join(literal(pattern) for pattern in patterns), ", ".join(parts),
                            ", ".join(sources)))
    lines += simple_table(("Interface", "Ports", "Budget", "SDC lines"), budget_rows)

    lines += paragraph(
        f"Slack at the pins in the {PORT_MODE} mode of run {context['run']} is given below in ns, from the "
        f"sta.tsv of each corner, with the register at the other end of the worst path. An input's figure "
        f"is the worst endpoint whose worst path starts at it. "
        f"Where an input starts no listed hold path, because each endpoint that it reaches has a worse hold "
        f"path from a register, the worst hold slack of those endpoints is given as a bound (at least). The "
        f"typical corner is left out.")
    rows = []
    for name, ports, inputs in groups:
        found = {corner: port_slack(context["tables"][(PORT_MODE, corner)], ports, inputs) for corner in corners}
        keys = {key for figures in found.values() for key in figures}
        if inputs:
            keys |= {("max", "setup"), ("min", "hold")}
        for key in sorted(keys, key=lambda key: (key[0] != "max", key[1] not in ("setup", "output setup"), key[1])):
            cells = []
            for corner in corners:
                table = context["tables"][(PORT_MODE, corner)]
                figure = found[corner].get(key)
                if figure:
                    cells.append(ns(figure[0]))
                    continue
                cut = any(fields[0] == "set_false_path" and ("-hold" in fields) == (key[0] == "min")
                          and set(re.findall(r"ports:([^\s{}]+)", " ".join(fields))) & ports
                          for fields in table["sdc"])
                bound = hold_bound(table, ports) if key == ("min", "hold") else None
                cells.append("cut" if cut else (f"≥ {ns(bound)}" if bound is not None else "not listed"))
            worst = found[corners[0]].get(key) or next((found[corner][key] for corner in corners
                                                        if key in found[corner]), None)
            check = "max delay" if key == ("max", "setup") and not inputs else key[1]
            rows.append((name, check, *cells, literal(worst[1]) if worst else "none",
                         literal(worst[2]) if worst else "none"))
    lines += simple_table(("Interface", "Check", *[tag_of(corner).capitalize() for corner in corners],
                           "Worst port", "Register at slow"), rows)

    lines += paragraph(
        f"The east pair skew is the spread between the data and clock edges of each tributary at its pad, "
        f"measured by make check-pair-skew (scripts/check_pair_skew.tcl) into 10 pF. Each log is listed with "
        f"the parasitics that it read, and a log that read placement estimates marks its figure as an "
        f"estimate. Nothing in a log ties it to run {context['run']} other than the parasitics that it names.")
    skew_rows = []
    for corner in SKEW_CORNERS:
        skew = context["skews"][corner]
        estimate = " (estimate)" if "estimate" in skew["parasitics"] else ""
        skew_rows.append((corner, f"{ns(skew['worst'])}{estimate}", skew["tributary"], f"{skew['limit']:.2f}",
                          skew["failures"], literal(skew["path"]), literal(skew["parasitics"])))
    lines += simple_table(("Corner", "Worst skew", "Tributary", "Limit", "Failures", "Log", "Parasitics"),
                          skew_rows)

    items = items_of(context["report"], "clocks")
    lines += paragraph(
        f"Sign-off checks the clock skew over the registers behind the ports of each clock (report.json, "
        f"clocks check, {PORT_MODE} mode). Its figures for run {context['run']} are below in ns.")
    skew_rows = []
    for clock in sorted(first["clocks"]):
        cells = []
        limit = None
        worst = None
        for corner in context["corners"]:
            name = f"port_skew/{PORT_MODE}/{corner}/{clock}"
            if name not in items:
                raise ReportError(f"{context['report_path']}: no clocks item {name}")
            match = re.match(rf"^({NUMBER}) ns \(at most ({NUMBER})\), (\S+) at {NUMBER}, mean {NUMBER}; "
                             rf"(\d+) of (\d+) port registers over$", items[name]["text"])
            if not match:
                raise ReportError(f"{context['report_path']}: {name}: unparsed text '{items[name]['text']}'")
            cells.append(ns(float(match.group(1))))
            limit, registers = match.group(2), match.group(5)
            worst = worst or match.group(3)
        skew_rows.append((clock, registers, *cells, limit, literal(worst)))
    lines += simple_table(("Clock", "Registers", *[tag_of(corner).capitalize() for corner in context["corners"]],
                           "Limit", "Latest register at slow"), skew_rows)
    return lines


def section_clocks(context):
    lines = heading("4 Clock tree", "=")
    reports = [context["clocks"][corner] for corner in context["corners"]]
    if len({(report["database"], os.path.dirname(report["parasitics"])) for report in reports}) != 1:
        raise ReportError("the clock reports read different databases or parasitics folders")
    lines += paragraph(
        f"The clock figures are measured by make clock-report (scripts/clock_report.tcl) on "
        f"{reports[0]['database']} with the parasitics in {os.path.dirname(reports[0]['parasitics'])}, in "
        f"{PORT_MODE} mode. Nothing in a clock report ties it to run {context['run']} other than the files "
        f"that it names. Insertion "
        f"delay is the late arrival of the rising edge at each register clock pin, counted from the clock's "
        f"edge at its port, and skew is its spread. The macros are left out of these trees and are given in "
        f"the second table. The register trees are listed below in ns.")
    rows = []
    for corner in context["corners"]:
        report = context["clocks"][corner]
        for clock, tree in sorted(report["trees"].items()):
            rows.append((context["corner_label"][corner], clock, tree["sinks"], ns(tree["min"]), ns(tree["mean"]),
                         ns(tree["max"]), ns(tree["skew"])))
    lines += simple_table(("Corner", "Clock", "Sinks", "Min", "Mean", "Max", "Skew"), rows)
    lines += paragraph(
        "All eight SRAM clock pins are on core_clk. Their arrival is given below in ns, with the lead of each "
        "macro's clock over the mean arrival at the registers that drive its inputs (pin registers) and at "
        "the registers that capture its read data.")
    rows = []
    for corner in context["corners"]:
        macros = context["clocks"][corner]["macros"]
        if len(macros) != 8:
            raise ReportError(f"clock report of {corner}: {len(macros)} macros, 8 expected")
        late = [macro["late"] for macro in macros]
        pin = [macro["pin_lead"] for macro in macros]
        capture = [macro["capture_lead"] for macro in macros]
        rows.append((context["corner_label"][corner], ns(min(macro["early"] for macro in macros)), ns(min(late)),
                     ns(max(late)), ns(max(late) - min(late)), f"{ns(min(pin))} to {ns(max(pin))}",
                     f"{ns(min(capture))} to {ns(max(capture))}"))
    lines += simple_table(("Corner", "Early min", "Late min", "Late max", "Skew", "Lead over pin registers",
                           "Lead over capture registers"), rows)
    slow = context["clocks"][context["corners"][0]]
    if slow["gated"]:
        lines += paragraph(
            f"The trees of each clock source and of each kind of clock gate at {context['corner_label'][context['corners'][0]]} "
            f"are listed below: the trees of that kind, their buffers, the gates that a source's tree drives, "
            f"the register sinks, their mean late arrival and the worst skew within one tree, in ns.")
        rows = [(name, tree["trees"], tree["buffers"], tree["gates"], tree["sinks"], ns(tree["mean"]),
                 ns(tree["skew"])) for name, tree in sorted(slow["gated"].items(), key=lambda item: -item[1]["sinks"])]
        lines += simple_table(("Tree", "Trees", "Buffers", "Gates", "Sinks", "Mean", "Skew"), rows)
    if all(context["clocks"][corner]["gating"] for corner in context["corners"]):
        lines += paragraph(
            f"Sign-off times the gating check at each clock gate's enable pin with the other setup and hold "
            f"checks, so its figures are in the first table. The clock reports give the worst slack over the "
            f"gates of each kind, in {PORT_MODE} mode, below in ns (setup / hold).")
        kinds = sorted(context["clocks"][context["corners"][0]]["gating"])
        rows = []
        for kind in kinds:
            row = [kind, context["clocks"][context["corners"][0]]["gating"][kind]["count"]]
            for corner in context["corners"]:
                gate = context["clocks"][corner]["gating"].get(kind)
                if gate is None:
                    raise ReportError(f"clock report of {corner}: no gating line for {kind}")
                row.append(f"{ns(gate['setup'])} / {ns(gate['hold'])}")
            rows.append(tuple(row))
        lines += simple_table(("Gate", "Count") + tuple(context["corner_label"][corner] for corner in context["corners"]),
                              rows)
    return lines


def section_exceptions(context):
    lines = heading("5 Timing exceptions", "=")
    exceptions = context["exceptions"]
    endpoints = {mode: audit["covers"] for mode, audit in context["audits"].items()}
    uncovered = 0
    rows = []
    for command in exceptions:
        covers = covers_of(command, context)
        if not covers:
            uncovered += 1
        counts = [f"{mode} {endpoints[mode][command.key]}" for mode in command.modes
                  if command.key in endpoints[mode]]
        rows.append([literal(command.location), literal(command.text), ", ".join(command.modes),
                     ", ".join(counts) or "none counted", prose(command.reason),
                     prose("; ".join(covers)) if covers else "**none named**"])
    files = sorted({os.path.basename(command.path) for command in exceptions})
    audit = []
    for name, wording in (("reasons", "have no reason"), ("paths", "match no path in any mode")):
        found = re.match(rf"^(\d+) of (\d+) exceptions {wording}",
                         items_of(context["report"], "exceptions").get(name, {}).get("text", ""))
        if not found:
            raise ReportError(f"{context['report_path']}: no exceptions {name} item")
        audit.append(found.group(1))
    lines += paragraph(
        f"The constraints of the sign-off modes ({', '.join(files)}) hold {len(exceptions)} timing exceptions, "
        f"each with its written reason, the comment above it. The run's own list of exception calls "
        f"(sta.tsv) names the same lines, and sign-off's exceptions check finds {audit[0]} without a reason "
        f"and {audit[1]} that match no path. Endpoints are the counts of sign-off's exception audit at the slow "
        f"corner. The cover is what shows the exception true: a clause of the reason that names an "
        f"assertion or proof, the mode that times the other case, the timed bound, and the [[crossing]] "
        f"entries of signoff/cru_chip.toml with the result of sign-off's crossings check. "
        f"{'Every exception has a cover named' if not uncovered else f'{uncovered} exceptions have no cover named'}. "
        f"The exceptions are listed below.")
    lines += list_table(("SDC line", "Constraint", "Modes", "Endpoints", "Reason", "Cover"), rows,
                        (12, 24, 7, 9, 24, 24))
    return lines


def section_sources(context):
    lines = heading("6 Sources", "=")
    lines += paragraph(
        f"The report was made by scripts/timing_report.py from the files below. The path reports (setup.rpt, "
        f"hold.rpt), the electrical reports and the rest of report.json were not read.")
    timing = os.path.join(context["folder"], "timing")
    rows = [(literal(context["report_path"]), "slack, clocks, exceptions and crossings checks"),
            (literal(os.path.join(timing, "MODE", "CORNER", "sta.tsv")),
             "endpoint slacks, applied constraints, exception calls, clock sinks"),
            (literal(os.path.join(timing, "MODE", "CORNER", "sta.tcl")), "Liberty files of each corner"),
            (literal(os.path.join(timing, "MODE", "slow_*", "audit.tsv")), "endpoints and crossings of exceptions"),
            (literal(context["triage_path"]), "timing classes")]
    rows += [(literal(context["clock_paths"][corner]), "clock trees and SRAM clock pins")
             for corner in context["corners"]]
    rows += [(literal(context["skews"][corner]["path"]), "east pair skew") for corner in SKEW_CORNERS]
    rows += [(literal(context["config_path"]), "modes, corners, SDC files and crossings")]
    rows += [(literal(path), "constraints and their reasons") for path in context["sdc_files"]]
    lines += simple_table(("File", "Read for"), rows)
    for note in context["library_notes"]:
        lines += paragraph(note)
    return lines


# ============================================================================
# Report
# ============================================================================

def commit_of(root):
    try:
        result = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    except OSError as error:
        raise ReportError(f"cannot run git: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        raise ReportError(f"git rev-parse in {root} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def library_marks(folder, modes, corners):
    labels = {}
    notes = []
    for corner in corners:
        libraries = read_libraries(os.path.join(folder, "timing", modes[0], corner, "sta.tcl"))
        process = tag_of(corner)
        temperature = re.search(r"_(m?\d+)C$", corner)
        estimate = False
        for library in libraries:
            found = re.search(r"_(slow|typ|fast)_.*?(m?\d+)C\.lib$", library)
            if not found:
                raise ReportError(f"{corner}: cannot tell the corner of library {library}")
            if found.group(1) != process:
                estimate = True
                notes.append(f"At {corner} sign-off read {library}, a {found.group(1)} model, so the figures of "
                             f"that corner are estimates.")
            elif temperature and found.group(2) != temperature.group(1):
                notes.append(f"At {corner} sign-off read {library}, characterized at "
                             f"{found.group(2).replace('m', '-')} C.")
        labels[corner] = f"{corner} (estimate)" if estimate else corner
    return labels, notes


def build(args):
    config_path = os.path.join(args.root, args.config)
    if not os.path.isfile(config_path):
        raise ReportError(f"{config_path}: missing sign-off configuration")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    if not config.get("mode") or not config.get("corner"):
        raise ReportError(f"{config_path}: no modes or corners")
    modes = [mode["name"] for mode in config["mode"]]
    corners = [corner["name"] for corner in config["corner"]]
    if PORT_MODE not in modes:
        raise ReportError(f"{config_path}: no {PORT_MODE} mode")
    for tag in SKEW_CORNERS:
        if tag not in {tag_of(corner) for corner in corners}:
            raise ReportError(f"{config_path}: no {tag} corner")

    sdc = read_modes(args.root, config)
    exceptions = exceptions_of(sdc)
    report_path = os.path.join(args.signoff, "report.json")
    report = read_signoff(args.signoff)

    tables = {(mode, corner): read_sta(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))
              for mode in modes for corner in corners}
    first = {mode: tables[(mode, corners[0])] for mode in modes}

    # The checkout's constraints must be the ones the run read
    for mode in modes:
        parsed = {command.key for command in sdc[mode] if command.name in EXCEPTIONS}
        called = first[mode]["calls"]
        if parsed != called:
            differ = sorted(parsed ^ called)
            raise ReportError(f"the {mode} constraints of {args.root} differ from the run's exception calls at "
                              f"{', '.join(f'{path}:{line}' for path, line in differ)}")
    reasons = items_of(report, "exceptions").get("reasons", {}).get("text", "")
    counted = re.match(r"^(\d+) of (\d+) exceptions have no reason", reasons)
    if not counted:
        raise ReportError(f"{report_path}: unparsed exceptions reasons item '{reasons}'")
    if int(counted.group(2)) != len(exceptions):
        raise ReportError(f"{report_path}: sign-off counts {counted.group(2)} exceptions, the constraints "
                          f"hold {len(exceptions)}")

    audits = {}
    for mode in modes:
        found = [corner for corner in corners
                 if os.path.isfile(os.path.join(args.signoff, "timing", mode, corner, "audit.tsv"))]
        if not found:
            raise ReportError(f"{os.path.join(args.signoff, 'timing', mode)}: missing exception audit (audit.tsv)")
        audits[mode] = read_audit(os.path.join(args.signoff, "timing", mode, found[0], "audit.tsv"))
    counted = sum(sum(audit["covers"].values()) for audit in audits.values())
    excepted = report["checks"]["exceptions"].get("figures", {}).get("excepted_endpoints", {}).get("value")
    if excepted is not None and excepted != counted:
        raise ReportError(f"{report_path}: {excepted} excepted endpoints, the audits count {counted}")

    clock_paths = {corner: os.path.join(args.clock_dir, f"clock_{tag_of(corner)}.txt") for corner in corners}
    pairs = len([port for port in first[PORT_MODE]["ports"] if port.startswith("trib_clk[")])
    skew_paths = {"slow": args.pair_skew_slow, "fast": args.pair_skew_fast}
    unproved, disabled = exception_notes(report)
    labels, notes = library_marks(args.signoff, modes, corners)

    context = {
        "run": args.run, "folder": args.signoff, "report": report, "report_path": report_path,
        "modes": modes, "corners": corners, "tables": tables, "first": first, "sdc": sdc,
        "exceptions": exceptions, "audits": audits, "unproved": unproved, "disabled": disabled,
        "crossings": crossing_entries(config, report), "triage_path": args.triage,
        "triage": read_triage(args.triage), "clock_paths": clock_paths,
        "clocks": {corner: read_clock_report(clock_paths[corner], corner) for corner in corners},
        "skews": {tag: read_pair_skew(path, tag, pairs) for tag, path in skew_paths.items()},
        "config_path": config_path, "corner_label": labels, "library_notes": notes,
        "sdc_files": sorted(os.path.normpath(os.path.join(args.root, path))
                            for path in {command.path for commands in sdc.values() for command in commands}
                            | {path for mode in config["mode"] for path in mode["sdc"]}),
    }
    commit = args.commit or commit_of(args.root)

    lines = [f".. Generated by scripts/timing_report.py from sign-off run {args.run} at commit {commit}.",
             "   Do not edit, make timing-report rebuilds it.", ""]
    title = "frauenfeld-cru Timing Report"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    slack = report["checks"]["slack"]
    lines += paragraph(
        f"This report is generated by scripts/timing_report.py from sign-off run {args.run} of "
        f"{report.get('name', '?')} (sign-off {report.get('version', '?')}, commit {commit}), read from "
        f"{args.signoff}. It covers the modes {', '.join(modes)} at the corners {', '.join(corners)}. "
        f"Sign-off's verdict for the run is {report.get('verdict', '?')}, and its slack check is "
        f"{slack.get('status', '?')}.")
    for section in (section_slack, section_triage, section_interfaces, section_clocks, section_exceptions,
                    section_sources):
        lines += section(context)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/cru_chip")
    parser.add_argument("--triage", required=True)
    parser.add_argument("--clock-dir", required=True)
    parser.add_argument("--pair-skew-slow", required=True)
    parser.add_argument("--pair-skew-fast", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--root", default=".")
    parser.add_argument("--config", default="signoff/cru_chip.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run:
            raise ReportError("no run named (RUN=, for example r09)")
        text = build(args)
    except ReportError as error:
        print(f"FAIL  timing report: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".part"
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, args.out)
    print(f"timing report: {args.out} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
