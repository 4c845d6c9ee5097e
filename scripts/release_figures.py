#!/usr/bin/env python3
"""Figures of the layouts of several releases, side by side."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import textwrap
import tomllib
from collections import Counter
from pathlib import Path

import cell_figures
import def_figures
import vt_counts
import worst_paths

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("SS", "FF")
HOLD_CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("clk", "ring_clk")
LAYERS = tuple(f"M{number}" for number in range(1, 8))
PATH_CLASSES = tuple(name for name, _, _ in worst_paths.CLASSES) + ("other",)


class FigureError(Exception):
    pass


def progress(text):
    print(f"release figures: {text}", flush=True)


def signed_figure(report, path, name):
    """One number from sign-off's report, which must be there."""
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise FigureError(f"{path}: no figure {name}")
    return float(value)


def figure(report, path, name):
    """One number from sign-off's report, which must be there and above zero."""
    value = signed_figure(report, path, name)
    if value <= 0:
        raise FigureError(f"{path}: figure {name} is {value}, not above zero")
    return value


def run_script(command, script, environment, log):
    """Run one Tcl script in the router, keeping its log."""
    with open(log, "w") as handle:
        result = subprocess.run([*command, str(SCRIPTS / script)], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise FigureError(f"{script} failed with status {result.returncode}, log in {log}")


def read_arrivals(path, periods):
    """Midway arrival of the early and late clock at each register of each clock, in ps."""
    constrained = {}
    arrivals = {clock: [] for clock in CLOCKS}
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "period" and len(fields) == 3:
                constrained[fields[1]] = float(fields[2])
                continue
            early, late = float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise FigureError(f"{path}:{number}: unexpected line: {line}")
        if len(fields) != 4 or fields[0] not in arrivals or not (0 <= early <= late < 1e6):
            raise FigureError(f"{path}:{number}: no clock arrival: {line}")
        if fields[1] in seen:
            raise FigureError(f"{path}:{number}: {fields[1]} is on two clocks")
        seen.add(fields[1])
        arrivals[fields[0]].append((early + late) / 2)
    for clock in CLOCKS:
        if clock not in constrained:
            raise FigureError(f"{path}: no period of {clock}")
        if abs(constrained[clock] - periods[clock]) > 0.05:
            raise FigureError(f"{path}: the constraints give {clock} a period of {constrained[clock]:g} ps and sign-off "
                              f"{periods[clock]:g} ps, so they are not this release's")
        if not arrivals[clock]:
            raise FigureError(f"{path}: no register clock pins of {clock}")
    return arrivals


def read_ir(report, path):
    """The rail with the largest drop, from the items of sign-off's IR check."""
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        match = re.match(r"([\d.]+) %", text)
        if name.startswith("drop/") and match:
            drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise FigureError(f"{path}: no drop of any rail in the IR check")
    return max(drops, key=drops.get)


def read_traces(path, classes, allow_none=False):
    """Slack and nets of each traced path, by class, or None for a path that the layout lacks."""
    traces = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if allow_none and fields[1:] == ["none"]:
            traces[fields[0]] = None
            continue
        try:
            traces[fields[0]] = (float(fields[1]), fields[2:])
        except (IndexError, ValueError):
            raise FigureError(f"{path}:{number}: unexpected line: {line}")
    missing = sorted(set(classes) - set(traces))
    if missing:
        raise FigureError(f"{path}: no traced path of {', '.join(missing)}")
    return traces


def measure(label, def_path, signoff, sdc, work, command, earlier_paths=None, power_run=None):
    """Every figure of one layout, and the wire of the first layout's worst paths traced on it.

    Power and drop come from power_run, a separate sign-off run of the power and ir groups, where
    one is given, and otherwise from the layout's own sign-off run."""
    report_path = signoff / "report.json"
    separate_power = power_run is not None
    power_run = power_run or signoff
    power_report_path = power_run / "report.json"
    power_path = power_run / "power" / "instances.tsv"
    setup_path = signoff / "timing" / "func" / "SS" / "sta.tsv"
    spefs = {corner: signoff / "parasitics" / f"{corner}.spef" for corner in CORNERS}
    missing = [str(path) for path in (def_path, sdc, report_path, power_report_path, power_path, setup_path, *spefs.values())
               if not path.is_file()]
    if missing:
        raise FigureError(f"missing {', '.join(missing)}")
    work.mkdir(parents=True, exist_ok=True)
    figures = {"separate_power": separate_power}

    # Sign-off's report
    progress(f"{label}: reading {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise FigureError(f"{report_path}: not JSON ({error})")
    progress(f"{label}: power and drop from {power_report_path}")
    try:
        power_report = json.loads(power_report_path.read_text())
    except ValueError as error:
        raise FigureError(f"{power_report_path}: not JSON ({error})")
    period = figure(report, report_path, "period_clk_ns")
    slack = signed_figure(report, report_path, "setup_slack_func_SS_ns")
    cycles = figure(report, report_path, "bench_cycles_per_visit")
    power = figure(power_report, power_report_path, "power_mw")
    figures["period"] = period * 1e3
    figures["slack"] = slack * 1e3
    figures["shortest"] = (period - slack) * 1e3
    figures["fastest"] = 1 / (period - slack)
    figures["power"] = power
    figures["cycles"] = cycles
    figures["visits"] = 1e3 / period / cycles
    figures["energy"] = power * period * cycles
    figures["area"] = figure(report, report_path, "cell_area_um2")
    figures["macro_area"] = figure(report, report_path, "macro_area_um2")
    figures["ir_pct"] = figure(power_report, power_report_path, "ir_drop_pct")
    figures["ir_mv"] = figure(power_report, power_report_path, "ir_drop_mv")
    figures["ir_rail"] = read_ir(power_report, power_report_path)

    # Hold slack, worst of both modes at each corner
    figures["hold"] = {}
    for corner in HOLD_CORNERS:
        names = [f"hold_slack_{mode}_{corner}_ns" for mode in MODES]
        if corner == "TT" and not all(name in report.get("figures", {}) for name in names):
            continue
        figures["hold"][corner] = min(signed_figure(report, report_path, name) for name in names) * 1e3
    figures["hold_worst"] = min(figures["hold"][corner] for corner in CORNERS)

    # Cell groups, standard-cell power and leakage
    progress(f"{label}: cell groups of {def_path}")
    groups_path = work / "groups.tsv"
    run_script(command, "cell_groups.tcl", {"GROUPS_DEF": str(def_path), "GROUPS_OUT": str(groups_path)},
               work / "groups.log")
    try:
        cells = cell_figures.read_groups(groups_path)
        instances = cell_figures.read_power(power_path)
        leakages = cell_figures.read_power(power_path, "leakage_w")
    except (OSError, ValueError) as error:
        raise FigureError(str(error))
    if set(cells) != set(instances):
        layout_only = sorted(set(cells) - set(instances))
        power_only = sorted(set(instances) - set(cells))
        raise FigureError(f"{len(layout_only)} instances of {def_path} are not in {power_path} and {len(power_only)} "
                          f"of its instances not in the layout, first {(layout_only or power_only)[0]}")
    masters = {}
    for line in groups_path.read_text().splitlines()[1:]:
        name, master, group = line.split("\t")[:3]
        if group == "macro":
            masters[master] = masters.get(master, 0) + 1
    unknown = sorted(set(masters) - set(macro_mw))
    if unknown:
        raise FigureError(f"the limits give no macro power for {', '.join(unknown)}")
    figures["macros"] = sum(masters.values())
    figures["macro_list"] = ", ".join(f"{count} x {master}" for master, count in sorted(masters.items()))
    figures["macro_estimate"] = sum(count * macro_mw[master] for master, count in masters.items())
    progress(f"{label}: macros {figures['macro_list']}, estimate {figures['macro_estimate']:.2f} mW")
    by_group = Counter()
    for name, (group, _, _) in cells.items():
        by_group[group] += instances[name] * 1e3
    figures["holds"] = sum(1 for group, _, _ in cells.values() if group == "hold")
    figures["cell_power"] = sum(value for group, value in by_group.items() if group != "macro")
    figures["cell_energy"] = figures["cell_power"] * period * cycles
    parts = sum(figure(power_report, power_report_path, f"{part}_power_mw") for part in ("clock", "sequential", "combinational"))
    progress(f"{label}: standard cells {figures['cell_power']:.3f} mW at TT, of which fill, tap and decap "
             f"{by_group['physical']:.3f} mW, macros {by_group['macro']:.3f} mW left out; sign-off's clock, "
             f"sequential and combinational power {parts:.3f} mW, power_mw {power:.3f} mW")
    figures["cell_leakage"] = sum(leakages[name] for name, (group, _, _) in cells.items() if group != "macro") * 1e3
    if "leakage_power_mw" in power_report.get("figures", {}):
        figures["leakage"] = figure(power_report, power_report_path, "leakage_power_mw")
        figures["leakage_source"] = "report"
    else:
        figures["leakage"] = sum(leakages.values()) * 1e3
        figures["leakage_source"] = "instances"
        progress(f"{label}: {report_path} has no leakage_power_mw, so leakage is summed over {power_path}")
    progress(f"{label}: leakage {figures['leakage']:.4f} mW, of which standard cells {figures['cell_leakage']:.4f} mW")

    # Vt shares, with and without the spare cells
    progress(f"{label}: Vt counts of {def_path}")
    try:
        design = vt_counts.count(str(def_path), {"u_core"})
    except vt_counts.DefError as error:
        raise FigureError(str(error))
    flavors = sum(design["units"].values(), Counter())
    total = sum(flavors.values())
    if total != figure(report, report_path, "placed_cells"):
        raise FigureError(f"{def_path} holds {total} standard cells and sign-off placed {report['figures']['placed_cells']}")
    working = flavors - design["units"].get(vt_counts.SPARES, Counter())
    figures["cells"] = total
    figures["spares"] = total - sum(working.values())
    for code, name in vt_counts.FLAVORS:
        figures[name] = 100 * flavors[code] / total
        figures[f"{name}_working"] = 100 * working[code] / sum(working.values())

    # Outline, notch and wire by layer
    progress(f"{label}: outline and wires of {def_path}")
    try:
        layout = def_figures.read_layout(def_path)
        shape = def_figures.outline(layout)
    except def_figures.LayoutError as error:
        raise FigureError(str(error))
    figures["notch_corner"] = shape["notch_corner"]
    figures["core_area"] = shape["core_area"]
    figures["l_area"] = shape["core_area"] - shape["notch_area"]
    figures["utilization"] = 100 * (figures["area"] + figures["macro_area"]) / figures["l_area"]
    lengths = def_figures.layer_lengths(layout)
    figures["wire"] = {layer: lengths.get(layer, 0.0) for layer in LAYERS}
    figures["wire_total"] = sum(lengths.values())
    progress(f"{label}: core {shape['core_area']:,.1f} um2 (sign-off's {figure(report, report_path, 'core_area_um2'):,.1f}), "
             f"notch at the {shape['notch_corner']} corner from the {shape['notch_source']} over "
             f"({shape['notch'][0]:.3f}, {shape['notch'][1]:.3f}) to ({shape['notch'][2]:.3f}, {shape['notch'][3]:.3f}), "
             f"{shape['notch_area']:,.1f} um2 inside the core")
    progress(f"{label}: {figures['wire_total']:,.1f} um of routed wire on {len(layout['wires'])} nets "
             f"(sign-off's wire_length_um {figure(report, report_path, 'wire_length_um'):,.1f})")

    # Clock arrivals at each corner
    periods = {clock: figure(report, report_path, f"period_{clock}_ns") * 1e3 for clock in CLOCKS}
    figures["clocks"] = {clock: {} for clock in CLOCKS}
    for corner in CORNERS:
        progress(f"{label}: clock arrivals at {corner} with {spefs[corner]}")
        arrivals_path = work / f"arrivals_{corner}.tsv"
        environment = {"ARRIVALS_CORNER": corner.lower(), "ARRIVALS_DEF": str(def_path), "ARRIVALS_SPEF": str(spefs[corner]),
                       "ARRIVALS_SDC": str(sdc), "ARRIVALS_OUT": str(arrivals_path)}
        run_script(command, "clock_arrivals.tcl", environment, work / f"arrivals_{corner}.log")
        for clock, arrivals in read_arrivals(arrivals_path, periods).items():
            mean = sum(arrivals) / len(arrivals)
            signoff_mean = figure(report, report_path, f"clock_arrival_{clock}_func_{corner}_ns") * 1e3
            figures["clocks"][clock][corner] = {"registers": len(arrivals), "min": min(arrivals), "mean": mean,
                                                "max": max(arrivals), "skew": max(arrivals) - min(arrivals),
                                                "signoff": signoff_mean}
            progress(f"{label}: {len(arrivals)} registers on {clock} at {corner}, mean arrival {mean:.1f} ps, "
                     f"sign-off's {signoff_mean:.1f} ps ({mean - signoff_mean:+.1f}), skew {max(arrivals) - min(arrivals):.1f} ps")

    # Worst setup path of each class and the wire along it
    progress(f"{label}: worst setup path of each class in {setup_path}")
    try:
        worst = worst_paths.worst_by_class(worst_paths.read_slacks(setup_path, "max"))
    except (OSError, ValueError, IndexError) as error:
        raise FigureError(f"{setup_path}: {error}")
    pairs_path, traces_path = work / "paths.tsv", work / "path_nets.tsv"
    pairs_path.write_text("".join(f"{name}\t{startpoint}\t{endpoint}\n" for name, (_, endpoint, startpoint) in worst.items()))
    environment = {"TRACE_DEF": str(def_path), "TRACE_SPEF": str(spefs["SS"]), "TRACE_SDC": str(sdc),
                   "TRACE_PATHS": str(pairs_path), "TRACE_OUT": str(traces_path)}
    run_script(command, "path_nets.tcl", environment, work / "path_nets.log")
    traces = read_traces(traces_path, worst)
    figures["paths"] = {}
    for name, (slack_ps, endpoint, startpoint) in worst.items():
        traced, nets = traces[name]
        unknown = [net for net in nets if def_figures.net_name(net) not in layout["wires"]]
        if unknown or not nets:
            raise FigureError(f"{traces_path}: the path of {name} has {len(unknown)} nets that {def_path} does not route"
                              + (f", first {unknown[0]}" if unknown else ", and no nets"))
        lengths = {net: sum(layout["wires"][def_figures.net_name(net)].values()) / layout["scale"] for net in nets}
        length = sum(lengths.values())
        longest = max(lengths, key=lengths.get)
        figures["paths"][name] = {"slack": slack_ps, "wire": length, "start": startpoint, "end": endpoint,
                                  "longest": longest, "longest_wire": lengths[longest]}
        progress(f"{label}: {name}: {slack_ps:.1f} ps from {startpoint} to {endpoint}, {len(nets)} nets, "
                 f"{length:.1f} um, the router's slack {traced:.1f} ps")

    # The first layout's worst path of each class, between the same registers on this layout
    figures["earlier_paths"] = {name: {"slack": path["slack"], "wire": path["wire"]} for name, path in figures["paths"].items()}
    if earlier_paths:
        figures["earlier_paths"] = {}
        earlier_pairs, earlier_traces = work / "earlier_paths.tsv", work / "earlier_path_nets.tsv"
        earlier_pairs.write_text("".join(f"{name}\t{path['start']}\t{path['end']}\n" for name, path in earlier_paths.items()))
        environment = dict(environment, TRACE_PATHS=str(earlier_pairs), TRACE_OUT=str(earlier_traces), TRACE_ALLOW_NONE="1")
        run_script(command, "path_nets.tcl", environment, work / "earlier_path_nets.log")
        traces = read_traces(earlier_traces, earlier_paths, allow_none=True)
        for name in earlier_paths:
            if traces[name] is None:
                progress(f"{label}: the first layout's {name} path does not exist here")
                continue
            traced, nets = traces[name]
            unknown = [net for net in nets if def_figures.net_name(net) not in layout["wires"]]
            if unknown or not nets:
                raise FigureError(f"{earlier_traces}: the earlier path of {name} has {len(unknown)} nets that "
                                  f"{def_path} does not route")
            length = sum(sum(layout["wires"][def_figures.net_name(net)].values()) for net in nets) / layout["scale"]
            figures["earlier_paths"][name] = {"slack": traced, "wire": length}
            progress(f"{label}: the first layout's {name} path: {length:.1f} um, the router's slack {traced:.1f} ps")
    return figures


# Estimated power of each SRAM macro, from the limits
macro_mw = {}


def table(layouts):
    """The figures as a reStructuredText table, one column per layout."""
    rows = [
        ("signed-off period, ps", ("period",), "{:.1f}"),
        ("setup slack in func at SS, ps", ("slack",), "{:.1f}"),
        ("shortest period at SS, ps", ("shortest",), "{:.1f}"),
        ("fastest clock at SS, GHz", ("fastest",), "{:.3f}"),
        ("hold slack, worst at SS and FF, ps", ("hold_worst",), "{:.1f}"),
    ]
    for corner in HOLD_CORNERS:
        if all(corner in figures["hold"] for _, figures in layouts):
            rows.append((f"hold slack at {corner}, ps", ("hold", corner), "{:.1f}"))
    rows += [
        ("sign-off power_mw, mW", ("power",), "{:.3f}"),
        ("standard-cell power at TT, mW", ("cell_power",), "{:.3f}"),
        ("leakage power at TT, mW", ("leakage",), "{:.4f}"),
        ("standard-cell leakage at TT, mW", ("cell_leakage",), "{:.4f}"),
        ("cycles per node visit", ("cycles",), "{:.4f}"),
        ("node visits, millions per s", ("visits",), "{:,.1f}"),
        ("standard-cell energy per visit, pJ", ("cell_energy",), "{:.3f}"),
        ("power_mw energy per visit, pJ", ("energy",), "{:.3f}"),
        ("standard-cell area, um2", ("area",), "{:,.1f}"),
        ("macro area, um2", ("macro_area",), "{:,.1f}"),
        ("SRAM macros", ("macros",), "{}"),
        ("SRAM macro power estimate, mW", ("macro_estimate",), "{:.2f}"),
        ("notch corner", ("notch_corner",), "{}"),
        ("core area less the notch, um2", ("l_area",), "{:,.1f}"),
        ("utilization of the L, %", ("utilization",), "{:.1f}"),
        ("hold buffers", ("holds",), "{:,}"),
        ("standard cells", ("cells",), "{:,}"),
        ("spare cells", ("spares",), "{:,}"),
        ("SLVT share of cells, %", ("SLVT",), "{:.1f}"),
        ("LVT share of cells, %", ("LVT",), "{:.1f}"),
        ("RVT share of cells, %", ("RVT",), "{:.1f}"),
        ("SLVT share without spares, %", ("SLVT_working",), "{:.1f}"),
        ("LVT share without spares, %", ("LVT_working",), "{:.1f}"),
        ("RVT share without spares, %", ("RVT_working",), "{:.1f}"),
    ]
    rows += [(f"routed wire on {layer}, um", ("wire", layer), "{:,.1f}") for layer in LAYERS]
    rows += [
        ("routed wire, all layers, um", ("wire_total",), "{:,.1f}"),
        ("IR drop, worst rail", ("ir_rail",), "{}"),
        ("IR drop of the worst rail, %", ("ir_pct",), "{:.3f}"),
        ("IR drop of the worst rail, mV", ("ir_mv",), "{:.2f}"),
    ]
    for clock in CLOCKS:
        for corner in CORNERS:
            key = ("clocks", clock, corner)
            rows += [
                (f"registers on {clock} at {corner}", key + ("registers",), "{:,}"),
                (f"{clock} arrival at {corner}, min, ps", key + ("min",), "{:.1f}"),
                (f"{clock} arrival at {corner}, mean, ps", key + ("mean",), "{:.1f}"),
                (f"{clock} arrival at {corner}, max, ps", key + ("max",), "{:.1f}"),
                (f"{clock} register skew at {corner}, ps", key + ("skew",), "{:.1f}"),
                (f"sign-off {clock} mean arrival at {corner}, ps", key + ("signoff",), "{:.1f}"),
            ]
    for name in PATH_CLASSES:
        rows += [(f"setup slack, {name}, ps", ("paths", name, "slack"), "{:.1f}"),
                 (f"path wire, {name}, um", ("paths", name, "wire"), "{:,.1f}")]
    first = layouts[0][0]
    for name in PATH_CLASSES:
        if name in layouts[0][1]["paths"]:
            rows.append((f"wire of {first}'s {name} path, um", ("earlier_paths", name, "wire"), "{:,.1f}"))

    # Only a path class can be empty
    def value(figures, key, spec):
        if key[0] in ("paths", "earlier_paths") and key[1] not in figures[key[0]]:
            return "none"
        for part in key:
            figures = figures[part]
        return spec.format(figures)

    width = max(len(row[0]) for row in rows)
    column = max(12, *(len(label) for label, _ in layouts))
    rule = "=" * width + "".join("  " + "=" * column for _ in layouts)
    lines = [rule, f"{'figure':<{width}}" + "".join(f"  {label:>{column}}" for label, _ in layouts), rule]
    for title, key, spec in rows:
        lines.append(f"{title:<{width}}" + "".join(f"  {value(figures, key, spec):>{column}}" for _, figures in layouts))
    lines.append(rule)

    # Explain the figures
    summed = [label for label, figures in layouts if figures["leakage_source"] == "instances"]
    separate = [label for label, figures in layouts if figures["separate_power"]]
    notes = [
        "The shortest period is the signed-off period less sign-off's setup slack in mode func at SS "
        "(setup_slack_func_SS_ns). Each hold slack is the worse of modes func and shift. Standard-cell power is "
        "sign-off's instance power on the workload at TT without the SRAM macros, and fill, tap and decap cells "
        "count with what they carry. Leakage power is sign-off's leakage_power_mw, SRAM macros included"
        + (f", except for {', '.join(summed)}, whose leakage is summed over power/instances.tsv. " if summed else ". ")
        + "Energy per visit is a power times the signed-off period times the cycles per visit."
        + (f" The power, leakage and drop of {', '.join(separate)} come from a separate run of sign-off's power "
           "and ir groups (--power-run)." if separate else ""),
        "The utilization of the L is sign-off's standard-cell and macro area over the core less the notch. The core "
        "is the box of the DEF's rows, and the notch is the placement blockage, or failing that the routing "
        "obstruction, that holds a corner of the die. Spare cells are the instances named spare_*. Routed wire "
        "is the length of the signal nets' wires in the DEF, vias left out.",
        "A clock arrival is midway between the early and the late arrival, as sign-off takes it, at every "
        "rising-edge register of the clock in mode func with sign-off's parasitics, and the skew is the spread "
        "of these arrivals.",
        "The worst setup path of a class is the worst of sign-off's endpoints in mode func at SS whose path falls "
        "in it, by the classes of worst_paths.py, and none means that no endpoint's worst path does. Its wire is "
        "the whole routed length of every net that the path drives, branches to other loads included. The first "
        "layout's worst path of each class is traced between the same startpoint and endpoint on every layout, "
        "and none means that the layout has no such path, as where scan stitching linked other flops.",
    ]
    lines.append("")
    for note in notes:
        lines += textwrap.wrap(note, 100) + [""]

    # Name each class's worst path
    for label, figures in layouts:
        title = f"Worst setup path of each class, {label}"
        lines += [title, "-" * len(title), ""]
        entries = [(name, figures["paths"][name]) for name in PATH_CLASSES if name in figures["paths"]]
        header = ("class", "slack, ps", "startpoint", "endpoint", "longest net", "its wire, um")
        body = [(name, f"{path['slack']:.1f}", path["start"], path["end"], path["longest"], f"{path['longest_wire']:,.1f}")
                for name, path in entries]
        widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines += [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip() for row in body]
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=4, action="append", required=True, metavar=("LABEL", "DEF", "SIGNOFF", "SDC"),
                        help="a layout's name, its DEF, its sign-off folder and the functional constraints of its release")
    parser.add_argument("--work", required=True, type=Path, help="folder for the router's lists and logs")
    parser.add_argument("--power-run", nargs=2, action="append", default=[], metavar=("LABEL", "SIGNOFF"),
                        help="a separate sign-off run of the power and ir groups for the layout of that label")
    parser.add_argument("--limits", required=True, type=Path, action="append",
                        help="a limits file, whose [power] macro_mw gives each macro's estimate; repeat it for the "
                             "limits of each release, which must agree on a macro that two of them give")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("command", nargs="+", help="router command that runs a Tcl script, after --")
    options = parser.parse_args()

    for limits in options.limits:
        try:
            estimates = tomllib.loads(limits.read_text())["power"]["macro_mw"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            progress(f"{limits}: no [power] macro_mw ({error})")
            progress("FAIL")
            return 1
        differing = sorted(name for name, value in estimates.items() if macro_mw.get(name, value) != value)
        if differing:
            progress(f"{limits}: macro power of {', '.join(differing)} differs from an earlier limits file")
            progress("FAIL")
            return 1
        macro_mw.update(estimates)

    power_runs = {label: Path(folder).resolve() for label, folder in options.power_run}
    unknown = sorted(set(power_runs) - {layout[0] for layout in options.layout})
    if unknown:
        progress(f"--power-run names no layout: {', '.join(unknown)}")
        progress("FAIL")
        return 1

    layouts = []
    for label, def_path, signoff, sdc in options.layout:
        work = options.work.resolve() / label.replace(" ", "_")
        try:
            layouts.append((label, measure(label, Path(def_path).resolve(), Path(signoff).resolve(), Path(sdc).resolve(),
                                           work, options.command, layouts[0][1]["paths"] if layouts else None,
                                           power_runs.get(label))))
        except (OSError, FigureError) as error:
            progress(f"{label}: {error}")
            progress("FAIL")
            return 1

    # Tabulate
    text = table(layouts)
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text)
    print(text, end="")
    progress(f"table in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
