#!/usr/bin/env python3
# ============================================================================
# four_state_sim.py
# Four-state reset simulation of the netlist and the RTL
# ============================================================================
#
#   python3 scripts/four_state_sim.py --design RESULTS/6_final.v --work build/scan/four_state

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_scan_chains as chains  # noqa: E402
import scan_shift_sim as shift  # noqa: E402


def summarize(check, label, status, output, log):
    finished = re.search(r"^four-state: (PASS|FAIL)$", output, re.M)
    check.expect(status == 0 and finished is not None, f"{label} simulation finished", f"status {status}, see {log}")
    for line in output.splitlines():
        if line.startswith(("unknown ", "in reset:", "cycle ", "four-state: ")) and not line.endswith(("PASS", "FAIL")):
            print(f"note  {label}: {line}")
    unknown = re.findall(r"^unknown (\S+) from cycle (\d+)$", output, re.M)
    check.expect(finished is not None and not unknown, f"{label} control outputs known after reset",
                 ", ".join(f"{name} (cycle {cycle})" for name, cycle in unknown) or "no result")
    counts = re.search(r"(\d+) wrong in reset, (\d+) wrong after", output)
    check.expect(counts is not None and counts.group(1) == "0", f"{label} reset values while rst_n is low",
                 "see the lines above" if counts else "no result")
    check.expect(counts is not None and counts.group(2) == "0", f"{label} spi_miso, irq_n and BIST outputs idle after reset",
                 "see the lines above" if counts else "no result")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/scan/four_state")
    parser.add_argument("--bench", default="tb/four_state_tb.sv")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json too")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    check = chains.Check()
    try:
        start = time.time()
        netlist = chains.netlist_of(args.design, args.work)
        os.makedirs(args.work, exist_ok=True)
        image = shift.compile_bench(args.bench, "four_state_tb", netlist, args.work, args.pdk_root)
        log = os.path.join(args.work, "four_state_netlist.log")
        status, output, seconds = shift.run_vvp(image, [f"+cycles={args.cycles}"], log, args.timeout)
        print(f"note  netlist {netlist}, {args.cycles} core cycles after reset, {time.time() - start:.0f} s")
        summarize(check, "netlist", status, output, log)

        if args.rtl:
            start = time.time()
            with open("design.json") as handle:
                files = json.load(handle)["files"]
            work = os.path.join(args.work, "rtl")
            os.makedirs(work, exist_ok=True)
            image = os.path.join(work, "four_state_tb.vvp")
            sources = shift.model_sources(work, args.pdk_root)
            result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", args.bench, *files,
                                     *sources], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(os.path.join(work, "compile.log"), "w") as handle:
                handle.write(result.stdout)
            errors = [line for line in result.stdout.splitlines() if shift.ICARUS_ERROR.search(line)]
            check.expect(result.returncode == 0 and not errors, "RTL compiled by Icarus", "; ".join(errors[:3]))
            if result.returncode == 0 and not errors:
                log = os.path.join(work, "four_state_rtl.log")
                status, output, seconds = shift.run_vvp(image, [f"+cycles={args.cycles}"], log, args.timeout)
                print(f"note  RTL, {args.cycles} core cycles after reset, {time.time() - start:.0f} s")
                summarize(check, "RTL", status, output, log)
    except (chains.NetlistError, RuntimeError, OSError) as error:
        check.expect(False, "four-state simulation ran", str(error))
    print(f"four-state: {check.passed} passed, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
