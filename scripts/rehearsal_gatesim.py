#!/usr/bin/env python3
# ============================================================================
# rehearsal_gatesim.py
# Chip testbench on the ECO rehearsal's gate netlist
# ============================================================================
#
#   python3 scripts/rehearsal_gatesim.py --netlist RESULTS/6_final.v --tests rehearsal spi

import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scan_shift_sim as shift  # noqa: E402


def judge(test, status, output, seconds, log):
    for line in output.splitlines():
        if line.startswith(("test ", "ERROR", "FIGURE ")):
            print(f"note  {test}: {line}")
    passed = status == 0 and re.search(r"^BENCH PASS$", output, re.M) and not re.search(r"^(ERROR|BENCH FAIL)", output, re.M)
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  +test={test} on the netlist, {seconds:.0f} s" + ("" if passed else f" (status {status}, see {log})"))
    return bool(passed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--design", default="designs/cru_chip_rehearsal.json")
    parser.add_argument("--work", default="build/gatesim_rehearsal")
    parser.add_argument("--tests", nargs="+", default=["rehearsal", "spi"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    with open(args.design) as handle:
        bench = json.load(handle)["bench"]
    defines = [f"-D{name}" for name in bench.get("defines", [])]
    includes = [f"-I{folder}" for folder in bench.get("inc", [])]
    *helpers, top_file = bench["files"]

    start = time.time()
    try:
        netlist = shift.chains.netlist_of(args.netlist, args.work)
        os.makedirs(args.work, exist_ok=True)
        image = shift.compile_bench(top_file, bench["top"], netlist, args.work, args.pdk_root,
                                    extra=defines + includes + helpers)
    except (shift.chains.NetlistError, RuntimeError, OSError) as error:
        print(f"FAIL  bench compiled with the netlist: {error}")
        sys.exit(1)
    print(f"note  netlist {netlist}, bench {bench['top']} with {' '.join(defines) or 'no defines'}, "
          f"compiled in {time.time() - start:.0f} s")

    # The cases are timed for a 10 ns core_clk.
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for test in args.tests:
            log = os.path.join(args.work, f"{test}.log")
            runs[test] = (log, pool.submit(shift.run_vvp, image, [f"+test={test}", "+period_ns=10"], log, args.timeout))
        passed = [judge(test, *future.result(), log) for test, (log, future) in runs.items()]
    print(f"rehearsal-gatesim: {sum(passed)} passed, {len(passed) - sum(passed)} failed")
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
