#!/usr/bin/env python3
# ============================================================================
# timing_triage.py
# Sign-off timing endpoints grouped by path class
# ============================================================================
#
# python3 scripts/timing_triage.py [SIGNOFF_DIR] --out FILE

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

MARGIN_NS = 0.5
ROWS = 15
SIDES = (("setup", "max", "setup.rpt"), ("hold", "min", "hold.rpt"))
ROLES = {"max": ("setup", "latch setup", "recovery", "output setup", "clock gating setup"),
         "min": ("hold", "removal", "output hold", "clock gating hold")}
RESET_ROLES = ("recovery", "removal")
SRAM_CELL = "RM_IHPSG13_1P_"
NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


# ============================================================================
# Path reports
# ============================================================================

HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
CONTINUATION = re.compile(r"^ +\((.+)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
COLUMNS = re.compile(r"^Fanout +Cap +Slew +Delay +Time +Description$")
RULE = re.compile(r"^-+$")
PIN_LINE = re.compile(rf"^ *((?:{NUMBER} +){{2,5}})([\^v]) (\S+) \(([^)]*)\)$")
SUMMARY_LINE = re.compile(rf"^ *(?:{NUMBER} +){{1,2}}(?:[\^v] )?(.+)$")
SUMMARIES = re.compile(r"^(data required time|data arrival time|clock \S+ \((rise|fall) edge\)|clock source latency"
                       r"|clock network delay \((propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism"
                       r"|library (setup|hold|recovery|removal) time|(input|output) external delay|max_delay|min_delay"
                       r"|time borrowed from endpoint|time given to startpoint|slack \((MET|VIOLATED)\))$")
BORROWING = re.compile(rf"^(Time Borrowing Information|\S+ nominal pulse width +{NUMBER}|clock latency difference +{NUMBER}"
                       rf"|library setup time +{NUMBER}|max time borrow +{NUMBER}|actual time borrow +{NUMBER})$")
DESCRIPTION = re.compile(r"^(?:(input port|output port|rising edge-triggered flip-flop|falling edge-triggered flip-flop"
                         r"|positive level-sensitive latch|negative level-sensitive latch) clocked by (\S+)"
                         r"|(setup|hold|recovery|removal) check against (?:rising|falling)-edge clock (\S+)"
                         r"|(input port|output port))$")


def parse_description(text, where):
    match = DESCRIPTION.match(text)
    if not match:
        raise ReportError(f"{where}: unknown point description '{text}'")
    if match.group(1):
        return match.group(1), match.group(2)
    if match.group(5):
        # A port that no clock times, such as rst_n under a max delay
        return match.group(5), None
    return match.group(3) + " check", match.group(4)


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing report")
    paths = []
    current = None
    pending = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            header = HEADER.match(line)
            if header:
                if header.group(1) == "Startpoint":
                    current = {"start": header.group(2), "pins": [], "slack": None, "where": where}
                    paths.append(current)
                elif current is None:
                    raise ReportError(f"{where}: endpoint before any startpoint")
                else:
                    current["end"] = header.group(2)
                key = "start" if header.group(1) == "Startpoint" else "end"
                if header.group(3):
                    current[key + "_kind"], current[key + "_clock"] = parse_description(header.group(3), where)
                    pending = None
                else:
                    pending = key
                continue
            if current is None:
                if line.strip():
                    raise ReportError(f"{where}: text before the first path: '{line.strip()}'")
                continue
            continuation = CONTINUATION.match(line)
            if continuation and pending:
                current[pending + "_kind"], current[pending + "_clock"] = parse_description(continuation.group(1), where)
                pending = None
                continue
            pending = None
            if not line.strip() or RULE.match(line) or COLUMNS.match(line) or BORROWING.match(line):
                continue
            if GROUP.match(line):
                current["group"] = GROUP.match(line).group(1)
                continue
            if TYPE.match(line):
                current["type"] = TYPE.match(line).group(1)
                continue
            pin = PIN_LINE.match(line)
            if pin:
                current["pins"].append((pin.group(3), pin.group(4)))
                continue
            summary = SUMMARY_LINE.match(line)
            if summary and SUMMARIES.match(summary.group(1)):
                if summary.group(1) == "data arrival time" and "end_pin" not in current:
                    current["end_pin"] = current["pins"][-1][0] if current["pins"] else None
                if summary.group(1).startswith("slack"):
                    current["slack"] = float(line.split()[0])
                continue
            raise ReportError(f"{where}: unparsed line in a path: '{line.strip()}'")

    if not paths:
        raise ReportError(f"{path}: no paths in the report")
    for found in paths:
        missing = [key for key in ("end", "end_pin", "group", "type", "slack") if found.get(key) is None]
        if missing or not found["pins"]:
            raise ReportError(f"{found['where']}: path without {', '.join(missing) or 'pins'}")
    return paths


# ============================================================================
# Endpoint facts
# ============================================================================

def read_facts(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing report")
    facts = {"slack": {"max": [], "min": []}, "clocks": defaultdict(set), "ports": defaultdict(set),
             "macro_pins": set(), "pads": set(), "worst": {}}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ROLES or fields[2] not in ROLES[fields[1]]:
                    raise ReportError(f"{where}: unparsed slack line: '{line.strip()}'")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ReportError(f"{where}: unparsed slack line: '{line.strip()}'")
                facts["slack"][fields[1]].append((slack, fields[2], fields[3] == "1", fields[5], fields[6]))
            elif kind == "worst":
                facts["worst"][fields[1]] = float(fields[2])
            elif kind == "sink":
                facts["clocks"][instance_of(fields[2])].add(fields[1])
            elif kind == "macro_pin":
                facts["macro_pins"].add(fields[1])
            elif kind == "pad":
                facts["pads"].add(fields[1])
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = next((field[len("clocks:"):] for field in fields if field.startswith("clocks:")), None)
                port = fields[-1]
                if clock is None or not port.startswith("ports:"):
                    raise ReportError(f"{where}: unparsed port delay: '{line.strip()}'")
                facts["ports"][port[len("ports:"):]].add(clock)
    for side in ("max", "min"):
        if not facts["slack"][side]:
            raise ReportError(f"{path}: no {side} endpoint slacks")
    return facts


# ============================================================================
# Classes
# ============================================================================

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# Generate indices are folded, so that the eight banks or sixteen NCOs make one class
def unit_of(pin, pads):
    if "/" not in pin:
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    parts = pin.split("/")
    if parts[0] == "u_core":
        return re.sub(r"\[\d+\]", "[*]", parts[1]) if len(parts) > 2 else "u_core"
    return "pad" if parts[0] in pads else "top"


def clock_set(clocks):
    return "|".join(sorted(clocks)) if clocks else "?"


def path_kind(reset, start_port, end_port, start_sram, end_sram, launch, capture):
    if reset:
        return "reset"
    if start_port:
        return "port in"
    if end_port:
        return "port out"
    if start_sram:
        return "macro to register"
    if end_sram:
        return "register to macro"
    if launch != capture and "?" not in (launch, capture):
        return "crossing"
    return "register to register"


def sram_instances(facts):
    return {instance_of(pin) for pin in facts["macro_pins"]
            if instance_of(pin) not in facts["pads"] and "/u_sram/" in pin + "/"}


def classify(facts, paths, named_paths, side):
    srams = sram_instances(facts)

    # Clocks that the path reports name for instances without a sink line, such as the macros
    named = defaultdict(set)
    for path in named_paths:
        for key in ("start", "end"):
            if path.get(key + "_clock") and "port" not in path.get(key + "_kind", ""):
                named[path[key]].add(path[key + "_clock"])

    def clocks_of(pin, is_port, direction):
        if is_port:
            return facts["ports"].get(pin, set())
        instance = instance_of(pin)
        return facts["clocks"].get(instance) or named.get(instance, set())

    reported = {(path["end_pin"], path["start"]) for path in paths}
    classes = {}
    unresolved = 0
    for slack, role, end_port, end_pin, start_pin in facts["slack"][side]:
        start_port = "/" not in start_pin
        launch = clock_set(clocks_of(start_pin, start_port, "in"))
        capture = clock_set(clocks_of(end_pin, end_port, "out"))
        if "?" in (launch, capture):
            unresolved += 1
        kind = path_kind(role in RESET_ROLES, start_port, end_port, instance_of(start_pin) in srams,
                         instance_of(end_pin) in srams, launch, capture)
        key = (kind, unit_of(start_pin, facts["pads"]), unit_of(end_pin, facts["pads"]), f"{launch} -> {capture}")
        entry = classes.setdefault(key, {"worst": None, "near": 0, "failing": 0, "count": 0})
        entry["count"] += 1
        entry["near"] += slack < MARGIN_NS
        entry["failing"] += slack < 0
        if entry["worst"] is None or slack < entry["worst"][0]:
            in_report = (end_pin, start_pin) in reported or (end_pin, instance_of(start_pin)) in reported
            entry["worst"] = (slack, start_pin, end_pin, in_report)
    return classes, unresolved


# ============================================================================
# Output
# ============================================================================

def table(rows, headers):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(headers[i]).ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(headers))).rstrip())
    lines.append(rule)
    return lines


def group_counts(paths):
    counts = defaultdict(int)
    for path in paths:
        counts[path["group"]] += 1
    return ", ".join(f"{group} {count}" for group, count in sorted(counts.items()))


def report_corner(folder, mode, corner, rows_shown):
    base = os.path.join(folder, "timing", mode, corner)
    if not os.path.isdir(base):
        raise ReportError(f"{base}: missing mode and corner")
    facts = read_facts(os.path.join(base, "sta.tsv"))
    title = f"{mode} {corner}"
    lines = [title, "-" * len(title), ""]
    reports = {report_name: read_paths(os.path.join(base, report_name)) for _, _, report_name in SIDES}
    every_path = [path for paths in reports.values() for path in paths]
    for side, delay, report_name in SIDES:
        paths = reports[report_name]
        if any(path["type"] != delay for path in paths):
            raise ReportError(f"{base}/{report_name}: path of the wrong type")

        # The two files must come from one session
        reported_worst = min(path["slack"] for path in paths)
        endpoint_worst = min(entry[0] for entry in facts["slack"][delay])
        if abs(reported_worst - endpoint_worst) > 0.00051:
            raise ReportError(f"{base}: worst {side} slack {reported_worst:.4f} ns in {report_name} "
                              f"but {endpoint_worst:.4f} ns in sta.tsv")

        classes, unresolved = classify(facts, paths, every_path, delay)
        endpoints = len(facts["slack"][delay])
        lines.append(f"{report_name} holds {len(paths)} paths ({group_counts(paths)}), "
                     f"too few to count a class. The {side} table counts all {endpoints} endpoints of sta.tsv, "
                     f"one worst path each.")
        if unresolved:
            lines.append(f"{unresolved} endpoints have a clock gate or macro whose clock neither sta.tsv nor a "
                         f"reported path names (shown as ?).")
        lines.append("")
        rows = []
        ordered = sorted(classes.items(), key=lambda item: item[1]["worst"][0])
        for (kind, launch, capture, clocks), entry in ordered[:rows_shown]:
            slack, start, end, in_report = entry["worst"]
            rows.append((side, kind, launch, capture, clocks, f"{slack:.3f}", entry["near"], entry["failing"],
                         entry["count"], "yes" if in_report else "no", start, end))
        lines += table(rows, ("check", "kind", "launch", "capture", "clocks", "worst", "<0.5", "<0",
                              "ends", "rpt", "worst start", "worst end"))
        rest = ordered[rows_shown:]
        if rest:
            near = sum(entry["near"] for _, entry in rest)
            lines.append(f"{len(rest)} more classes, {sum(entry['count'] for _, entry in rest)} endpoints, "
                         f"{near} within {MARGIN_NS} ns, worst {rest[0][1]['worst'][0]:.3f} ns.")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", nargs="?", default="build/signoff/cru_chip")
    parser.add_argument("--config", default="signoff/cru_chip.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", type=int, default=ROWS)
    args = parser.parse_args()

    with open(args.config, "rb") as settings:
        config = tomllib.load(settings)
    modes = [mode["name"] for mode in config.get("mode", [])]
    corners = [corner["name"] for corner in config.get("corner", [])]
    if not modes or not corners:
        print(f"FAIL  timing triage: no modes or corners in {args.config}")
        return 1

    lines = [f"Timing classes of {os.path.abspath(args.signoff_dir)}", "",
             f"Slack in ns, '<0.5' counts endpoints within {MARGIN_NS} ns of failing, 'rpt' tells whether "
             f"the worst path is in the path report.", ""]
    try:
        for mode in modes:
            for corner in corners:
                lines += report_corner(args.signoff_dir, mode, corner, args.rows)
    except ReportError as error:
        print(f"FAIL  timing triage: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
