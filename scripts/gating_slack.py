#!/usr/bin/env python3
# ============================================================================
# gating_slack.py
# Worst gating slack at the clock gates' enable pins, per mode and corner
# ============================================================================
#
#   python3 scripts/gating_slack.py build/signoff/cru_chip --out build/reports/gating_slack.txt
#
# Reads the slack rows of sign-off's timing/MODE/CORNER/sta.tsv whose
# endpoint is a clock gate's GATE pin, for every mode and corner of the
# configuration. A missing table, a row that cannot be read, or a mode and
# corner without a setup or a hold row at a GATE pin fails the report.

import argparse
import os
import sys
import tomllib

GATE_PIN = "/GATE"


class ReportError(Exception):
    pass


def worst_of(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing mode and corner")
    worst, count = {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise ReportError(f"{path}:{number}: unparsed slack row")
            if not fields[5].endswith(GATE_PIN):
                continue
            kind = fields[2]
            try:
                slack = float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed slack '{fields[4]}'") from None
            count[kind] = count.get(kind, 0) + 1
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, fields[5])
    for kind in ("setup", "hold"):
        if kind not in worst:
            raise ReportError(f"{path}: no {kind} row at a clock gate's GATE pin")
    return worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", nargs="?", default="build/signoff/cru_chip")
    parser.add_argument("--config", default="signoff/cru_chip.toml")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as settings:
        config = tomllib.load(settings)
    modes = [mode["name"] for mode in config.get("mode", [])]
    corners = [corner["name"] for corner in config.get("corner", [])]
    if not modes or not corners:
        print(f"FAIL  gating slack: no modes or corners in {args.config}")
        return 1

    lines = [f"Gating slack at the clock gates' GATE pins, {os.path.abspath(args.signoff_dir)}",
             "Worst slack in ns over every gate, the number of GATE pins timed, and the worst pin.", "",
             f"{'mode':6} {'corner':16} {'setup':>8} {'hold':>8} {'pins':>5}  worst setup at / worst hold at"]
    try:
        for mode in modes:
            for corner in corners:
                worst, count = worst_of(os.path.join(args.signoff_dir, "timing", mode, corner, "sta.tsv"))
                lines.append(f"{mode:6} {corner:16} {worst['setup'][0]:+8.3f} {worst['hold'][0]:+8.3f} "
                             f"{count['setup']:5}  {worst['setup'][1]} / {worst['hold'][1]}")
    except ReportError as error:
        print(f"FAIL  gating slack: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
