#!/usr/bin/env python3
# ============================================================================
# density.py
# Kit density rules on a finished GDS, with a summary
# ============================================================================
#
#   python3 flow/finish/density.py --gds CHIP.gds --top cru_chip --run-dir DIR

import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RUN_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
LAYERS  = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
           "TopMetal1", "TopMetal2"]
TIMEOUT = 4 * 3600


def main():
    parser = argparse.ArgumentParser(description="Run the kit's density rules on a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        print(f"FAIL  density: no GDS {args.gds}")
        return 1
    os.makedirs(args.run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(args.run_dir, "*")):
        if os.path.isfile(old):
            os.remove(old)

    command = [sys.executable, RUN_DRC, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
               f"--run_dir={os.path.abspath(args.run_dir)}", "--density_only",
               f"--density_thr={args.threads}"]
    print("density: " + " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"FAIL  density: run_drc.py ran past {TIMEOUT} s")
        return 1
    with open(os.path.join(args.run_dir, "run_drc.out"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    # Figures from the deck's own report
    logs = glob.glob(os.path.join(args.run_dir, "*_density.log"))
    reports = glob.glob(os.path.join(args.run_dir, "*_density.lyrdb"))
    if len(logs) != 1 or len(reports) != 1:
        print(f"FAIL  density: expected one log and one report in {args.run_dir}, "
              f"found {len(logs)} and {len(reports)} (status {result.returncode})")
        return 1
    figures = {}
    seconds = None
    with open(logs[0]) as handle:
        for line in handle:
            found = re.search(r": (\w+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]", line)
            if found:
                figures[found.group(1)] = (float(found.group(2)), found.group(3))
            found = re.search(r"completed in ([0-9.]+) seconds", line)
            if found:
                seconds = float(found.group(1))
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing or seconds is None:
        print(f"FAIL  density: the deck did not finish its report in {logs[0]}"
              f" (no figure for {', '.join(missing) or 'its run time'})")
        return 1

    violations = {}
    for item in ElementTree.parse(reports[0]).getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        violations[category] = violations.get(category, 0) + 1

    print(f"{'layer':10s} {'density':>8s}  limits")
    for layer in LAYERS:
        value, limits = figures[layer]
        print(f"{layer:10s} {value:7.2f}%  {limits}")
    for rule, count in sorted(violations.items()):
        print(f"FAIL  density rule {rule}: {count} marker(s)")
    print(f"density: deck ran {seconds:.0f} s, status {result.returncode}")

    if violations or result.returncode != 0:
        if not violations:
            print(f"FAIL  density: run_drc.py ended with status {result.returncode} and no marker")
        return 1
    print("PASS  density: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
