#!/usr/bin/env python3
# ============================================================================
# measure_layer_rc.py
# Extracted against estimated wire RC per layer
# ============================================================================
#
# openroad -python -exit scripts/measure_layer_rc.py --odb ROUTED.odb
#     --spef TYPICAL.spef --set-rc setRC.tcl [--corner-spef OTHER.spef ...]
#     [--spef-scale 1.0] [--csv NETS.csv]

import argparse
import os
import re
import sys

import numpy
import odb

SUPPLY_TYPES = ("POWER", "GROUND")
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CUT_LAYERS = ("Via1", "Via2", "Via3", "Via4")
DOMINANT_SHARE = 0.8
SHORTEST_NET_UM = 5.0


def fail(message):
    print(f"measure_layer_rc: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Platform estimate
# ============================================================================

def read_set_rc(path):
    """Per-layer, per-via and wire RC from a set_layer_rc script, in kohm and pF per um."""
    layers, vias, wires = {}, {}, {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            options = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    missing = [name for name in ROUTING_LAYERS if name not in layers]
    if missing:
        fail(f"{path} sets no RC for {', '.join(missing)}")
    return layers, vias, wires


# ============================================================================
# Routed wires
# ============================================================================

def unescape(name):
    """Name with the escapes of DEF and SPEF removed, as both sides spell brackets differently."""
    return re.sub(r"\\(.)", r"\1", name)


def via_cuts(via, cache):
    """Cut layer and cut count of a tech or block via."""
    key = via.getName()
    if key not in cache:
        cuts = [box.getTechLayer().getName() for box in via.getBoxes()
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
        if not cuts:
            fail(f"via {key} has no cut shape")
        cache[key] = (cuts[0], len(cuts))
    return cache[key]


def net_wiring(net, cache):
    """Length in um per routing layer, and vias and single-cut equivalents per cut layer."""
    length = dict.fromkeys(ROUTING_LAYERS, 0.0)
    vias = dict.fromkeys(CUT_LAYERS, 0)
    conductance = dict.fromkeys(CUT_LAYERS, 0.0)
    units = net.getBlock().getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    previous = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            previous = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and layer in length:
                length[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if step == odb.dbWireDecoder.VIA else decoder.getTechVia()
            cut, count = via_cuts(via, cache)
            if cut in vias:
                vias[cut] += 1
                conductance[cut] += 1.0 / count
    return length, vias, conductance


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


def read_routed(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock()
    nets, cache = {}, {}
    for net in block.getNets():
        if net.getSigType() in SUPPLY_TYPES or net.isSpecial() or net.getWire() is None:
            continue
        length, vias, conductance = net_wiring(net, cache)
        nets[unescape(net.getName())] = {"clock": is_clock(net), "length": length, "vias": vias, "cuts": conductance}
    if not nets:
        fail(f"{path} holds no routed signal net")
    return nets


# ============================================================================
# Extraction
# ============================================================================

UNIT_SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, scale):
    """Per net: total, ground and coupling C in fF and summed R in ohm."""
    names, nets = {}, {}
    cap_unit, res_unit = None, None
    section, current = None, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_unit = float(words[1]) * UNIT_SCALE[words[2].upper()] / 1e-15
            elif head == "*R_UNIT":
                res_unit = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                name = words[1]
                name = unescape(names.get(name, name))
                current = {"total": float(words[2]) * cap_unit * scale, "ground": 0.0,
                           "coupling": 0.0, "res": 0.0}
                nets[name] = current
                section = None
            elif head in ("*CAP", "*RES", "*CONN"):
                section = head
            elif head == "*END":
                current, section = None, None
            elif section == "map" and head[1:].isdigit() and len(words) == 2:
                names[head] = words[1]
            elif section == "map" and not head[1:].isdigit():
                section = None
            elif section == "*CAP" and current is not None:
                if len(words) == 3:
                    current["ground"] += float(words[2]) * cap_unit * scale
                else:
                    current["coupling"] += float(words[3]) * cap_unit * scale
            elif section == "*RES" and current is not None:
                current["res"] += float(words[3]) * res_unit
    if cap_unit is None or res_unit is None or not nets:
        fail(f"{path} has no units or no D_NET")
    return nets


# ============================================================================
# Fitting
# ============================================================================

def nonnegative_least_squares(matrix, target, rounds=100):
    """Lawson and Hanson's active set method."""
    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    for _ in range(rounds):
        gradient = matrix.T @ (target - matrix @ solution)
        free = ~passive & (gradient > 1e-12 * numpy.abs(gradient).max())
        if not free.any():
            break
        passive[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
    return solution


def fit(rows, target):
    """Fit weighted as if a net's error grew with the square root of its value."""
    weight = 1.0 / numpy.sqrt(numpy.maximum(target, 1e-9))
    return nonnegative_least_squares(rows * weight[:, None], target * weight)


def dominant_ratio(lengths, values, column):
    """Median extracted value per um over nets mostly on one layer."""
    total = lengths.sum(axis=1)
    chosen = lengths[:, column] >= DOMINANT_SHARE * total
    if chosen.sum() < 10:
        return float("nan"), int(chosen.sum())
    return float(numpy.median(values[chosen] / total[chosen])), int(chosen.sum())


def percentiles(ratio):
    return "  ".join(f"p{p:<2} {numpy.percentile(ratio, p):6.3f}" for p in (5, 25, 50, 75, 95))


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Extracted against estimated wire RC per layer")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="extraction at nominal rules")
    parser.add_argument("--set-rc", required=True, help="set_layer_rc script to compare with")
    parser.add_argument("--spef-scale", type=float, default=1.0,
                        help="factor that divides out a corner scaling already in --spef")
    parser.add_argument("--corner-spef", nargs="*", default=[], help="corner extractions to compare")
    parser.add_argument("--csv", help="per-net table to write")
    arguments = parser.parse_args()

    layers, via_res, wire_rc = read_set_rc(arguments.set_rc)
    routed = read_routed(arguments.odb)
    extracted = read_spef(arguments.spef, 1.0 / arguments.spef_scale)

    names = sorted(name for name in routed if name in extracted
                   and sum(routed[name]["length"].values()) >= SHORTEST_NET_UM)
    unmatched = sum(name not in extracted for name in routed)
    if len(names) < 100:
        fail(f"only {len(names)} routed nets match {arguments.spef}")
    clock = numpy.array([routed[name]["clock"] for name in names])
    lengths = numpy.array([[routed[name]["length"][layer] for layer in ROUTING_LAYERS] for name in names])
    vias = numpy.array([[routed[name]["vias"][cut] for cut in CUT_LAYERS] for name in names])
    cuts = numpy.array([[routed[name]["cuts"][cut] for cut in CUT_LAYERS] for name in names])
    total_c = numpy.array([extracted[name]["total"] for name in names])
    ground_c = numpy.array([extracted[name]["ground"] for name in names])
    coupling_c = numpy.array([extracted[name]["coupling"] for name in names])
    total_r = numpy.array([extracted[name]["res"] for name in names])

    print(f"database   {arguments.odb}")
    print(f"extraction {arguments.spef} (divided by {arguments.spef_scale:g})")
    print(f"estimate   {arguments.set_rc}")
    print(f"nets       {len(names)} of at least {SHORTEST_NET_UM:g} um "
          f"({clock.sum()} clock), {unmatched} routed nets not in the extraction")
    mismatch = numpy.abs(ground_c + coupling_c - total_c).max()
    print(f"D_NET total against ground plus coupling: largest difference {mismatch:.4f} fF")
    print(f"coupling share of total C: {coupling_c.sum() / total_c.sum():.3f} "
          "(counted in full on each net, as the timer reads it)")
    print()

    # Per-layer fit
    capacitance = fit(lengths, total_c)
    resistance = fit(numpy.hstack([lengths, cuts]), total_r)
    print("Per layer, nominal extraction against the estimate (C in fF/um, R in ohm/um)")
    print(f"{'layer':<8} {'length_um':>11} {'share':>6} {'nets':>6} "
          f"{'C_est':>7} {'C_fit':>7} {'C_dom':>7} {'ratio':>6} "
          f"{'R_est':>7} {'R_fit':>7} {'R_dom':>7} {'ratio':>6}")
    for column, layer in enumerate(ROUTING_LAYERS):
        r_est, c_est = layers[layer]
        c_est *= 1e3
        r_est *= 1e3
        c_dom, count = dominant_ratio(lengths, total_c, column)
        r_dom, _ = dominant_ratio(lengths, total_r - cuts @ resistance[5:], column)
        ratio_c = capacitance[column] / c_est if c_est > 1e-6 else float("inf")
        print(f"{layer:<8} {lengths[:, column].sum():11.0f} {lengths[:, column].sum() / lengths.sum():6.3f} "
              f"{count:6d} {c_est:7.4f} {capacitance[column]:7.4f} {c_dom:7.4f} {ratio_c:6.2f} "
              f"{r_est:7.4f} {resistance[column]:7.4f} {r_dom:7.4f} {resistance[column] / r_est:6.2f}")
    for column, cut in enumerate(CUT_LAYERS):
        estimate = via_res.get(cut, float("nan")) * 1e3
        print(f"{cut:<8} {vias[:, column].sum():11d} vias {'':>27} "
              f"R_est {estimate:6.2f}  R_fit {resistance[5 + column]:6.2f} ohm per cut")
    print("nets column: nets with at least 80 % of their length on the layer, whose median is C_dom and R_dom")
    print()

    # Whole-net comparison
    estimate_c = lengths @ numpy.array([layers[layer][1] for layer in ROUTING_LAYERS]) * 1e3
    estimate_r = (lengths @ numpy.array([layers[layer][0] for layer in ROUTING_LAYERS]) * 1e3
                  + vias @ numpy.array([via_res.get(cut, 0.0) for cut in CUT_LAYERS]) * 1e3)
    fitted_c = lengths @ capacitance
    fitted_r = numpy.hstack([lengths, cuts]) @ resistance
    long = lengths.sum(axis=1) >= 50.0
    print("Whole nets, extracted over estimated (layer RC of the estimate times routed length)")
    for label, chosen in (("all", numpy.ones(len(names), dtype=bool)), ("signal", ~clock),
                          ("clock", clock), ("over 50 um", long)):
        if not chosen.any():
            continue
        print(f"{label:<10} {chosen.sum():6d} nets  C {total_c[chosen].sum() / 1e3:9.2f} pF "
              f"against {estimate_c[chosen].sum() / 1e3:9.2f}, ratio {total_c[chosen].sum() / estimate_c[chosen].sum():5.3f}   "
              f"R ratio {total_r[chosen].sum() / estimate_r[chosen].sum():5.3f}")
    print(f"per-net C ratio, nets over 50 um:  {percentiles(total_c[long] / estimate_c[long])}")
    print(f"per-net R ratio, nets over 50 um:  {percentiles(total_r[long] / estimate_r[long])}")
    print(f"after the fit, totals:             C {total_c.sum() / fitted_c.sum():6.3f}  R {total_r.sum() / fitted_r.sum():6.3f}")
    print(f"after the fit, C ratio:            {percentiles(total_c[long] / fitted_c[long])}")
    print(f"after the fit, R ratio:            {percentiles(total_r[long] / fitted_r[long])}")
    print()

    # Wire RC for placement
    print("Wire RC per routed um, for set_wire_rc (kohm/um, pF/um)")
    for label, chosen in (("signal", ~clock), ("clock", clock)):
        if not chosen.any():
            continue
        length = lengths[chosen].sum()
        estimate = wire_rc.get(label, (float("nan"), float("nan")))
        print(f"{label:<7} measured R {total_r[chosen].sum() / length / 1e3:.5E} C {total_c[chosen].sum() / length / 1e3:.5E}"
              f"   estimate R {estimate[0]:.5E} C {estimate[1]:.5E}")
    print()

    # Corner factors
    for path in arguments.corner_spef:
        corner = read_spef(path, 1.0)
        both = [name for name in names if name in corner]
        c_ratio = sum(corner[name]["total"] for name in both) / sum(extracted[name]["total"] for name in both)
        r_ratio = sum(corner[name]["res"] for name in both) / sum(extracted[name]["res"] for name in both)
        print(f"{path}: C x {c_ratio:.4f}, R x {r_ratio:.4f} over {len(both)} nets")

    if arguments.csv:
        with open(arguments.csv, "w") as table:
            header = ["net", "clock"] + [f"{layer}_um" for layer in ROUTING_LAYERS] + list(CUT_LAYERS)
            table.write(",".join(header + ["c_total_ff", "c_ground_ff", "c_coupling_ff", "c_estimate_ff",
                                           "r_ohm", "r_estimate_ohm"]) + "\n")
            for row, name in enumerate(names):
                values = [name, str(int(clock[row]))] + [f"{value:.3f}" for value in lengths[row]]
                values += [str(value) for value in vias[row]]
                values += [f"{value:.4f}" for value in (total_c[row], ground_c[row], coupling_c[row],
                                                         estimate_c[row], total_r[row], estimate_r[row])]
                table.write(",".join(values) + "\n")


main()
