#!/usr/bin/env python3
# ============================================================================
# check_read_capture.py
# Paths between bank registers and SRAM pins, capture distance
# ============================================================================
#
# openroad -python -exit scripts/check_read_capture.py --odb DATABASE.odb

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import floorplan  # noqa: E402
import odb  # noqa: E402

BRACKET = r"\\?\[([0-9]+)\\?\]"
BANK = re.compile(r"gen_bank" + BRACKET + r"\.u_bank/")
PIN_REGISTER = re.compile(r"^pin_(men|wen|ren|addr|din|bm)_q(?:" + BRACKET + r")?\$")
CAPTURE_REGISTER = re.compile(r"^(?:capture_q|rd_data)" + BRACKET + r"\$")
COMPARE_REGISTER = re.compile(r"^bist_dout_q" + BRACKET + r"\$")

# Functional macro inputs and the es_bank register behind each
INPUT_PINS = {"A_MEN": "men", "A_WEN": "wen", "A_REN": "ren",
              "A_ADDR": "addr", "A_DIN": "din", "A_BM": "bm"}
INPUTS_PER_MACRO = 77
OUTPUTS_PER_MACRO = 32
PASSING = ("sg13g2_buf", "sg13g2_dlygate")
INVERTING = ("sg13g2_inv",)
MAX_DEPTH = 40


def split_pin(name):
    match = re.match(r"^(\w+)(?:\[([0-9]+)\])?$", name)
    return match.group(1), (int(match.group(2)) if match.group(2) is not None else None)


def local_name(inst, bank):
    """Name inside the bank's es_bank, or None for a cell outside it."""
    match = BANK.search(inst.getName())
    if not match or int(match.group(1)) != bank:
        return None
    return inst.getName()[match.end():]


def is_register(inst):
    return any(mterm.getSigType() == "CLOCK" or mterm.getName() in ("CLK", "GATE", "GATE_N")
               for mterm in inst.getMaster().getMTerms())


def kind_of(inst):
    """What a cell on a macro path is, for the report."""
    name = inst.getName()
    master = inst.getMaster().getName()
    if "scan_out_mux" in name:
        return "scan output mux"
    if "scan_lockup" in name:
        return "scan lockup latch"
    if "u_bist/" in name or re.search(r"/bist_\w+\$", name):
        return "BIST logic"
    if master.startswith(PASSING):
        return "buffer"
    if master.startswith(INVERTING):
        return "inverter"
    if is_register(inst):
        return "register"
    return "logic"


def trace_back(iterm):
    """Cells from a macro input back to the register or other cell that drives it."""
    path = []
    net = iterm.getNet()
    for _ in range(MAX_DEPTH):
        if net is None:
            return path, None, "unconnected"
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return path, None, f"{len(drivers)} drivers on {net.getName()}"
        driver = drivers[0]
        inst = driver.getInst()
        kind = kind_of(inst)
        if kind in ("buffer", "inverter"):
            path.append(inst)
            inputs = [other for other in inst.getITerms() if other.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
            continue
        return path, driver, None
    return path, None, "path too long"


def trace_forward(iterm):
    """Sinks of a macro output, looking through buffers and inverters."""
    sinks = []
    stack = [(iterm.getNet(), [])]
    seen = set()
    while stack:
        net, path = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for other in net.getITerms():
            if not other.isInputSignal():
                continue
            inst = other.getInst()
            if kind_of(inst) in ("buffer", "inverter") and len(path) < MAX_DEPTH:
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
                stack.append((outputs[0].getNet() if outputs else None, path + [inst]))
            else:
                sinks.append((other, path))
    return sinks


def describe(path):
    return " -> ".join(f"{inst.getName()} ({inst.getMaster().getName()}, {kind_of(inst)})" for inst in path)


def pin_edge(macro):
    """Side (south or north) and y of the macro edge that holds its signal pins."""
    box = macro.getBBox()
    ys = []
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, _, y = iterm.getAvgXY()
        if found:
            ys.append(y)
    mean = sum(ys) / len(ys)
    if mean - box.yMin() < box.yMax() - mean:
        return "south", box.yMin()
    return "north", box.yMax()


def distance_um(block, inst, macro, edge_y):
    """Farthest point of a register from the macro's pin edge."""
    scale = block.getDbUnitsPerMicron()
    box = inst.getBBox()
    edge = macro.getBBox()
    dy = max(abs(box.yMin() - edge_y), abs(box.yMax() - edge_y))
    dx = max(0, edge.xMin() - box.xMin(), box.xMax() - edge.xMax())
    return (dx * dx + dy * dy) ** 0.5 / scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    args = parser.parse_args()

    settings = floorplan.read_settings(args.settings)
    limit = settings["regions"]["limit"]
    master_name = settings["macros"]["master"]

    database = odb.dbDatabase.create()
    if not os.path.isfile(args.odb) or odb.read_db(database, args.odb) is None:
        print(f"FAIL  read capture: cannot read {args.odb}")
        sys.exit(1)
    block = database.getChip().getBlock()

    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == master_name:
            match = BANK.search(inst.getName())
            if match:
                macros[int(match.group(1))] = inst

    failures = []
    if sorted(macros) != list(range(8)):
        failures.append(f"banks found {sorted(macros)}, expected 0 to 7")

    print(f"{'bank':>4} {'edge':>6} {'inputs':>7} {'outputs':>8} {'buffers':>8} {'capture':>8} {'farthest um':>12}")
    for bank, macro in sorted(macros.items()):
        side, edge_y = pin_edge(macro)
        inputs = outputs = buffers = 0
        distances = []

        # Macro inputs back to the pin registers
        for iterm in macro.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            base, index = split_pin(pin)
            if base in INPUT_PINS:
                inputs += 1
                path, driver, problem = trace_back(iterm)
                buffers += len(path)
                where = f"bank {bank} {pin}"
                if problem:
                    failures.append(f"{where}: {problem}" + (f" after {describe(path)}" if path else ""))
                    continue
                inst = driver.getInst()
                name = local_name(inst, bank)
                match = PIN_REGISTER.match(name) if name else None
                expected = match and match.group(1) == INPUT_PINS[base] and \
                    (int(match.group(2)) if match.group(2) is not None else None) == index
                inverters = sum(1 for cell in path if kind_of(cell) == "inverter")
                if not expected or not is_register(inst) or driver.getMTerm().getName() != "Q":
                    failures.append(f"{where}: driven by {inst.getName()}/{driver.getMTerm().getName()} "
                                    f"({inst.getMaster().getName()}, {kind_of(inst)}), not pin_{INPUT_PINS[base]}_q"
                                    + (f" through {describe(path)}" if path else ""))
                elif inverters % 2:
                    failures.append(f"{where}: inverted on the way from {inst.getName()}: {describe(path)}")

            # Read data forward to the capture and compare registers
            elif base == "A_DOUT":
                outputs += 1
                where = f"bank {bank} {pin}"
                captured = False
                for sink, path in trace_forward(iterm):
                    buffers += len(path)
                    inst = sink.getInst()
                    name = local_name(inst, bank) or ""
                    sink_pin = sink.getMTerm().getName()
                    inverters = sum(1 for cell in path if kind_of(cell) == "inverter")
                    capture = CAPTURE_REGISTER.match(name)
                    compare = COMPARE_REGISTER.match(name)
                    if capture and int(capture.group(1)) == index and sink_pin == "D" and not inverters % 2:
                        captured = True
                        distances.append((distance_um(block, inst, macro, edge_y), inst.getName()))
                    elif compare and int(compare.group(1)) == index and sink_pin == "D" and not inverters % 2:
                        pass
                    else:
                        failures.append(f"{where}: reaches {inst.getName()}/{sink_pin} "
                                        f"({inst.getMaster().getName()}, {kind_of(inst)})"
                                        + (f" through {describe(path)}" if path else ""))
                if not captured:
                    failures.append(f"{where}: no capture register rd_data[{index}] on its D pin")

        farthest = max(distances) if distances else (float("nan"), "")
        print(f"{bank:>4} {side:>6} {inputs:>7} {outputs:>8} {buffers:>8} {len(distances):>8} {farthest[0]:>12.1f}")
        if inputs != INPUTS_PER_MACRO or outputs != OUTPUTS_PER_MACRO:
            failures.append(f"bank {bank}: {inputs} functional inputs and {outputs} outputs, "
                            f"expected {INPUTS_PER_MACRO} and {OUTPUTS_PER_MACRO}")
        for distance, name in distances:
            if distance > limit:
                failures.append(f"bank {bank}: capture register {name} {distance:.1f} um from the {side} pin edge, "
                                f"limit {limit:g} um")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"read capture: {len(macros)} banks, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
