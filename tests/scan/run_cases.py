#!/usr/bin/env python3
# ============================================================================
# run_cases.py
# Scan and reset checks run on their faulty netlists
# ============================================================================
#
#   python3 tests/scan/run_cases.py --check chains --design GOOD.v --work build/scan/cases

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_bad_netlist  # noqa: E402

# Case, command after the design argument, and the line that must report it
CASES = {
    "chains": [
        ("chain_break", ["scripts/check_scan_chains.py"],
         r"^FAIL  chain 1 traced from modem_data\[1\] to a scan output: open after "),
        ("chain_swap", ["scripts/check_scan_chains.py"],
         r"^FAIL  chain 0 leaves on trib_data\[12\]: leaves on trib_data\[8\]$"),
        ("flop_off", ["scripts/check_scan_chains.py"],
         r"^FAIL  every scan flop on exactly one chain: 1 of \d+ on no chain: "),
        ("lockup_off", ["scripts/check_scan_chains.py"],
         r"^FAIL  chain 0 has a lockup latch at each change of clock: "),
    ],
    "shift": [
        ("scan_enable_off", ["scripts/scan_shift_sim.py", "--patterns", "random", "--jobs", "1"],
         r"^FAIL  chain 3 random pattern out on trib_data\[0\] after \d+ cycles: \d+ of \d+ bits wrong$"),
        ("test_reset_off", ["scripts/scan_shift_sim.py", "--patterns", "random", "--jobs", "1"],
         r"^FAIL  every flop with a reset is reset by rst_n in test mode: \d+ unknown, e.g. .*u_modem"),
    ],
    "four_state": [
        ("reset_off", ["scripts/four_state_sim.py"],
         r"^FAIL  netlist control outputs known after reset: .*\bbist_done\b"),
    ],
}

def run_case(work, case, command, expected, bad):
    """True when the check fails on the faulty netlist and reports the expected line."""
    if bad is None:
        return False
    log = os.path.join(work, f"{case}.log")
    with open(log, "w") as handle:
        result = subprocess.run([sys.executable, command[0], "--design", bad, "--work", os.path.join(work, case),
                                 *command[1:]], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = handle.read()
    reported = [line for line in output.splitlines() if re.search(expected, line)]
    if result.returncode != 0 and reported:
        print(f"{case}: caught, {reported[0]}")
        return True
    reason = "the check passed" if result.returncode == 0 else "the check failed for another reason"
    print(f"{case}: {reason}, see {log}")
    for line in output.splitlines():
        if line.startswith("FAIL"):
            print(f"    {line}")
    return False


TARGETS = {"chains": "test-scan-chains", "shift": "test-scan-shift", "four_state": "test-four-state"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, choices=sorted(CASES))
    parser.add_argument("--design", required=True, help="good netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/scan/cases")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    jobs = []
    for case, command, expected in CASES[args.check]:
        bad = os.path.join(args.work, f"{case}.v")
        try:
            print(f"{case}: {make_bad_netlist.make_bad(args.design, case, bad, args.work)}")
        except (OSError, SystemExit, make_bad_netlist.chains.NetlistError, make_bad_netlist.chains.Unresolved) as error:
            print(f"{case}: no faulty netlist made: {error}")
            bad = None
        jobs.append((case, command, expected, bad))

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: run_case(args.work, *job), jobs))
    passed = sum(1 for caught in results if caught)
    failed = len(results) - passed
    print(f"{TARGETS[args.check]}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
