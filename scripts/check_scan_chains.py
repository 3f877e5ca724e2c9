#!/usr/bin/env python3
# ============================================================================
# check_scan_chains.py
# Scan chains traced through the stitched netlist
# ============================================================================
#
#   python3 scripts/check_scan_chains.py --design RESULTS/6_final.v
#   python3 scripts/check_scan_chains.py --design RESULTS/3_place.odb --work build/scan

import argparse
import collections
import os
import re
import subprocess
import sys

CHAINS = 4
BALANCE = 0.05
CLOCK_PORTS = ("core_clk", "modem_clk", "spi_sclk")
TEST_CLOCK = "core_clk"
SRAM = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Bond pads come from the flow platform as metal covers without a model
PASSIVE_CELLS = {"bondpad_70x70": ("pad",)}

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MUX2 = re.compile(r"sg13g2_mux2_\d+$")
TIE_HIGH = re.compile(r"sg13g2_tiehi$")

CONSTANTS = {"1'b0", "1'b1", "1'bx", "1'bz"}


def scan_in(chain):
    return f"modem_data[{chain}]"


def scan_out(chain):
    return f"trib_data[{12 - 4 * chain}]"


class Unresolved(Exception):
    pass


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, failure="", result=""):
        if condition:
            self.passed += 1
            print(f"pass  {name}" + (f" ({result})" if result else ""))
        else:
            self.failed += 1
            print(f"FAIL  {name}: {failure}")


# ============================================================================
# Cell models
# ============================================================================

def model_files(pdk_root):
    ref = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    return {
        "stdcell": os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "io": os.path.join(ref, "sg13g2_io", "verilog", "sg13g2_io.v"),
        "sram": os.path.join(ref, "sg13g2_sram", "verilog", f"{SRAM}.v"),
        "sram_core": os.path.join(ref, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    }


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_models(paths):
    """Pin directions and widths of every cell module in the kit's models."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for decl in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?);",
                                    module.group(3)):
                width = (int(decl.group(2)), int(decl.group(3))) if decl.group(2) else None
                for pin in decl.group(4).split(","):
                    pins[pin.strip()] = (decl.group(1), width)
            models[module.group(1)] = pins
    for name, pins in PASSIVE_CELLS.items():
        models[name] = {pin: ("passive", None) for pin in pins}
    return models


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)"
                   r"|([()\[\]{},;.:=])|\s+|//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path, models):
        self.path = path
        self.models = models
        self.ports = {}
        self.buses = {}
        self.masters = {}
        self.pins = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inouts = collections.defaultdict(list)
        self.module = None
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = self.tokenize()
        self.position = 0
        self.parse()

    # ------------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------------
    def tokenize(self):
        tokens = []
        position = 0
        text = self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None or match.end() == position:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: cannot read '{text[position:position + 30]}'")
            kind = match.lastindex
            if kind == 1:
                tokens.append(("name", match.group(1), position))
            elif kind == 2:
                tokens.append(("word", match.group(2), position))
            elif kind == 3:
                tokens.append(("number", match.group(3), position))
            elif kind == 4:
                tokens.append(("integer", match.group(4), position))
            elif kind == 5:
                tokens.append(("symbol", match.group(5), position))
            position = match.end()
        tokens.append(("end", "", position))
        return tokens

    def error(self, message):
        token = self.tokens[min(self.position, len(self.tokens) - 1)]
        line = self.text.count("\n", 0, token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {message} at '{token[1]}'")

    def peek(self):
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.tokens[self.position]
        if value is not None and token[1] != value:
            self.error(f"expected '{value}'")
        self.position += 1
        return token

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("name", "word"):
            self.error("expected a name")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def bits(self, msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expression(self):
        """Net bits of an expression, most significant first."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            width, base_value = value.split("'")
            base, digits = base_value[0].lower(), base_value[1:].replace("_", "").lower()
            if base != "b":
                self.error("only binary constants are read")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if kind in ("name", "word"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                self.take("]")
                return [f"{value}[{bit}]" for bit in self.bits(msb, lsb)]
            if value in self.buses:
                return [f"{value}[{bit}]" for bit in self.bits(*self.buses[value])]
            return [value]
        self.error("expected a net")

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        assigns = 0
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind == "end":
                self.error("no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.error("assignment widths differ")
                for target, source in zip(left, right):
                    name = f"assign#{assigns}"
                    assigns += 1
                    self.masters[name] = "assign"
                    self.pins[name] = {"A": source, "X": target}
                    self.loads[source].append((name, "A"))
                    self.drivers[target].append((name, "X"))
            else:
                self.instance()
        if self.peek()[0] != "end":
            self.error("a second module is not expected in a flat netlist")

    def declaration(self):
        direction = self.take()[1]
        width = self.range() if self.peek()[1] == "[" else None
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        for name in names:
            if width:
                self.buses[name] = width
            if direction == "wire":
                continue
            nets = [f"{name}[{bit}]" for bit in self.bits(*width)] if width else [name]
            for net in nets:
                self.ports[net] = direction
                if direction == "input":
                    self.drivers[net].append(("", net))
                elif direction == "output":
                    self.loads[net].append(("", net))

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        model = self.models.get(master)
        if model is None:
            self.error(f"no model for cell {master}")
        if name in self.masters:
            self.error(f"instance {name} twice")
        self.masters[name] = master
        pins = {}
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            if pin not in model:
                self.error(f"{master} has no pin {pin}")
            direction, width = model[pin]
            if not nets:
                continue
            if width:
                names = [f"{pin}[{bit}]" for bit in self.bits(*width)]
                if len(names) != len(nets):
                    self.error(f"{name} pin {pin} takes {len(names)} bits, given {len(nets)}")
            else:
                if len(nets) != 1:
                    self.error(f"{name} pin {pin} takes one bit, given {len(nets)}")
                names = [pin]
            for bit_name, net in zip(names, nets):
                pins[bit_name] = net
                if direction == "output":
                    self.drivers[net].append((name, bit_name))
                elif direction == "input":
                    self.loads[net].append((name, bit_name))
                elif direction == "inout":
                    self.inouts[net].append((name, bit_name))
        self.take(")")
        self.take(";")
        self.pins[name] = pins

    # ------------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------------
    def transparent(self, inst):
        """Input pin, output pin and inversion of a buffer, inverter or assignment."""
        master = self.masters.get(inst, "")
        if master == "assign" or BUFFER.match(master):
            return "A", "X", False
        if INVERTER.match(master):
            return "A", "Y", True
        return None

    def loads_through(self, net):
        """Pins fed by the net, looking through buffers and inverters."""
        found = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                passing = self.transparent(inst) if inst else None
                if passing and pin == passing[0]:
                    following = self.pins[inst].get(passing[1])
                    if following is not None:
                        stack.append((following, inverted ^ passing[2]))
                else:
                    found.append((inst, pin, inverted))
        return found

    def source(self, net):
        """The pin that drives the net, ahead of buffers and inverters."""
        inverted = False
        for _ in range(10000):
            if net in CONSTANTS:
                return "const", net, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise Unresolved(f"net {net} has {len(drivers)} drivers")
            inst, pin = drivers[0]
            if inst == "":
                return "", pin, inverted
            passing = self.transparent(inst)
            if passing is None:
                return inst, pin, inverted
            net = self.pins[inst].get(passing[0])
            inverted ^= passing[2]
            if net is None:
                raise Unresolved(f"{inst} has no input")
        raise Unresolved(f"buffer loop at {net}")

    def pad(self, port):
        """The pad cell on a port, and its core-side net."""
        for inst, pin in self.inouts.get(port, []):
            master = self.masters[inst]
            if pin == "pad" and master.startswith("sg13g2_IOPad"):
                core = self.pins[inst].get("p2c" if master == "sg13g2_IOPadIn" else "c2p")
                return inst, core
        raise Unresolved(f"no pad cell on port {port}")

    def from_pad(self, net, port):
        """True when the net carries the input pad of the port."""
        try:
            inst, pin, inverted = self.source(net)
        except Unresolved:
            return False
        return (inst != "" and inst != "const" and not inverted and pin == "p2c"
                and self.pins[inst].get("pad") == port)

    def clock_root(self, net, test_mode):
        """Port that clocks the net with test_mode at 0 or 1, and whether it arrives inverted."""
        inverted = False
        for _ in range(1000):
            inst, pin, flipped = self.source(net)
            inverted ^= flipped
            if inst == "":
                return pin, inverted
            if inst == "const":
                raise Unresolved(f"clock net {net} is tied to {pin}")
            master = self.masters[inst]
            if master == "sg13g2_IOPadIn":
                net = self.pins[inst].get("pad")
            elif CLOCK_GATE.match(master):
                net = self.pins[inst].get("CLK")
            elif MUX2.match(master):
                if not self.from_pad(self.pins[inst].get("S"), "test_mode"):
                    raise Unresolved(f"clock mux {inst} is not selected by test_mode")
                net = self.pins[inst].get("A1" if test_mode else "A0")
            else:
                raise Unresolved(f"clock passes through {master} {inst}")
            if net is None:
                raise Unresolved(f"clock path open at {inst}")
        raise Unresolved(f"clock loop at {net}")


def netlist_of(design, work):
    """The design as a Verilog netlist, written by OpenROAD for a database."""
    if not os.path.isfile(design):
        raise NetlistError(f"no design {design}")
    if not design.endswith(".odb"):
        return design
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, os.path.basename(design)[:-4] + ".v")
    if os.path.exists(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(design):
        return netlist
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(design)}}}\nwrite_verilog {{{os.path.abspath(netlist)}}}\n")
    result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise NetlistError(f"openroad could not write {netlist}:\n{result.stdout[-2000:]}")
    return netlist


# ============================================================================
# Chains
# ============================================================================

def synchronizer_instances(rtl_dir):
    """Instance names of the synchronizer and reset synchronizer wrappers in the RTL."""
    names = set()
    pattern = re.compile(r"(\w+\s+)?\b(reset_synchronizer|synchronizer)\s*"
                         r"(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    for file_name in sorted(os.listdir(rtl_dir)):
        if not file_name.endswith(".sv"):
            continue
        with open(os.path.join(rtl_dir, file_name)) as handle:
            text = strip_comments(handle.read())
        for match in pattern.finditer(text):
            if (match.group(1) or "").strip() != "module":
                names.add(match.group(4))
    return names


def exit_muxes(netlist, check):
    """Muxes on test_mode that drive a tributary data pad, by port."""
    found = {}
    for bit in range(16):
        port = f"trib_data[{bit}]"
        try:
            _, core = netlist.pad(port)
            inst, pin, inverted = netlist.source(core)
        except Unresolved:
            continue
        if inst and inst != "const" and MUX2.match(netlist.masters[inst]) and not inverted \
                and netlist.from_pad(netlist.pins[inst].get("S"), "test_mode"):
            found[inst] = port
    expected = sorted(scan_out(chain) for chain in range(CHAINS))
    listed = ", ".join(f"{port} {inst}" for inst, port in sorted(found.items(), key=lambda item: item[1]))
    check.expect(sorted(found.values()) == expected, "scan output muxes on test_mode at the scan-out pads",
                 listed or "none", listed)
    return found


def trace_chain(netlist, chain, exits, taken):
    """Scan path from the chain's input pad to the first scan output mux."""
    elements = []
    problems = []
    _, net = netlist.pad(scan_in(chain))
    last = scan_in(chain)
    for _ in range(100000):
        candidates = []
        for inst, pin, inverted in netlist.loads_through(net):
            master = netlist.masters.get(inst, "")
            if SCAN_FLOP.match(master) and pin == "SCD":
                candidates.append(("flop", inst, inverted))
            elif LATCH.match(master) and pin == "D":
                candidates.append(("latch", inst, inverted))
            elif inst in exits and pin == "A1":
                candidates.append(("exit", inst, inverted))
        if not candidates:
            problems.append(f"open after {last} (net {net})")
            break
        if len(candidates) > 1:
            problems.append(f"forks after {last} into " + ", ".join(item[1] for item in candidates[:3]))
            break
        kind, inst, inverted = candidates[0]
        if inverted:
            problems.append(f"inverted between {last} and {inst}")
        if inst in taken:
            problems.append(f"{inst} reached twice (also on chain {taken[inst]})")
            break
        taken[inst] = chain
        elements.append((kind, inst))
        if kind == "exit":
            break
        last = inst
        net = netlist.pins[inst].get("Q")
        if net is None:
            problems.append(f"{inst} has no Q net")
            break
    return elements, problems


def latch_phase_ok(netlist, latch, launch_inverted):
    """A lockup latch must be transparent while the launching clock is low."""
    pins = netlist.pins[latch]
    gate = "GATE_N" if "GATE_N" in pins else "GATE"
    root, inverted = netlist.clock_root(pins[gate], False)
    transparent_low = (gate == "GATE_N") != inverted
    return root, transparent_low == (not launch_inverted)


def run_checks(check, netlist, args):
    print(f"note  netlist {netlist.path}: {len(netlist.masters)} instances")

    # Flops and their clocks
    flops = sorted(inst for inst, master in netlist.masters.items() if SCAN_FLOP.match(master))
    plain = sorted(inst for inst, master in netlist.masters.items() if PLAIN_FLOP.match(master))
    check.expect(len(flops) > 0, "scan flip-flops present", "none", f"{len(flops)}")
    check.expect(not plain, "no flip-flop without scan", f"{len(plain)}: {', '.join(plain[:3])}")

    domains = {}
    test_clocks = {}
    unresolved = []
    for inst in flops:
        clock = netlist.pins[inst].get("CLK")
        try:
            domains[inst] = netlist.clock_root(clock, False)
            test_clocks[inst] = netlist.clock_root(clock, True)
        except Unresolved as error:
            unresolved.append(f"{inst}: {error}")
    check.expect(not unresolved, "every scan flop's clock traced to a clock port", "; ".join(unresolved[:3]))
    if unresolved:
        return None
    roots = collections.Counter(root + (" inverted" if inverted else "") for root, inverted in domains.values())
    stray = sorted(root for root in roots if root.split()[0] not in CLOCK_PORTS)
    counts = ", ".join(f"{root} {count}" for root, count in sorted(roots.items()))
    check.expect(not stray, "functional clocks are core_clk, modem_clk or spi_sclk", counts, counts)
    shifted = [inst for inst, (root, inverted) in test_clocks.items() if root != TEST_CLOCK or inverted]
    check.expect(not shifted, "every scan flop shifts on core_clk rising in test mode",
                 f"{len(shifted)}, e.g. {', '.join(shifted[:3])}")

    gates = sorted(inst for inst, master in netlist.masters.items() if CLOCK_GATE.match(master))
    closed = [inst for inst in gates if not netlist.from_pad(netlist.pins[inst].get("SCE"), "test_mode")]
    check.expect(not closed, "clock gates opened by test_mode", f"{len(closed)} of {len(gates)} not, e.g. "
                 f"{', '.join(closed[:3])}", f"{len(gates)}")

    enabled = [inst for inst in flops if not netlist.from_pad(netlist.pins[inst].get("SCE"), "scan_en")]
    check.expect(not enabled, "scan enable from scan_en on every scan flop",
                 f"{len(enabled)} not, e.g. {', '.join(enabled[:3])}")

    # Chains
    exits = exit_muxes(netlist, check)
    first_stages = set()
    names = synchronizer_instances(args.rtl)
    if names:
        stage = re.compile(r"(^|/)(" + "|".join(sorted(names)) + r")/stage1_q\b")
        first_stages = {inst for inst in flops if stage.search(inst)}
    found = f"{len(first_stages)} from {len(names)} synchronizer instances"
    check.expect(len(first_stages) > 0, "synchronizer first stages found in the netlist", found, found)

    taken = {}
    lengths = []
    latch_total = 0
    summary = []
    for chain in range(CHAINS):
        elements, problems = trace_chain(netlist, chain, exits, taken)
        reached = exits.get(elements[-1][1]) if elements and elements[-1][0] == "exit" else None
        check.expect(not problems and reached is not None,
                     f"chain {chain} traced from {scan_in(chain)} to a scan output",
                     "; ".join(problems) or "no scan output mux reached")
        check.expect(reached == scan_out(chain), f"chain {chain} leaves on {scan_out(chain)}",
                     f"leaves on {reached}" if reached else "no scan output reached")

        chain_flops = [inst for kind, inst in elements if kind == "flop"]
        lengths.append(len(chain_flops))

        # Lockup latches at each change of clock
        missing = []
        wrong = []
        spare = []
        crossings = []
        previous = None
        latches = []
        for kind, inst in elements:
            if kind == "latch":
                latches.append(inst)
                latch_total += 1
                continue
            if kind == "flop" and previous is not None:
                launch, capture = domains[previous], domains[inst]
                if launch != capture:
                    crossings.append(f"{launch[0]} -> {capture[0]}")
                    good = []
                    for latch in latches:
                        root, phase = latch_phase_ok(netlist, latch, launch[1])
                        if root == launch[0] and phase:
                            good.append(latch)
                        else:
                            wrong.append(f"{latch} on {root}")
                    if not good:
                        missing.append(f"{previous} -> {inst}")
                elif latches:
                    spare += latches
            if kind == "flop":
                previous = inst
                latches = []
        if latches:
            spare += latches
        check.expect(not missing and not wrong, f"chain {chain} has a lockup latch at each change of clock",
                     "; ".join(missing[:2] + wrong[:2]), f"{len(crossings)} changes, {chain_latches(elements)} latches")
        if spare:
            print(f"note  chain {chain} latches without a change of clock: {', '.join(spare)}")

        # A first stage may be followed only by a scan flop
        ends = []
        for index, (kind, inst) in enumerate(elements):
            if inst in first_stages and (index + 1 >= len(elements) or elements[index + 1][0] != "flop"):
                following = elements[index + 1][1] if index + 1 < len(elements) else "nothing"
                ends.append(f"{inst} -> {following}")
        check.expect(not ends, f"chain {chain} has no segment ending on a synchronizer first stage", "; ".join(ends))
        summary.append((chain, len(chain_flops), chain_latches(elements), ", ".join(crossings) or "none"))

    # Coverage, balance and latches
    off = [inst for inst in flops if inst not in taken]
    check.expect(not off, "every scan flop on exactly one chain",
                 f"{len(off)} of {len(flops)} on no chain: {', '.join(off[:3])}", f"{len(flops)}")
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    balance = f"lengths {lengths}, spread {100 * spread:.2f}%"
    check.expect(min(lengths) > 0 and spread <= BALANCE, "chains balanced within 5%", balance, balance)
    latch_cells = sorted(inst for inst, master in netlist.masters.items() if LATCH.match(master))
    loose = [inst for inst in latch_cells if inst not in taken]
    check.expect(not loose, "every latch is a lockup latch on a chain", ", ".join(loose[:3]), f"{len(latch_cells)}")
    held = [inst for inst in latch_cells if inst in taken and "RESET_B" in netlist.pins[inst]
            and not tied_high(netlist, netlist.pins[inst]["RESET_B"])]
    check.expect(not held, "lockup latch resets tied inactive", ", ".join(held[:3]))

    print("note  chain  scan in         scan out        flops  latches  clock changes")
    for chain, length, latches, crossings in summary:
        print(f"note  {chain:<5}  {scan_in(chain):<14}  {scan_out(chain):<14}  {length:>5}  {latches:>7}  {crossings}")
    print(f"note  {latch_total} lockup latches, spread {100 * spread:.2f}%")
    return lengths


def chain_latches(elements):
    return sum(1 for kind, _ in elements if kind == "latch")


def tied_high(netlist, net):
    try:
        inst, pin, inverted = netlist.source(net)
    except Unresolved:
        return False
    if inst == "const":
        return (pin == "1'b1") != inverted
    return bool(inst) and TIE_HIGH.match(netlist.masters[inst]) is not None and not inverted


def trace_chains(design, work, pdk_root=None):
    """The netlist and the scan flops of each chain in shift order, for the simulations."""
    pdk_root = pdk_root or os.environ.get("PDK_ROOT", "/opt/pdk")
    netlist = Netlist(netlist_of(design, work), read_models(
        [path for key, path in model_files(pdk_root).items() if key in ("stdcell", "io", "sram")]))
    exits = {}
    for bit in range(16):
        try:
            _, core = netlist.pad(f"trib_data[{bit}]")
            inst, _, _ = netlist.source(core)
        except Unresolved:
            continue
        if inst and inst != "const" and MUX2.match(netlist.masters[inst]):
            exits[inst] = f"trib_data[{bit}]"
    chains = []
    taken = {}
    for chain in range(CHAINS):
        elements, problems = trace_chain(netlist, chain, exits, taken)
        if problems or not elements or elements[-1][0] != "exit":
            raise Unresolved(f"chain {chain}: {'; '.join(problems) or 'no scan output'}")
        chains.append([inst for kind, inst in elements if kind == "flop"])
    return netlist, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    check = Check()
    try:
        netlist = Netlist(netlist_of(args.design, args.work), read_models(
            [path for key, path in model_files(args.pdk_root).items() if key in ("stdcell", "io", "sram")]))
        status = run_checks(check, netlist, args)
    except (NetlistError, Unresolved, OSError) as error:
        check.expect(False, "netlist read and traced", str(error))
        status = None
    print(f"scan-chains: {check.passed} passed, {check.failed} failed")
    sys.exit(0 if check.failed == 0 and status is not None else 1)


if __name__ == "__main__":
    main()
