#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_compare.py
# Setup slack lost between global and detailed route
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

import numpy as np
import pandas as pd


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(out_dir, name, text_columns, optional_columns=()):
    path = os.path.join(out_dir, name)
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    table = pd.read_csv(path, dtype=str, keep_default_na=False)
    for column in text_columns:
        if column not in table.columns:
            raise CompareError(f"{path} has no column {column}")
    for column in table.columns:
        if column in text_columns:
            continue
        if column in optional_columns:
            table[column] = pd.to_numeric(table[column].replace("", np.nan))
            continue
        try:
            table[column] = pd.to_numeric(table[column])
        except ValueError as error:
            raise CompareError(f"{path} column {column}: {error}") from None
    return table


# The platform's per-layer values are in the units that estimate_parasitics
# reads (kohm/um and fF/um for wires, kohm for vias) and are returned in ohm
def read_set_rc(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    wires = {}
    vias = {}
    number = r"([-+0-9.eE]+)"
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#") or text.startswith("set_wire_rc"):
                continue
            match = re.fullmatch(rf"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+{number}\s+-capacitance\s+{number}", text)
            if match:
                wires[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
                continue
            match = re.fullmatch(rf"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+{number}", text)
            if match:
                vias[match.group(1)] = float(match.group(2)) * 1000.0
                continue
            raise CompareError(f"line of {path} not understood: {text}")
    if not wires:
        raise CompareError(f"{path} sets no layer RC")
    return wires, vias


def layer_columns(table, suffix):
    return [column for column in table.columns if column.endswith(suffix)]


# ----------------------------------------------------------------------------
# Report pieces
# ----------------------------------------------------------------------------

def histogram(values, bins=10, width=40):
    low, high = float(values.min()), float(values.max())
    if math.isclose(low, high):
        high = low + 1.0
    counts, edges = np.histogram(values, bins=bins, range=(low, high))
    peak = max(counts.max(), 1)
    lines = []
    for count, left, right in zip(counts, edges[:-1], edges[1:]):
        bar = "#" * int(round(width * count / peak))
        lines.append(f"  {left:9.1f} .. {right:9.1f} ps  {count:4d}  {bar}")
    return lines


def table_lines(frame, formats):
    header = "  ".join(f"{label:>{width}}" for label, width, _ in formats.values())
    lines = ["  " + header, "  " + "-" * len(header)]
    for _, row in frame.iterrows():
        cells = []
        for column, (_, width, form) in formats.items():
            value = row[column]
            if isinstance(value, float) and math.isnan(value):
                cells.append(f"{'-':>{width}}")
            else:
                cells.append(f"{value:>{width}{form}}")
        lines.append("  " + "  ".join(cells))
    return lines


def lower_or_higher(value):
    return f"{abs(value):.1f} ps {'lower' if value >= 0 else 'higher'}"


def short(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def top_layers(row, columns, count=2):
    lengths = sorted(((row[column], column.split("_")[0]) for column in columns if row[column] > 0), reverse=True)
    return "/".join(layer for _, layer in lengths[:count]) or "-"


def upper_columns(columns):
    return [column for column in columns if re.fullmatch(r"M[4-9]", column.split("_")[0])]


# Routed length of each segment that lies outside every guide box of its
# net on its layer
def off_guide_lengths(guides, segments):
    boxes = {}
    for row in guides.itertuples(index=False):
        boxes.setdefault((row.net, row.layer), []).append(
            (min(row.x0_um, row.x1_um), min(row.y0_um, row.y1_um), max(row.x0_um, row.x1_um), max(row.y0_um, row.y1_um)))
    outside = {}
    tolerance = 1e-6
    for row in segments.itertuples(index=False):
        x0, y0, x1, y1 = row.x0_um, row.y0_um, row.x1_um, row.y1_um
        if abs(y0 - y1) < tolerance:
            axis_low, axis_high, across, horizontal = min(x0, x1), max(x0, x1), y0, True
        elif abs(x0 - x1) < tolerance:
            axis_low, axis_high, across, horizontal = min(y0, y1), max(y0, y1), x0, False
        else:
            raise CompareError(f"segment of {row.net} on {row.layer} is not horizontal or vertical")
        length = axis_high - axis_low
        if length <= tolerance:
            continue
        spans = []
        for left, bottom, right, top in boxes.get((row.net, row.layer), []):
            if horizontal and bottom - tolerance <= across <= top + tolerance:
                spans.append((max(axis_low, left), min(axis_high, right)))
            elif not horizontal and left - tolerance <= across <= right + tolerance:
                spans.append((max(axis_low, bottom), min(axis_high, top)))
        covered = 0.0
        reach = axis_low
        for start, end in sorted(span for span in spans if span[1] > span[0]):
            start = max(start, reach)
            if end > start:
                covered += end - start
                reach = end
        outside[row.net] = outside.get(row.net, 0.0) + max(length - covered, 0.0)
    return outside


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(out_dir, set_rc_path, top):
    lines = []
    say = lines.append

    # Endpoints
    endpoint_text = ["endpoint", "transition", "startpoint", "launch_clock", "capture_clock"]
    global_ends = read_table(out_dir, "global_endpoints.csv", endpoint_text)
    routed_ends = read_table(out_dir, "routed_endpoints.csv", endpoint_text)
    missing = set(global_ends.endpoint) - set(routed_ends.endpoint)
    if missing:
        raise CompareError(f"{len(missing)} endpoints have no routed timing, first {sorted(missing)[0]}")
    ends = global_ends.merge(routed_ends, on="endpoint", suffixes=("_global", "_routed"), validate="one_to_one")
    ends["loss_ps"] = ends.slack_ps_global - ends.slack_ps_routed
    ends["capture_change_ps"] = ends.capture_latency_ps_routed - ends.capture_latency_ps_global
    ends["skew_change_ps"] = ends.skew_ps_routed - ends.skew_ps_global
    ends["other_start"] = ends.startpoint_global != ends.startpoint_routed
    loss = ends.loss_ps

    say("Generated by scripts/rc_compare.py from the tables of rc_compare_global.tcl and rc_compare_routed.tcl")
    say("")
    say("1. Endpoint slack, global route against detailed route")
    say("")
    if os.environ.get("RC_ENDPOINTS"):
        say(f"The {len(ends)} endpoints named in {os.path.basename(os.environ['RC_ENDPOINTS'])}, each with its worst "
            "path at global route, were timed again on the extracted routed design.")
    else:
        say(f"The {len(ends)} worst setup endpoints at global route were timed again on the extracted routed design.")
    say(f"Worst slack is {ends.slack_ps_global.min():.1f} ps at global route and {ends.slack_ps_routed.min():.1f} ps "
        f"routed. Loss is the global slack less the routed slack.")
    say("")
    say("The loss over the endpoints is summarized below.")
    say("")
    say(f"  loss mean {loss.mean():.1f} ps, median {loss.median():.1f} ps, max {loss.max():.1f} ps, "
        f"min {loss.min():.1f} ps, {int((loss > 0).sum())} of {len(loss)} endpoints lose")
    routed_worst = read_table(out_dir, "routed_worst.csv", endpoint_text)
    newcomers = routed_worst[~routed_worst.endpoint.isin(global_ends.endpoint)]
    say(f"  routed worst slack of the whole design {routed_worst.slack_ps.min():.1f} ps, {len(newcomers)} of its "
        f"{len(routed_worst)} worst endpoints are not in the global list"
        + (f" (worst {newcomers.endpoint.iloc[0]} at {newcomers.slack_ps.iloc[0]:.1f} ps)" if len(newcomers) else ""))
    say(f"  capture latency change mean {ends.capture_change_ps.mean():.1f} ps, "
        f"skew change mean {ends.skew_change_ps.mean():.1f} ps, "
        f"{int(ends.other_start.sum())} endpoints have another worst startpoint when routed")
    say("")
    lines.extend(histogram(loss))
    say("")
    worst = ends.sort_values("loss_ps", ascending=False).head(top).copy()
    worst["name"] = [short(name, 40) for name in worst.endpoint]
    say(f"The {len(worst)} endpoints that lose most, in ps:")
    say("")
    lines.extend(table_lines(worst, {
        "rank_global": ("rank", 4, "d"), "name": ("endpoint", 40, "s"), "slack_ps_global": ("global", 8, ".1f"),
        "slack_ps_routed": ("routed", 8, ".1f"), "loss_ps": ("loss", 7, ".1f"),
        "capture_change_ps": ("capture", 7, ".1f"), "skew_change_ps": ("skew", 7, ".1f")}))
    say("")

    # Paths
    path_text = ["endpoint", "transition", "startpoint"]
    global_paths = read_table(out_dir, "global_paths.csv", path_text)
    routed_paths = read_table(out_dir, "routed_paths.csv", path_text)
    stage_text = ["endpoint", "pin", "transition", "cell", "net", "kind"]
    global_stages = read_table(out_dir, "global_stages.csv", stage_text, ("fanout", "cap_ff"))
    routed_stages = read_table(out_dir, "routed_stages.csv", stage_text, ("fanout", "cap_ff"))
    stages = global_stages.merge(routed_stages, on=["rank", "index"], suffixes=("_global", "_routed"),
                                 validate="one_to_one", how="outer", indicator=True)
    if (stages._merge != "both").any() or (stages.pin_global != stages.pin_routed).any():
        raise CompareError("the routed stages do not match the global stages pin for pin")
    stages["change_ps"] = stages.delay_ps_routed - stages.delay_ps_global

    paths = global_paths.merge(routed_paths, on="rank", suffixes=("_global", "_routed"), validate="one_to_one")
    if len(paths) != len(global_paths):
        raise CompareError("routed_paths.csv lacks paths of global_paths.csv")
    launch_terms = ["launch_edge_ps", "launch_latency_ps", "input_delay_ps"]
    rows = []
    for path in paths.itertuples(index=False):
        path = path._asdict()
        path_stages = stages[stages["rank"] == path["rank"]]
        by_kind = path_stages.groupby("kind_global").change_ps.sum()
        launch = sum(path[f"{term}_routed"] - path[f"{term}_global"] for term in launch_terms) + by_kind.get("start", 0.0)
        cells = by_kind.get("cell", 0.0)
        wires = by_kind.get("net", 0.0)
        capture = -(path["required_ps_routed"] - path["required_ps_global"])
        load = (path_stages.cap_ff_routed - path_stages.cap_ff_global).sum()
        total = path["slack_ps_global"] - path["slack_ps_routed"]
        if abs(launch + cells + wires + capture - total) > 0.05:
            raise CompareError(f"path {path['rank']}: the parts of its loss do not add up to {total:.3f} ps")
        endpoint_slack = ends.loc[ends.endpoint == path["endpoint_global"], "slack_ps_routed"].iloc[0]
        rows.append({"rank": path["rank"], "name": short(path["endpoint_global"], 36),
                     "slack_global": path["slack_ps_global"], "slack_routed": path["slack_ps_routed"],
                     "loss": total, "launch": launch, "cells": cells, "wires": wires, "capture": capture,
                     "load": load,
                     "changed": "yes" if abs(endpoint_slack - path["slack_ps_routed"]) > 0.01 else "no"})
    split = pd.DataFrame(rows)

    say(f"2. Loss on the {len(split)} worst paths, by part")
    say("")
    say("Each global path is timed routed through the same pins and transitions, and its loss is split in the "
        "table below (ps). Launch covers the launch clock and input delay, and capture covers the capture clock, "
        "CRPR, uncertainty, setup and output delay. Cell delay follows the load that the wires present, so the "
        "change of driver load along the path is given too (fF). Changed is yes where the routed worst path to "
        "the endpoint is another path.")
    say("")
    lines.extend(table_lines(split, {
        "rank": ("rank", 4, "d"), "name": ("endpoint", 36, "s"), "slack_global": ("global", 8, ".1f"),
        "slack_routed": ("routed", 8, ".1f"), "loss": ("loss", 7, ".1f"), "launch": ("launch", 7, ".1f"),
        "cells": ("cells", 7, ".1f"), "wires": ("wires", 7, ".1f"), "capture": ("capture", 7, ".1f"),
        "load": ("load", 7, ".2f"), "changed": ("changed", 7, "s")}))
    say("")
    say(f"  mean over the paths: loss {split.loss.mean():.1f} ps = launch {split.launch.mean():.1f} + "
        f"cells {split.cells.mean():.1f} + wires {split.wires.mean():.1f} + capture {split.capture.mean():.1f} ps")
    say("")

    # Nets
    global_nets = read_table(out_dir, "global_nets.csv", ["net", "driver"])
    routed_nets = read_table(out_dir, "routed_nets.csv", ["net", "driver"])
    guides = read_table(out_dir, "global_guides.csv", ["net", "layer"])
    segments = read_table(out_dir, "routed_segments.csv", ["net", "layer"])
    nets = global_nets.merge(routed_nets, on="net", suffixes=("_global", "_routed"), validate="one_to_one")
    if len(nets) != len(global_nets) or len(nets) != len(routed_nets):
        raise CompareError("global_nets.csv and routed_nets.csv list different nets")
    layers = [column for column in layer_columns(global_nets, "_um") if column != "length_um"]
    if layers != [column for column in layer_columns(routed_nets, "_um") if column != "length_um"]:
        raise CompareError("global_nets.csv and routed_nets.csv have different layers")
    global_layers = [f"{column}_global" for column in layers]
    routed_layers = [f"{column}_routed" for column in layers]
    cuts = layer_columns(routed_nets, "_vias")

    # A net's change is its driver's cell delay and the wire delay to the
    # path's next pin, summed over every path that it is on
    drivers = stages[stages.fanout_global.notna() & (stages.net_global != "")]
    loads = stages[stages.kind_global == "net"][["rank", "index", "change_ps"]].copy()
    loads["index"] -= 1
    drivers = drivers.merge(loads, on=["rank", "index"], how="left", suffixes=("", "_load"))
    drivers["net_change_ps"] = drivers.change_ps + drivers.change_ps_load.fillna(0.0)
    per_net = drivers.groupby("net_global").net_change_ps.sum()

    outside = off_guide_lengths(guides, segments)
    nets["change_ps"] = nets.net.map(per_net).fillna(0.0)
    nets["change_per_path_ps"] = nets.change_ps / nets.paths_global
    nets["detour"] = nets.length_um_routed / nets.length_um_global.where(nets.length_um_global > 0)
    nets["cap_global"] = nets.cap_ground_ff_global + nets.cap_coupling_ff_global
    nets["cap_routed"] = nets.cap_ground_ff_routed + nets.cap_coupling_ff_routed
    nets["r_ratio"] = nets.res_ohm_routed / nets.res_ohm_global
    nets["c_ratio"] = nets.cap_routed / nets.cap_global
    nets["layers_global"] = [top_layers(row, global_layers) for _, row in nets.iterrows()]
    nets["layers_routed"] = [top_layers(row, routed_layers) for _, row in nets.iterrows()]
    nets["off_guide"] = [outside.get(net, 0.0) / length if length > 0 else 0.0
                         for net, length in zip(nets.net, nets.length_um_routed)]
    nets["layer_move"] = nets.layers_global.str.split("/").str[0] != nets.layers_routed.str.split("/").str[0]

    say(f"3. Nets on the worst paths ({len(nets)} nets)")
    say("")
    say("The nets that lose most are listed below. Change is the routed less the global delay of the net's "
        "driver and of its wire to the next pin, per path that the net is on (ps). Length is the global route "
        "length, counted by gcell, against the routed centre-line length (um). Off guide is the share of routed "
        "length outside the net's guides (%).")
    say("")
    shown = nets.sort_values("change_per_path_ps", ascending=False).head(top).copy()
    shown["name"] = [short(name, 28) for name in shown.net]
    shown["layers"] = shown.layers_global + " > " + shown.layers_routed
    shown["vias"] = shown.vias_global.astype(str) + " > " + shown.vias_routed.astype(str)
    shown["off_pct"] = 100.0 * shown.off_guide
    lines.extend(table_lines(shown, {
        "name": ("net", 28, "s"), "paths_global": ("paths", 5, "d"), "change_per_path_ps": ("change", 7, ".2f"),
        "length_um_global": ("global", 7, ".2f"), "length_um_routed": ("routed", 7, ".2f"),
        "detour": ("ratio", 5, ".2f"), "layers": ("layers", 15, "s"), "vias": ("vias", 8, "s"),
        "r_ratio": ("R", 5, ".2f"), "c_ratio": ("C", 5, ".2f"), "off_pct": ("off", 5, ".1f")}))
    say("")
    say(f"  total length {nets.length_um_global.sum():.1f} um global, {nets.length_um_routed.sum():.1f} um routed "
        f"(ratio {nets.length_um_routed.sum() / nets.length_um_global.sum():.2f}), median net detour "
        f"{nets.detour.median():.2f}")
    upper_global = nets[upper_columns(global_layers)].sum().sum() / nets.length_um_global.sum()
    upper_routed = nets[upper_columns(routed_layers)].sum().sum() / nets.length_um_routed.sum()
    say(f"  M4 and above carry {100 * upper_global:.0f}% of global and {100 * upper_routed:.0f}% of routed length, "
        f"{int(nets.layer_move.sum())} nets changed their main layer")
    say(f"  vias {int(nets.vias_global.sum())} global, {int(nets.vias_routed.sum())} routed, "
        f"median R ratio {nets.r_ratio.median():.2f}, median C ratio {nets.c_ratio.median():.2f}, "
        f"{int((nets.off_guide > 0.10).sum())} nets have over 10% of their length off guide")
    say("")

    # Per-layer RC
    wires, via_res = read_set_rc(set_rc_path)
    for column in layers:
        if column[:-3] not in wires and (nets[f"{column}_routed"] > 0).any():
            raise CompareError(f"{set_rc_path} gives no RC for {column[:-3]}, which the routed nets use")
    res_per_um = np.array([wires.get(column[:-3], (0.0, 0.0))[0] for column in layers])
    cap_per_um = np.array([wires.get(column[:-3], (0.0, 0.0))[1] for column in layers])
    via_ohm = np.array([via_res.get(column[:-5], 0.0) for column in cuts])
    routed_lengths = nets[routed_layers].to_numpy(dtype=float)
    via_counts = nets[cuts].to_numpy(dtype=float)
    res_extracted = nets.res_ohm_routed.to_numpy(dtype=float)
    cap_extracted = nets.cap_routed.to_numpy(dtype=float)

    res_table = {
        "estimate SPEF": nets.res_ohm_global.sum(),
        "platform RC on routed wires": (routed_lengths @ res_per_um + via_counts @ via_ohm).sum(),
        "extracted": res_extracted.sum(),
    }
    cap_table = {
        "estimate SPEF": nets.cap_global.sum(),
        "platform RC on routed wires": (routed_lengths @ cap_per_um).sum(),
        "extracted": cap_extracted.sum(),
    }
    route_ratio_r = res_table["platform RC on routed wires"] / res_table["estimate SPEF"]
    model_ratio_r = res_table["extracted"] / res_table["platform RC on routed wires"]
    route_ratio_c = cap_table["platform RC on routed wires"] / cap_table["estimate SPEF"]
    model_ratio_c = cap_table["extracted"] / cap_table["platform RC on routed wires"]

    say("4. Wire RC of the path nets")
    say("")
    say(f"The totals over the nets are below. The platform RC is that of {set_rc_path}, applied to the routed "
        "length of each layer and to the routed vias. Extracted C includes coupling.")
    say("")
    say(f"  {'':32s} {'R (ohm)':>10s} {'C (fF)':>10s}")
    for key in res_table:
        say(f"  {key:32s} {res_table[key]:10.1f} {cap_table[key]:10.2f}")
    say("")
    say(f"  route (platform RC on routed wires / estimate): R {route_ratio_r:.2f}, C {route_ratio_c:.2f}")
    say(f"  RC model (extracted / platform RC on routed wires): R {model_ratio_r:.2f}, C {model_ratio_c:.2f}")
    say("")

    # Least-squares fit of R and C per um on layers with enough routed
    # wire. Vias keep the platform value, and the other layers keep theirs.
    share = routed_lengths.sum(axis=0) / max(routed_lengths.sum(), 1e-12)
    users = (routed_lengths > 0).sum(axis=0)
    fitted = (share >= 0.05) & (users >= 3)
    fixed_res = routed_lengths[:, ~fitted] @ res_per_um[~fitted] + via_counts @ via_ohm
    fixed_cap = routed_lengths[:, ~fitted] @ cap_per_um[~fitted]
    fit_rows = []
    if fitted.any():
        res_fit = np.linalg.lstsq(routed_lengths[:, fitted], res_extracted - fixed_res, rcond=None)[0]
        cap_fit = np.linalg.lstsq(routed_lengths[:, fitted], cap_extracted - fixed_cap, rcond=None)[0]
        for (position, column), res_value, cap_value in zip(
                [(i, c) for i, c in enumerate(layers) if fitted[i]], res_fit, cap_fit):
            fit_rows.append({"layer": column[:-3], "routed_um": routed_lengths[:, position].sum(),
                             "nets": int(users[position]),
                             "r_platform": res_per_um[position], "r_fit": res_value,
                             "r_ratio": res_value / res_per_um[position] if res_per_um[position] else float("nan"),
                             "c_platform": cap_per_um[position], "c_fit": cap_value,
                             "c_ratio": cap_value / cap_per_um[position] if cap_per_um[position] else float("nan")})
    say("Extracted R (ohm/um) and C (fF/um, coupling included) are fitted by least squares on every layer with "
        "at least 5% of the routed length and three nets, against the platform values.")
    say("")
    if fit_rows:
        lines.extend(table_lines(pd.DataFrame(fit_rows), {
            "layer": ("layer", 5, "s"), "routed_um": ("um", 8, ".1f"), "nets": ("nets", 5, "d"),
            "r_platform": ("R set", 7, ".1f"), "r_fit": ("R fit", 7, ".1f"), "r_ratio": ("ratio", 6, ".2f"),
            "c_platform": ("C set", 7, ".3f"), "c_fit": ("C fit", 7, ".3f"), "c_ratio": ("ratio", 6, ".2f")}))
    else:
        say("  no layer carries enough of the routed length for a fit")
    say("")

    # Summary
    say("5. Summary")
    say("")
    parts = {"wire delay": split.wires.mean(), "cell delay": split.cells.mean(),
             "launch clock": split.launch.mean(), "capture side": split.capture.mean()}
    largest = max(parts, key=lambda key: abs(parts[key]))
    say(f"Routed slack is {lower_or_higher(loss.mean())} on average over {len(loss)} endpoints, and the largest "
        f"loss is {loss.max():.1f} ps. On the {len(split)} worst paths the largest part of the mean loss of "
        f"{split.loss.mean():.1f} ps is {largest} ({parts[largest]:.1f} ps).")
    route_error = max(abs(math.log(route_ratio_r)), abs(math.log(route_ratio_c)))
    model_error = max(abs(math.log(model_ratio_r)), abs(math.log(model_ratio_c)))
    if route_error > model_error:
        say(f"On the path nets the change of route outweighs the error of the per-layer RC. The platform RC on "
            f"the routed wires gives R {route_ratio_r:.2f} and C {route_ratio_c:.2f} times the estimate, and "
            f"extraction gives R {model_ratio_r:.2f} and C {model_ratio_c:.2f} times that.")
    else:
        say(f"On the path nets the error of the per-layer RC outweighs the change of route. Extraction gives "
            f"R {model_ratio_r:.2f} and C {model_ratio_c:.2f} times the platform RC on the routed wires, which "
            f"is R {route_ratio_r:.2f} and C {route_ratio_c:.2f} times the estimate.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare global-route and routed timing written by rc_compare_*.tcl")
    parser.add_argument("out_dir", nargs="?", default=os.environ.get("RC_OUT"),
                        help="directory of the CSV files (default RC_OUT)")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--set-rc", default=os.path.join(flow_home, "platforms/asap7/setRC.tcl"),
                        help="per-layer RC used by the estimate")
    parser.add_argument("--top", type=int, default=15, help="rows in each table")
    parser.add_argument("--report", help="report file (default rc_compare.rpt in the directory)")
    arguments = parser.parse_args()
    if not arguments.out_dir:
        parser.error("give the directory or set RC_OUT")

    try:
        lines = compare(arguments.out_dir, arguments.set_rc, arguments.top)
    except CompareError as error:
        sys.exit(f"rc_compare: {error}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.report or os.path.join(arguments.out_dir, "rc_compare.rpt"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
