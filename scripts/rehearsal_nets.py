#!/usr/bin/env python3
# ============================================================================
# rehearsal_nets.py
# Meaning of the nets that the rehearsal change reads
# ============================================================================
#
#   python3 scripts/rehearsal_nets.py --netlist build/flow/results/ihp-sg13g2/cru_chip/eco/6_final.v
#
# Run it on a base netlist before eco/rehearsal.toml is applied to it.

import argparse
import collections
import os
import re
import subprocess
import sys

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
# Flops, latches (dl[lh]*) and macros hold state; the delay cells that hold
# repair inserts (dlygate*) are buffers.
STATE = re.compile(r"sg13g2_(s?df\w+|dl[lh]\w+)$|RM_\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")

# Signals of the register file's access port, as the proofs name them
SIGNALS = {f"addr[{bit}]": f"u_core/reg_addr[{bit}]" for bit in range(7)} | {
    "valid": "u_core/reg_valid",
    "write": "u_core/reg_write",
    "wdata0": "u_core/reg_wdata[0]",
    "modem_reset": "u_core/modem_reset",
}

# Each claim holds for every value of the registers behind the net; NET
# stands for the net's value.
CLAIMS = [
    ("u_core/u_regs/_1247_", "NET == (addr[3:0] == 4'h1)"),
    ("u_core/u_regs/_1666_", "NET == (valid & write & (addr[6:4] == 3'h0))"),
    ("u_core/u_regs/_0561_", "NET == (!addr[4] & !addr[6])"),
    ("u_core/u_regs/_0400_", "NET == ((valid & write & (addr == 7'h01)) ? wdata0 : modem_reset)"),
    ("u_core/reg_rdata[1]", "!(addr == 7'h01) | !NET"),
]

# Cells whose connections the change relies on
SPARE_FLOP    = "spare_110_flop"
CAPTURE_MUX   = "u_core/u_spi/_795_"
RESET_BUFFER  = "u_core/net4103"

# Loads that the change adds to existing nets, against the Liberty limit
ADDED_LOADS = {
    "u_core/u_regs/_1247_": 2,
    "u_core/u_regs/_1666_": 1,
    "u_core/u_regs/_0561_": 1,
    "u_core/reg_addr[5]": 1,
    "u_core/reg_wdata[1]": 1,
    RESET_BUFFER: 1,
    f"{SPARE_FLOP}_Q": 2,
}
FANOUT_LIMIT = 8


def read_netlist(path):
    instances, loads, drivers = {}, collections.defaultdict(list), {}
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name = match[1], match[2].lstrip("\\")
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)", match[3]):
            if pin[2]:
                pins[pin[1]] = pin[2].lstrip("\\")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, loads, drivers


def escaped(name):
    return f"\\{name} "


def cone_module(instances, drivers, net):
    """The gates between the net and the registers, ports and ties before it."""
    cells, leaves, todo, seen = set(), set(), [net], set()
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = drivers.get(current)
        if driver is None or STATE.match(instances[driver[0]][0]):
            leaves.add(current)
            continue
        cells.add(driver[0])
        todo += [other for pin, other in instances[driver[0]][1].items() if pin not in OUTPUTS]
    leaves = sorted(leaves)
    lines = [f"module cone ({', '.join(escaped(leaf) for leaf in leaves)}, value);", "  output value;"]
    lines += [f"  input {escaped(leaf)};" for leaf in leaves]
    inner = {other for cell in cells for other in instances[cell][1].values()} - set(leaves)
    lines += [f"  wire {escaped(wire)};" for wire in sorted(inner)]
    for cell in sorted(cells):
        master, pins = instances[cell]
        lines.append(f"  {master} {escaped(cell)}({', '.join(f'.{pin}({escaped(other)})' for pin, other in pins.items())});")
    lines += [f"  assign value = {escaped(net)};", "endmodule"]
    return "\n".join(lines) + "\n", leaves, len(cells)


def prove(net, claim, instances, drivers, work, pdk_root):
    cone, leaves, count = cone_module(instances, drivers, net)
    # The access signals are inputs even where the cone does not read them,
    # so that a claim cannot hold on a constant.
    inputs = sorted(set(leaves) | set(SIGNALS.values()))
    lines = [f"module claim ({', '.join(escaped(name) for name in inputs)}, holds);", "  output holds;"]
    lines += [f"  input {escaped(name)};" for name in inputs]
    lines.append("  wire NET;")
    lines.append(f"  cone u_cone ({', '.join(escaped(leaf) for leaf in leaves)}, NET);")
    address = ", ".join(escaped(SIGNALS[f"addr[{bit}]"]) for bit in reversed(range(7)))
    lines.append(f"  wire [6:0] addr = {{{address}}};")
    lines += [f"  wire {name} = {escaped(SIGNALS[name])};" for name in ("valid", "write", "wdata0", "modem_reset")]
    lines += [f"  assign holds = {claim};", "endmodule"]
    folder = os.path.join(work, re.sub(r"\W", "_", net))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cone.v"), "w") as handle:
        handle.write(cone + "\n".join(lines) + "\n")
    with open(os.path.join(folder, "prove.ys"), "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {os.path.join(pdk_root, LIBERTY)}\n"
                     f"read_verilog -sv {os.path.join(folder, 'cone.v')}\n"
                     "hierarchy -top claim\nflatten\nsat -prove holds 1 -verify\n")
    log = os.path.join(folder, "prove.log")
    result = subprocess.run(["yosys", "-q", "-l", log, os.path.join(folder, "prove.ys")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        proved = result.returncode == 0 and "no model found: SUCCESS" in handle.read()
    return proved, count, len(leaves), folder


def root(instances, drivers, net):
    """The net before a chain of buffers, and the cell that drives it ("port" for none)."""
    while net in drivers:
        master, pins = instances[drivers[net][0]]
        if not BUFFER.match(master):
            return net, master
        net = pins["A"]
    return net, "port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/rehearsal_nets")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    instances, loads, drivers = read_netlist(args.netlist)
    failed = 0
    for net, claim in CLAIMS:
        if net not in drivers:
            print(f"FAIL  {net}: no such driven net")
            failed += 1
            continue
        proved, count, leaves, folder = prove(net, claim, instances, drivers, args.work, args.pdk_root)
        print(f"{'PASS' if proved else 'FAIL'}  {net}: {claim.replace('NET', 'net')}, {count} gates over {leaves} inputs"
              + ("" if proved else f", see {folder}"))
        failed += not proved

    # Connections of the data, reset and clock nets
    reset = root(instances, drivers, RESET_BUFFER)
    clock = root(instances, drivers, instances[SPARE_FLOP][1].get("CLK", ""))
    facts = [
        ("u_core/reg_addr[5] is Q of acc_addr[5]",
         drivers.get("u_core/reg_addr[5]", ("", ""))[0].startswith("u_core/u_spi/acc_addr[5]")
         and drivers["u_core/reg_addr[5]"][1] == "Q"),
        ("u_core/reg_wdata[1] is Q of acc_wdata[1]",
         drivers.get("u_core/reg_wdata[1]", ("", ""))[0].startswith("u_core/u_spi/acc_wdata[1]")
         and drivers["u_core/reg_wdata[1]"][1] == "Q"),
        ("u_core/reg_rdata[1] has one load, the capture mux before rdata_q[1]",
         [(name, pin) for name, pin in loads.get("u_core/reg_rdata[1]", [])] == [(CAPTURE_MUX, "A0")]
         and any(name.startswith("u_core/u_spi/rdata_q[1]") and pin == "D"
                 for name, pin in loads.get(instances[CAPTURE_MUX][1].get("X", ""), []))),
        (f"{RESET_BUFFER} is core_rst_n through buffers", reset[0] == "u_core/core_rst_n"),
        (f"{SPARE_FLOP} is clocked from the core_clk pad through buffers", clock == ("core_clk_in", "port")),
    ]
    facts += [(f"{net}: {len(loads.get(net, []))} loads and {added} added, at most {FANOUT_LIMIT}",
               len(loads.get(net, [])) + added <= FANOUT_LIMIT) for net, added in ADDED_LOADS.items()]
    for text, holds in facts:
        print(f"{'PASS' if holds else 'FAIL'}  {text}")
        failed += not holds
    print(f"rehearsal-nets: {len(CLAIMS) + len(facts) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
