"""Fit the flow's wire parasitics to an extraction of a routed database.

Usage: openroad -python -exit scripts/rc_fit.py ROUTED.odb EXTRACTED.spef RUN OUTPUT.tcl

For every signal net with at least 50 um of routed wire, the routed length on
each layer is read from the database, and the net's total capacitance and
resistance from the SPEF. A least-squares fit over all such nets, with a
constant for each net (pins and vias), gives capacitance and resistance per
micron for each layer. The averages over all signal nets and over all clock
nets give the layer-free values that placement uses. The result is written as
a Tcl file of set_layer_rc and set_wire_rc commands, which the flow reads in
place of the platform's own file (LAYER_PARASITICS_FILE).

The script stops with an error when a file is missing, when a D_NET line or a
resistor line cannot be parsed, when too few nets match, or when a fitted
value is not positive, so that a broken fit never reaches the flow.
"""
import collections
import sys

import numpy as np
import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FITTED = LAYERS
MIN_LENGTH = 50.0
MIN_NETS = 1000


def routed_lengths(block):
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    clocks = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if not wire:
            continue
        if net.getSigType() == "CLOCK":
            clocks.add(net.getName())
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        per_layer = collections.Counter()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                dx, dy = box.getDX(), box.getDY()
                # a segment's length between the centres of its ends
                per_layer[box.getTechLayer().getName()] += (max(dx, dy) - min(dx, dy)) / dbu
        lengths[net.getName()] = per_layer
    return lengths, clocks


def spef_totals(path):
    names = {}
    caps = {}
    res = collections.Counter()
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"rc_fit: {path}:{number}: D_NET line without a total: {line.strip()}")
                net = names.get(fields[1], fields[1])
                caps[net] = float(fields[2])
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and net is not None and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    raise SystemExit(f"rc_fit: {path}:{number}: resistor line not understood: {line.strip()}")
                res[net] += float(fields[3])
    return caps, res


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    database, spef, run, output = sys.argv[1:5]
    tech = Tech()  # held, since the design reads through it
    design = Design(tech)
    design.readDb(database)
    lengths, clocks = routed_lengths(design.getBlock())
    caps, res = spef_totals(spef)

    rows, cap, resistance = [], [], []
    clock_length = clock_cap = clock_res = 0.0
    for name, per_layer in lengths.items():
        key = name.replace("\\", "")
        if key not in caps:
            continue
        total = sum(per_layer.values())
        if key in clocks or name in clocks:
            clock_length += total
            clock_cap += caps[key]
            clock_res += res[key]
            continue
        if total < MIN_LENGTH:
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS] + [1.0])
        cap.append(caps[key])
        resistance.append(res[key])
    if len(rows) < MIN_NETS:
        raise SystemExit(f"rc_fit: only {len(rows)} signal nets of {MIN_LENGTH} um or more matched the SPEF")
    if clock_length <= 0:
        raise SystemExit("rc_fit: no clock net matched the SPEF")
    matrix = np.array(rows)
    cap = np.array(cap)
    resistance = np.array(resistance)
    cap_fit, *_ = np.linalg.lstsq(matrix, cap, rcond=None)
    res_fit, *_ = np.linalg.lstsq(matrix, resistance, rcond=None)
    layer_length = matrix[:, :-1].sum(axis=0)
    error = np.median(np.abs(matrix @ cap_fit - cap) / cap)
    for layer in FITTED:
        index = LAYERS.index(layer)
        if cap_fit[index] <= 0 or (layer != "Metal1" and res_fit[index] <= 0):
            raise SystemExit(f"rc_fit: fitted {layer} value not positive (C {cap_fit[index]}, R {res_fit[index]})")

    # SPEF units are pF and ohm; the flow's set_layer_rc takes kohm and pF per micron
    lines = [
        f"# Wire parasitics fitted to the extraction of run {run}'s routed database",
        f"# (generated by scripts/rc_fit.py from {len(rows)} signal nets of {MIN_LENGTH:.0f} um or more;",
        f"# median error of the fitted net capacitance {100 * error:.1f}%). Do not edit by hand.",
        "# The SPEF is the slow corner's, whose capacitance is the nominal extraction",
        "# scaled by 1.12, so that every estimate before extraction reads the setup corner.",
    ]
    for layer in FITTED:
        index = LAYERS.index(layer)
        lines.append(f"# {layer}: {layer_length[index] / 1e3:.0f} mm of routed wire")
        # Metal1 keeps the platform's resistance, since its short pieces (1% of
        # the wire) cannot be told from the vias in the fit
        resistance_value = 8.54576e-03 if layer == "Metal1" else res_fit[index] / 1e3
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance_value:.5E} "
                     f"-capacitance {cap_fit[index]:.5E}")
    wire = matrix[:, :-1].sum()
    lines.append("# layer-free values, for placement: averages over all fitted signal nets and over the clock nets")
    lines.append(f"set_wire_rc -signal -resistance {resistance.sum() / wire / 1e3:.5E} -capacitance {cap.sum() / wire:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock_res / clock_length / 1e3:.5E} -capacitance {clock_cap / clock_length:.5E}")
    lines.append("# vias as the platform gives them")
    for via, value in (("Via1", "2.0E-3"), ("Via2", "2.0E-3"), ("Via3", "2.0E-3"), ("Via4", "2.0E-3"),
                       ("TopVia1", "0.4E-3"), ("TopVia2", "0.22E-3")):
        lines.append(f"set_layer_rc -via {via} -resistance {value}")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
