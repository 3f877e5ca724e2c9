#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power summed by class, unit, group and tree
# ============================================================================

"""Sums sign-off's per-instance power (power/instances.tsv) by class, unit,
register group and clock tree, with the classes of classify.tcl and the clock
pin activity of sign-off's workload. With --shares (the output of the
candidates probe) it also estimates the saving of each planned gate."""

import argparse
import collections
import csv
import re
import statistics
import sys

CORE_HZ = 100e6

# ============================================================================
# Inputs
# ============================================================================

def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    return power


def read_classes(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
        row["tree"] = row["tree"].replace("\\", "")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def read_shares(path):
    shares = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"SHARE (\S+)\s+instances\s+(\d+)\s+loads (\d+) share (\S+)", line)
            if match:
                shares[match.group(1)] = float(match.group(4))
    return shares

# ============================================================================
# Names
# ============================================================================

def unit_of(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return "/".join(parts[:2])
    if name.startswith("spare_"):
        return "spare groups"
    if name.startswith("rev_"):
        return "revision field"
    return parts[0] if len(parts) > 1 else "top level"


def group_of(name):
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(gen_\w+)\[\d+\]", r"\1[*]", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name.replace(".", "/")


def tree_name(tree):
    if tree in ("u_pad_core_clk", ""):
        return "core_clk"
    if "modem_clk_mux" in tree:
        return "modem_clk"
    if "spi_clk_mux" in tree:
        return "spi_sclk"
    return re.sub(r"\[\d+\]", "[*]", tree.replace("/u_icg", ""))

# ============================================================================
# Breakdown
# ============================================================================

def breakdown(power, classes, activity):
    table = {"class": collections.defaultdict(lambda: [0, 0.0]),
             "unit": collections.defaultdict(lambda: [0, 0.0]),
             "group": collections.defaultdict(lambda: [0, 0.0]),
             "tree": collections.defaultdict(lambda: [0, 0, 0.0])}

    # Clock pin part of a register: the internal power of registers whose
    # outputs hardly switch, on a clock that runs in every cycle
    quiet = []
    for row in classes:
        if row["class"] == "register" and row["tree"] == "u_pad_core_clk":
            name = row["instance"]
            pins = name.replace("/", ".")
            rate = activity.get(pins + ".Q", activity.get(pins + ".Q_N"))
            if rate is not None and rate < 2e5 and name in power:
                quiet.append(power[name][0])
    clock_pin_w = statistics.median(quiet)

    found = 0
    for row in classes:
        name = row["instance"]
        if name not in power:
            continue
        found += 1
        internal, switching, leakage, total = power[name]
        kind = row["class"]
        if kind == "register":
            rate = activity.get(name.replace("/", ".") + ".CLK", 0.0) / (2 * CORE_HZ)
            clock_part = min(internal, clock_pin_w * rate)
            table["class"]["register clock pins"][0] += 1
            table["class"]["register clock pins"][1] += clock_part
            table["class"]["register data"][1] += total - clock_part
            table["group"][group_of(name)][0] += 1
            table["group"][group_of(name)][1] += total
        else:
            label = {"clock_buffer": "clock buffers", "clock_gate": "clock gates", "macro": "macros",
                     "pad": "pads", "lockup": "scan lockup latches", "physical": "fill, taps and ties",
                     "combinational": "combinational", "other": "other"}[kind]
            table["class"][label][0] += 1
            table["class"][label][1] += total
        if kind in ("clock_buffer", "clock_gate"):
            unit = "clock tree " + tree_name(row["tree"])
        else:
            unit = unit_of(name)
        table["unit"][unit][0] += 1
        table["unit"][unit][1] += total
        if kind in ("clock_buffer", "register", "clock_gate"):
            entry = table["tree"][tree_name(row["tree"])]
            entry[0 if kind == "clock_buffer" else 1] += 1
            entry[2] += total if kind == "clock_buffer" else 0.0
    if found < 0.99 * len(power):
        sys.exit(f"power_breakdown: only {found} of {len(power)} instances have a class")
    return table, clock_pin_w

# ============================================================================
# Saving estimate
# ============================================================================

# Planned gates: share name, flops, gates, whether each gate drives a
# buffered subtree, and the register groups it covers
PLAN = [
    ("nco_serial",       "u_core/gen_nco[*]/u_nco", ["shift_q", "arrived_q", "bit_count_q", "real_q", "trib_data", "word"], 16, True),
    ("nco_pending",      "u_core/gen_nco[*]/u_nco", ["pending_word_q"], 16, True),
    ("bank_write",       "u_core/gen_bank[*]/u_bank", ["pin_din_q", "pin_bm_q"], 64, False),
    ("bank_capture",     "u_core/gen_bank[*]/u_bank", ["rd_data"], 8, True),
    ("es_write_ptr",     "u_core/u_es_ctrl", ["wr_ptr_q"], 16, True),
    ("es_next_word",     "u_core/u_es_ctrl", ["next_word_q"], 16, True),
    ("es_unsent",        "u_core/u_es_ctrl", ["unsent_q"], 16, False),
    ("es_entry",         "u_core/u_es_ctrl", ["entry_chan_q", "entry_word_q", "entry_data_q", "entry_first_q",
                                               "entry_rest_q", "entry_straddle_q"], 2, True),
    ("regs_config",      "u_core/u_regs", ["modem_reset", "ch_enable_q", "ch_reset_q", "ch_type", "start_fill_q",
                                            "kp", "ki", "leak", "irq_enable_q", "bist_inject"], 1, True),
    ("regs_slip_count",  "u_core/u_regs", ["slip_count_q"], 16, True),
    ("regs_align",       "u_core/u_regs", ["align_errors_q"], 1, True),
    ("regs_just",        "u_core/u_regs", ["just_errors_q"], 1, True),
    ("regs_modem_bytes", "u_core/u_regs", ["modem_bytes_q"], 1, True),
    ("regs_irq_status",  "u_core/u_regs", ["irq_status_q"], 1, True),
    ("deframer_control", "u_core/u_deframer", ["c1_q", "c2_q", "s1_q"], 1, True),
    ("dpll_broadcast",   "u_core/u_dpll", ["bcast_chan", "bcast_word"], 1, True),
    ("spi_access",       "u_core/u_spi", ["acc_write", "acc_addr", "acc_wdata"], 1, True),
    ("spi_read_data",    "u_core/u_spi", ["rdata_q"], 1, True),
    ("modem_entry",      "u_core/u_modem_if", ["entry_q"], 16, False),
]


def estimate(table, classes, power, shares, clock_pin_w):
    leaf = [row for row in classes if row["class"] == "clock_buffer" and row["tree"] == "u_pad_core_clk"
            and row["sinks"] not in ("", "0")]
    leaf_w = sum(power[row["instance"]][3] for row in leaf if row["instance"] in power)
    leaf_sinks = sum(int(row["sinks"]) for row in leaf)
    per_sink_w = leaf_w / leaf_sinks
    gates = [row for row in classes if row["class"] == "clock_gate"]
    gate_w = statistics.mean(power[row["instance"]][3] for row in gates) if gates else 0.0
    rows = []
    for share_name, unit, groups, gate_count, subtree in PLAN:
        flops = sum(table["group"][f"{unit}/{group}"][0] for group in groups)
        group_w = sum(table["group"][f"{unit}/{group}"][1] for group in groups)
        share = shares[share_name]
        clock_rate = 0.25 if share_name == "modem_entry" else 1.0
        direct = flops * clock_pin_w * clock_rate * (1.0 - share)
        branch = flops * per_sink_w * clock_rate * (1.0 - share)
        cost = gate_count * gate_w * clock_rate
        if not subtree:
            # A direct gate replaces its leaf buffer, and its own output
            # switches only when enabled
            branch *= 0.6
        rows.append((share_name, unit, flops, gate_count, share, group_w, direct, branch, cost,
                     direct + branch - cost))
    return rows, per_sink_w, gate_w

# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--shares")
    parser.add_argument("--pads-mw", type=float)
    arguments = parser.parse_args()

    power = read_power(arguments.power)
    classes = read_classes(arguments.classes)
    activity = read_activity(arguments.activity)
    table, clock_pin_w = breakdown(power, classes, activity)
    total = sum(value[3] for value in power.values())

    print(f"TOTAL {total * 1e3:.3f} mW from {len(power)} instances")
    print(f"NOTE register clock pin part {clock_pin_w * 1e6:.3f} uW per flop at 100 MHz "
          "(median internal power of quiet registers on the free-running tree)")
    for section in ("class", "unit"):
        for key, (count, watts) in sorted(table[section].items(), key=lambda item: -item[1][1]):
            print(f"{section.upper():6s} {key:44s} {count:7d} {watts * 1e3:8.3f}")
    for key, (count, watts) in sorted(table["group"].items(), key=lambda item: -item[1][1]):
        if count >= 16:
            print(f"GROUP  {key:44s} {count:7d} {watts * 1e3:8.3f}")
    for key, (buffers, sinks, watts) in sorted(table["tree"].items(), key=lambda item: -item[1][2]):
        print(f"TREE   {key:44s} {buffers:7d} {sinks:7d} {watts * 1e3:8.3f}")

    if arguments.shares:
        shares = read_shares(arguments.shares)
        rows, per_sink_w, gate_w = estimate(table, classes, power, shares, clock_pin_w)
        print(f"NOTE leaf buffer power {per_sink_w * 1e6:.3f} uW per sink, gate {gate_w * 1e6:.3f} uW each")
        saved = 0.0
        for name, unit, flops, gate_count, share, group_w, direct, branch, cost, net in rows:
            saved += net
            print(f"SAVE   {name:18s} {flops:5d} {gate_count:3d} {share * 100:6.2f} % {group_w * 1e3:7.3f} "
                  f"{direct * 1e3:7.3f} {branch * 1e3:7.3f} {cost * 1e3:7.3f} {net * 1e3:7.3f}")
        print(f"SAVED  {saved * 1e3:.3f} mW")
        if arguments.pads_mw is not None:
            print(f"CORE   {(total * 1e3) - arguments.pads_mw:.3f} mW before, "
                  f"{(total * 1e3) - arguments.pads_mw - saved * 1e3:.3f} mW after the gates")


if __name__ == "__main__":
    main()
