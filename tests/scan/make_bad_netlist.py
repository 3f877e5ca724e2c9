#!/usr/bin/env python3
# ============================================================================
# make_bad_netlist.py
# Netlist copies with one scan or reset fault
# ============================================================================
#
#   python3 tests/scan/make_bad_netlist.py --design GOOD.v --case chain_break --out BAD.v

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import check_scan_chains as chains  # noqa: E402

CASES = ("chain_break", "chain_swap", "flop_off", "lockup_off", "scan_enable_off", "test_reset_off", "reset_off")


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def statement(text, inst):
    """Start and end of the instance's statement in the netlist text."""
    match = re.search(r"\n\s*[\w$]+\s+" + re.escape(written(inst)) + r"\s*\(", text)
    if match is None:
        raise SystemExit(f"make_bad_netlist: instance {inst} not found")
    return match.start(), text.index(";", match.end()) + 1


def net_text(netlist, net):
    bus = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if net in chains.CONSTANTS or (bus and bus.group(1) in netlist.buses):
        return net
    return written(net)


def connect(netlist, text, inst, pin, net):
    """The text with one pin of one instance moved to another net."""
    start, end = statement(text, inst)
    replacement = f".{pin}({net_text(netlist, net)})"
    body, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", lambda _: replacement, text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"make_bad_netlist: {inst} has no pin {pin}")
    return text[:start] + body + text[end:]


def make_bad(design, case, out, work):
    """Write the netlist with the case's fault to out, and say what was changed."""
    netlist, order = chains.trace_chains(design, work)
    with open(netlist.path) as handle:
        text = handle.read()
    pins = netlist.pins

    if case == "chain_break":
        victim = order[1][len(order[1]) // 2]
        text = connect(netlist, text, victim, "SCD", "1'b0")
        change = f"scan input of {victim} (chain 1) tied low"
    elif case == "chain_swap":
        first, second = "scan_out_mux_0", "scan_out_mux_1"
        net_first, net_second = pins[first]["A1"], pins[second]["A1"]
        text = connect(netlist, text, first, "A1", net_second)
        text = connect(netlist, text, second, "A1", net_first)
        change = f"scan data of {first} and {second} swapped"
    elif case == "flop_off":
        index = len(order[2]) // 2
        victim, following = order[2][index], order[2][index + 1]
        text = connect(netlist, text, following, "SCD", pins[victim]["SCD"])
        text = connect(netlist, text, victim, "SCD", "1'b0")
        change = f"{victim} (chain 2) bypassed, its scan input tied low"
    elif case == "lockup_off":
        latch = "scan_lockup_0_0"
        following = [inst for inst, pin, _ in netlist.loads_through(pins[latch]["Q"]) if pin == "SCD"]
        if len(following) != 1:
            raise SystemExit(f"make_bad_netlist: {latch} feeds {len(following)} scan inputs")
        text = connect(netlist, text, following[0], "SCD", pins[latch]["D"])
        text = connect(netlist, text, latch, "D", "1'b0")
        change = f"{latch} bypassed into {following[0]}, its input tied low"
    elif case == "scan_enable_off":
        victim = order[3][len(order[3]) // 2]
        text = connect(netlist, text, victim, "SCE", "1'b0")
        change = f"scan enable of {victim} (chain 3) tied low"
    elif case == "test_reset_off":
        mux = "u_core/u_modem_rst_sync/u_test_mux"
        if mux not in pins:
            raise SystemExit(f"make_bad_netlist: no {mux}")
        text = connect(netlist, text, mux, "A1", "1'b1")
        change = f"test reset input of {mux} tied inactive"
    elif case == "reset_off":
        _, core = netlist.pad("bist_done")
        victim, pin, _ = netlist.source(core)
        if not chains.SCAN_FLOP.match(netlist.masters.get(victim, "")):
            raise SystemExit(f"make_bad_netlist: bist_done is driven by {victim} {pin}, not a flop")
        text = connect(netlist, text, victim, "RESET_B", "1'b1")
        change = f"reset of {victim} (bist_done) tied inactive"
    else:
        raise SystemExit(f"make_bad_netlist: no case {case}")

    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)
    return change


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="good netlist (.v) or database (.odb)")
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default="build/scan/cases")
    args = parser.parse_args()
    print(f"make_bad_netlist: {args.case}: {make_bad(args.design, args.case, args.out, args.work)}")


if __name__ == "__main__":
    main()
