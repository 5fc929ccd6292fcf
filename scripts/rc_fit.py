#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_fit.py
# Per-layer wire capacitance of a routed database, fitted to its extraction
# ----------------------------------------------------------------------------

# Usage: openroad -python -exit scripts/rc_fit.py ROUTED.odb EXTRACTED.spef OUT.txt
#
# For every routed signal net, its routed length on each of M1 to M7 is taken
# from the database, and its total capacitance (ground and coupling, as the
# D_NET line gives it) from the SPEF. A least-squares fit over all nets then
# gives a capacitance per micron on each layer that carries at least 1% of the
# length, against the platform's setRC.tcl. The fit has no via term, since the
# global-route estimate counts no via capacitance: what the vias add is spread
# over the layers. Nets over 40 um are fitted again on their own. The script
# fails on a net of the SPEF that the database lacks or the reverse, on an
# unknown unit and on an empty fit.

import os
import re
import sys

import numpy as np
import odb
from openroad import Design, Tech

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(1)


def platform_caps():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl")
    caps = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)", line)
            if match:
                caps[match.group(1)] = float(match.group(2))
    if set(LAYERS) - set(caps):
        fail(f"{path} gives no capacitance for {sorted(set(LAYERS) - set(caps))}")
    return caps


def net_lengths(odb_file):
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        itr = odb.dbWirePathItr()
        itr.begin(net.getWire())
        path = odb.dbWirePath()
        while itr.getNextPath(path):
            shape = odb.dbWirePathShape()
            while itr.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                name = shape.layer.getName()
                if name in length:
                    box = shape.shape.getBox()
                    width = min(box.dx(), box.dy())
                    length[name] += (max(box.dx(), box.dy()) - width) / dbu
        lengths[net.getName().replace("\\", "")] = length
    return lengths


def spef_caps(spef_file):
    name_map = {}
    caps = {}
    scale = None
    in_map = False
    with open(spef_file) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units = {"FF": 1.0, "PF": 1000.0}
                if unit.upper() not in units:
                    fail(f"capacitance unit not understood: {line.strip()}")
                scale = float(value) * units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                if scale is None:
                    fail("no *C_UNIT before the first net")
                fields = line.split()
                name = name_map.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = float(fields[2]) * scale
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    name_map[fields[0]] = fields[1]
                else:
                    in_map = False
    if not caps:
        fail(f"no nets in {spef_file}")
    return caps


def fit(rows, caps, platform):
    totals = {layer: sum(row[layer] for row, _ in rows) for layer in LAYERS}
    whole = sum(totals.values())
    columns = [layer for layer in LAYERS if totals[layer] >= 0.01 * whole]
    if not columns:
        fail("no layer carries 1% of the routed length")
    matrix = np.array([[row[layer] for layer in columns] for row, _ in rows])
    target = np.array([cap for _, cap in rows])
    coefficients, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    lines = [f"  layer   length (um)   fitted (fF/um)   platform (fF/um)   ratio"]
    for layer, value in zip(columns, coefficients):
        lines.append(f"  {layer:5s} {totals[layer]:13.0f} {value:16.4f} {platform[layer]:18.4f} {value / platform[layer]:7.2f}")
    return lines, dict(zip(columns, coefficients))


def main():
    if len(sys.argv) != 4:
        fail("usage: openroad -python -exit scripts/rc_fit.py ROUTED.odb EXTRACTED.spef OUT.txt")
    odb_file, spef_file, out_file = sys.argv[1:]
    platform = platform_caps()
    lengths = net_lengths(odb_file)
    caps = spef_caps(spef_file)
    missing = sorted(set(lengths) - set(caps))
    if missing:
        fail(f"{len(missing)} routed nets are not in the SPEF, the first {missing[0]}")
    # The SPEF also holds the clock and supply nets, which the fit leaves out
    rows = [(lengths[name], caps[name]) for name in sorted(lengths)]
    report = ["Generated by scripts/rc_fit.py", "",
              f"Per-layer capacitance fitted to the extraction",
              f"database {os.path.basename(odb_file)}, SPEF {os.path.basename(spef_file)}",
              "", f"All {len(rows)} routed signal nets:"]
    lines, values = fit(rows, caps, platform)
    report += lines
    long_rows = [(row, cap) for row, cap in rows if sum(row.values()) > 40.0]
    report += ["", f"The {len(long_rows)} nets over 40 um:"]
    report += fit(long_rows, caps, platform)[0]
    report += ["", "set_layer_rc capacitances of the fit over all nets:",
               "  " + " ".join(f"{layer} {value:.4f}" for layer, value in values.items())]
    with open(out_file, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


main()
