#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Gate-level scan shift simulation with Icarus
# ============================================================================
#
#   python3 scripts/scan_shift_sim.py --design RESULTS/6_final.v --work build/scan/shift

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_scan_chains as chains  # noqa: E402

ICARUS_ERROR = re.compile(r": error:|error\(s\) during|^error:", re.I)
SEQUENTIAL = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dlhq|dlhr|dlhrq|dllr|dllrq)_\d+$")


# ============================================================================
# Simulation models
# ============================================================================

def delayed_cells(source, target):
    """The kit's cell models with 100 ps on every flop and latch output.

    Zero-delay flops race against the clock gates and muxes in Icarus, where
    a flop behind a longer clock path can sample its neighbour's new value.
    """
    with open(source) as handle:
        text = handle.read()
    changed = 0
    blocks = re.split(r"(?=^module )", text, flags=re.M)
    for index, block in enumerate(blocks):
        name = re.match(r"module (\w+)", block)
        if name and SEQUENTIAL.match(name.group(1)):
            block, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", block, flags=re.M)
            if count == 0:
                raise RuntimeError(f"no output buffer found in {name.group(1)}")
            changed += 1
            blocks[index] = block
    if changed == 0:
        raise RuntimeError(f"no sequential cell found in {source}")
    with open(target, "w") as handle:
        handle.write("".join(blocks))
    return changed


def model_sources(work, pdk_root):
    """Verilog files that the netlist needs besides itself."""
    os.makedirs(work, exist_ok=True)
    files = chains.model_files(pdk_root)
    missing = [path for path in files.values() if not os.path.exists(path)]
    if missing:
        raise RuntimeError(f"missing kit model {missing[0]}")
    cells = os.path.join(work, "sg13g2_stdcell_delayed.v")
    delayed_cells(files["stdcell"], cells)
    passive = os.path.join(work, "passive_cells.v")
    with open(passive, "w") as handle:
        for name, pins in chains.PASSIVE_CELLS.items():
            handle.write(f"module {name} ({', '.join(pins)});\n")
            for pin in pins:
                handle.write(f"    inout {pin};\n")
            handle.write("endmodule\n")
    return [cells, files["udp"], files["io"], files["sram"], files["sram_core"], passive]


def compile_bench(bench, top, netlist, work, pdk_root, extra=()):
    output = os.path.join(work, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", output, "-s", top, *extra, bench, netlist,
               *model_sources(work, pdk_root)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = os.path.join(work, f"{top}_compile.log")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    # The kit's edge-sensitive ifnone paths are reported as "sorry" and skipped
    errors = [line for line in result.stdout.splitlines() if ICARUS_ERROR.search(line)]
    if result.returncode != 0 or errors or not os.path.exists(output):
        raise RuntimeError(f"iverilog failed ({log}): " + "; ".join(errors[:3]))
    return output


def run_vvp(image, plusargs, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", image, *plusargs], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log) as handle:
        return status, handle.read(), time.time() - start


# ============================================================================
# Shift
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/scan/shift")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--patterns", default="alternating,random")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    check = chains.Check()
    try:
        run(check, args)
    except (chains.NetlistError, chains.Unresolved, RuntimeError, OSError) as error:
        check.expect(False, "scan shift simulation ran", str(error))
    print(f"scan-shift: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


def run(check, args):
    start = time.time()
    netlist, order = chains.trace_chains(args.design, args.work, args.pdk_root)
    lengths = [len(flops) for flops in order]
    print(f"note  netlist {netlist.path}, chain lengths {lengths}")
    image = compile_bench(args.bench, "scan_shift_tb", netlist.path, args.work, args.pdk_root)
    print(f"note  compiled in {time.time() - start:.0f} s")

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    patterns = [name for name in args.patterns.split(",") if name]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = {name: pool.submit(run_vvp, image, plusargs + [f"+pattern={name}", "+seed=7"],
                                  os.path.join(args.work, f"shift_{name}.log"), args.timeout)
                for name in patterns}
        results = {name: future.result() for name, future in runs.items()}

    unknown = {}
    finished_all = True
    for name in patterns:
        status, output, seconds = results[name]
        print(f"note  {name} pattern simulated in {seconds:.0f} s")
        for line in output.splitlines():
            if line.startswith("chain "):
                print(f"note  {line}")
        finished = re.search(rf"^scan-shift {name}: (PASS|FAIL)$", output, re.M)
        check.expect(status == 0 and finished is not None, f"{name} pattern simulation finished",
                     f"status {status}, see {os.path.join(args.work, f'shift_{name}.log')}")
        finished_all &= status == 0 and finished is not None
        for chain in range(chains.CHAINS):
            match = re.search(rf"^chain {chain} length (\d+): (\d+) \w+ bits, (\d+) mismatches$", output, re.M)
            check.expect(match is not None and int(match.group(3)) == 0 and int(match.group(2)) > max(lengths),
                         f"chain {chain} {name} pattern out on {chains.scan_out(chain)} after {lengths[chain]} cycles",
                         f"{match.group(3)} of {match.group(2)} bits wrong" if match else "no result")
        for match in re.finditer(r"^reset unknown chain (\d) position (\d+)$", output, re.M):
            chain, position = int(match.group(1)), int(match.group(2))
            unknown[order[chain][position - 1]] = chain

    # Flops without a reset pin in use are expected to unload X after reset
    unreset = sorted(inst for inst in unknown if chains.tied_high(netlist, netlist.pins[inst].get("RESET_B")))
    missed = sorted(inst for inst in unknown if inst not in unreset)
    if unreset:
        registers = sorted({re.sub(r"\[\d+\]|\$.*$", "", inst) for inst in unreset})
        print(f"note  {len(unreset)} flops without reset unload X after the test-mode reset: {', '.join(registers)}")
    check.expect(finished_all and not missed, "every flop with a reset is reset by rst_n in test mode",
                 f"{len(missed)} unknown, e.g. {', '.join(missed[:4])}" if finished_all else "not simulated")
    print(f"note  total {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
