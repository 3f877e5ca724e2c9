#!/usr/bin/env python3
# ============================================================================
# test_density_map.py
# Density map on small sealed dies, good and bad
# ============================================================================
#
#   $PYTHON_EXE tests/finish/test_density_map.py --work DIR

import argparse
import os
import subprocess
import sys

import klayout.db as db

HERE        = os.path.dirname(os.path.abspath(__file__))
DENSITY_MAP = os.path.join(HERE, "..", "..", "scripts", "density_map.py")

TOP         = "density_test"
DIE_UM      = 2000.0
SEAL_UM     = 10.0
PITCH_UM    = 10.0
METALS      = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
               "TopMetal1": 126, "TopMetal2": 134}
GLOBAL_MINS = ["M1.j", "M2.j", "M3.j", "M4.j", "M5.j", "TM1.c", "TM2.c"]
WINDOW_MINS = ["M1Fil.h", "M2Fil.h", "M3Fil.h", "M4Fil.h", "M5Fil.h"]


# ============================================================================
# Test dies
# ============================================================================

def stripes(shapes, width, box):
    """Vertical stripes of the given width at a 10 um pitch across a box."""
    pitch = PITCH_UM
    x = box.left
    while x + width <= box.right:
        shapes.insert(db.DBox(x, box.bottom, x + width, box.top))
        x += pitch


def write_die(path, coverage, solid=None, seal=True, skip=()):
    """A die with stripes of the given coverage on every metal, an optional
    solid block on one metal, and a plain seal ring frame."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    die = db.DBox(0, 0, DIE_UM, DIE_UM)
    top.shapes(layout.layer(189, 4)).insert(die)
    if seal:
        frame = db.Region(die.to_itype(layout.dbu)) - db.Region(die.enlarged(-SEAL_UM, -SEAL_UM).to_itype(layout.dbu))
        top.shapes(layout.layer(39, 0)).insert(frame)
        top.shapes(layout.layer(39, 4)).insert(die)
    for name, layer in METALS.items():
        if name in skip:
            continue
        shapes = top.shapes(layout.layer(layer, 22))
        stripes(shapes, coverage * PITCH_UM, die)
        if solid and solid[0] == name:
            shapes.insert(solid[1])
    layout.write(path)


# ============================================================================
# Cases
# ============================================================================

def run_map(path):
    result = subprocess.run([sys.executable, DENSITY_MAP, "--gds", path, "--top", TOP, "--threads", "2"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def failed_rules(output):
    rules = set()
    for line in output.splitlines():
        if line.startswith("FAIL  ") and ":" in line:
            rules.add(line[6:].split(":")[0])
    return rules


def main():
    parser = argparse.ArgumentParser(description="Check the density map on small dies")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    cases = [
        # name          die                                                   status  rules that must fail
        ("sparse",      dict(coverage=0.1),                                  1,      GLOBAL_MINS + WINDOW_MINS),
        ("hot corner",  dict(coverage=0.45, solid=("Metal3", db.DBox(0, 0, 800, 800))),
                                                                             1,      ["M3Fil.k"]),
        ("no seal",     dict(coverage=0.45, seal=False),                     1,      ["density map"]),
        ("no Metal4",   dict(coverage=0.45, skip=("Metal4",)),               1,      ["density map"]),
        ("filled",      dict(coverage=0.45),                                 0,      []),
    ]
    passed = 0
    failed = 0
    for name, die, status, rules in cases:
        path = os.path.join(args.work, name.replace(" ", "_") + ".gds")
        write_die(path, **die)
        code, output = run_map(path)
        with open(path.replace(".gds", ".log"), "w") as handle:
            handle.write(output)
        found = failed_rules(output)
        if (code != 0) != (status != 0) or found != set(rules):
            failed += 1
            print(f"FAIL  {name}: status {code}, failed {', '.join(sorted(found)) or 'nothing'},"
                  f" expected status {status} and {', '.join(sorted(rules)) or 'nothing'}")
            print(output)
        else:
            passed += 1
            print(f"PASS  {name}: status {code}, failed {', '.join(sorted(found)) or 'nothing'}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
