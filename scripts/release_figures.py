#!/usr/bin/env python3
"""Figures of the layouts of two releases, side by side."""

import argparse
import json
import math
import os
import subprocess
import sys
import textwrap
from collections import Counter
from pathlib import Path

import cell_figures
import vt_counts

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("SS", "FF")


class FigureError(Exception):
    pass


def progress(text):
    print(f"release figures: {text}", flush=True)


def figure(report, path, name):
    """One number from sign-off's report, which must be there and above zero."""
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise FigureError(f"{path}: no figure {name}")
    if value <= 0:
        raise FigureError(f"{path}: figure {name} is {value}, not above zero")
    return float(value)


def run_script(command, script, environment, log):
    """Run one Tcl script in the router, keeping its log."""
    with open(log, "w") as handle:
        result = subprocess.run([*command, str(SCRIPTS / script)], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise FigureError(f"{script} failed with status {result.returncode}, log in {log}")


def read_arrivals(path, period_ps):
    """Midway arrival of the early and late clock at each register, in ps."""
    lines = path.read_text().splitlines()
    fields = lines[0].split("\t") if lines else []
    try:
        constrained = float(fields[1]) if len(fields) == 2 and fields[0] == "period" else None
    except ValueError:
        constrained = None
    if constrained is None:
        raise FigureError(f"{path}: no clock period on the first line")
    if abs(constrained - period_ps) > 0.05:
        raise FigureError(f"{path}: the constraints give clk a period of {constrained:g} ps and sign-off {period_ps:g} ps, "
                          f"so they are not this release's")
    arrivals = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            early, late = float(fields[1]), float(fields[2])
        except (IndexError, ValueError):
            raise FigureError(f"{path}:{number}: unexpected line: {line}")
        if len(fields) != 3 or not (0 <= early <= late < 1e6):
            raise FigureError(f"{path}:{number}: no clock arrival: {line}")
        arrivals.append((early + late) / 2)
    if not arrivals:
        raise FigureError(f"{path}: no register clock pins")
    return arrivals


def measure(label, def_path, signoff, sdc, work, command):
    """Every figure of one layout."""
    report_path = signoff / "report.json"
    power_path = signoff / "power" / "instances.tsv"
    spefs = {corner: signoff / "parasitics" / f"{corner}.spef" for corner in CORNERS}
    missing = [str(path) for path in (def_path, sdc, report_path, power_path, *spefs.values()) if not path.is_file()]
    if missing:
        raise FigureError(f"missing {', '.join(missing)}")
    work.mkdir(parents=True, exist_ok=True)
    figures = {}

    # Sign-off's report
    progress(f"{label}: reading {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise FigureError(f"{report_path}: not JSON ({error})")
    period = figure(report, report_path, "period_clk_ns")
    slack = report.get("figures", {}).get("setup_slack_func_SS_ns")
    if isinstance(slack, bool) or not isinstance(slack, (int, float)):
        raise FigureError(f"{report_path}: no figure setup_slack_func_SS_ns")
    cycles = figure(report, report_path, "bench_cycles_per_visit")
    power = figure(report, report_path, "power_mw")
    figures["period"] = period * 1e3
    figures["slack"] = slack * 1e3
    figures["shortest"] = (period - slack) * 1e3
    figures["fastest"] = 1 / (period - slack)
    figures["power"] = power
    figures["cycles"] = cycles
    figures["visits"] = 1e3 / period / cycles
    figures["energy"] = power * period * cycles
    figures["area"] = figure(report, report_path, "cell_area_um2")

    # Cell groups and standard-cell power
    progress(f"{label}: cell groups of {def_path}")
    groups_path = work / "groups.tsv"
    run_script(command, "cell_groups.tcl", {"GROUPS_DEF": str(def_path), "GROUPS_OUT": str(groups_path)},
               work / "groups.log")
    try:
        cells = cell_figures.read_groups(groups_path)
        instances = cell_figures.read_power(power_path)
    except (OSError, ValueError) as error:
        raise FigureError(str(error))
    if set(cells) != set(instances):
        layout_only = sorted(set(cells) - set(instances))
        power_only = sorted(set(instances) - set(cells))
        raise FigureError(f"{len(layout_only)} instances of {def_path} are not in {power_path} and {len(power_only)} "
                          f"of its instances not in the layout, first {(layout_only or power_only)[0]}")
    by_group = Counter()
    for name, (group, _, _) in cells.items():
        by_group[group] += instances[name] * 1e3
    figures["holds"] = sum(1 for group, _, _ in cells.values() if group == "hold")
    figures["cell_power"] = sum(value for group, value in by_group.items() if group != "macro")
    figures["cell_energy"] = figures["cell_power"] * period * cycles
    parts = sum(figure(report, report_path, f"{part}_power_mw") for part in ("clock", "sequential", "combinational"))
    progress(f"{label}: standard cells {figures['cell_power']:.3f} mW at TT, of which fill, tap and decap "
             f"{by_group['physical']:.3f} mW, macros {by_group['macro']:.3f} mW left out; sign-off's clock, "
             f"sequential and combinational power {parts:.3f} mW, power_mw {power:.3f} mW")

    # Vt shares
    progress(f"{label}: Vt counts of {def_path}")
    try:
        design = vt_counts.count(str(def_path), {"u_core"})
    except vt_counts.DefError as error:
        raise FigureError(str(error))
    flavors = sum(design["units"].values(), Counter())
    total = sum(flavors.values())
    if total != figure(report, report_path, "placed_cells"):
        raise FigureError(f"{def_path} holds {total} standard cells and sign-off placed {report['figures']['placed_cells']}")
    figures["cells"] = total
    figures["slvt"] = 100 * flavors["SL"] / total
    figures["rvt"] = 100 * flavors["R"] / total

    # Clock arrivals at each corner
    for corner in CORNERS:
        progress(f"{label}: clock arrivals at {corner} with {spefs[corner]}")
        arrivals_path = work / f"arrivals_{corner}.tsv"
        environment = {"ARRIVALS_CORNER": corner.lower(), "ARRIVALS_DEF": str(def_path), "ARRIVALS_SPEF": str(spefs[corner]),
                       "ARRIVALS_SDC": str(sdc), "ARRIVALS_OUT": str(arrivals_path)}
        run_script(command, "clock_arrivals.tcl", environment, work / f"arrivals_{corner}.log")
        arrivals = read_arrivals(arrivals_path, figures["period"])
        mean = sum(arrivals) / len(arrivals)
        signoff_mean = figure(report, report_path, f"clock_arrival_clk_func_{corner}_ns") * 1e3
        figures[corner] = {"registers": len(arrivals), "min": min(arrivals), "mean": mean, "max": max(arrivals),
                           "skew": max(arrivals) - min(arrivals), "signoff": signoff_mean}
        progress(f"{label}: {len(arrivals)} registers at {corner}, mean arrival {mean:.1f} ps, "
                 f"sign-off's {signoff_mean:.1f} ps ({mean - signoff_mean:+.1f}), skew {max(arrivals) - min(arrivals):.1f} ps")
    return figures


def table(layouts):
    """The figures as a reStructuredText table, one column per layout."""
    rows = [
        ("signed-off period, ps", ("period",), "{:.1f}"),
        ("setup slack in func at SS, ps", ("slack",), "{:.1f}"),
        ("shortest period at SS, ps", ("shortest",), "{:.1f}"),
        ("fastest clock at SS, GHz", ("fastest",), "{:.3f}"),
        ("sign-off power_mw, mW", ("power",), "{:.3f}"),
        ("standard-cell power at TT, mW", ("cell_power",), "{:.3f}"),
        ("cycles per node visit", ("cycles",), "{:.4f}"),
        ("node visits, millions per s", ("visits",), "{:,.1f}"),
        ("standard-cell energy per visit, pJ", ("cell_energy",), "{:.3f}"),
        ("power_mw energy per visit, pJ", ("energy",), "{:.3f}"),
        ("standard-cell area, um2", ("area",), "{:,.1f}"),
        ("hold buffers", ("holds",), "{:,}"),
        ("standard cells", ("cells",), "{:,}"),
        ("SLVT share of cells, %", ("slvt",), "{:.1f}"),
        ("RVT share of cells, %", ("rvt",), "{:.1f}"),
    ]
    for corner in CORNERS:
        rows += [
            (f"registers on clk at {corner}", (corner, "registers"), "{:,}"),
            (f"clock arrival at {corner}, min, ps", (corner, "min"), "{:.1f}"),
            (f"clock arrival at {corner}, mean, ps", (corner, "mean"), "{:.1f}"),
            (f"clock arrival at {corner}, max, ps", (corner, "max"), "{:.1f}"),
            (f"register clock skew at {corner}, ps", (corner, "skew"), "{:.1f}"),
            (f"sign-off mean arrival at {corner}, ps", (corner, "signoff"), "{:.1f}"),
        ]

    def value(figures, key):
        for part in key:
            figures = figures[part]
        return figures

    width = max(len(row[0]) for row in rows)
    column = max(12, *(len(label) for label, _ in layouts))
    rule = "=" * width + "".join("  " + "=" * column for _ in layouts)
    lines = [rule, f"{'figure':<{width}}" + "".join(f"  {label:>{column}}" for label, _ in layouts), rule]
    for title, key, spec in rows:
        lines.append(f"{title:<{width}}" + "".join(f"  {spec.format(value(figures, key)):>{column}}" for _, figures in layouts))
    lines.append(rule)
    lines += [""] + textwrap.wrap("The shortest period is the signed-off period less sign-off's setup slack in mode func at SS "
              "(setup_slack_func_SS_ns). Standard-cell power is sign-off's instance power on the workload at TT "
              "without the SRAM macros, and fill, tap and decap cells count with what they carry. Energy per visit "
              "is a power times the signed-off period times the cycles per visit. A clock arrival is midway "
              "between the early and the late arrival, as sign-off takes it, at every rising-edge register of clk "
              "in mode func with sign-off's parasitics.", 100)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=4, action="append", required=True, metavar=("LABEL", "DEF", "SIGNOFF", "SDC"),
                        help="a layout's name, its DEF, its sign-off folder and the functional constraints of its release")
    parser.add_argument("--work", required=True, type=Path, help="folder for the router's lists and logs")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("command", nargs="+", help="router command that runs a Tcl script, after --")
    options = parser.parse_args()

    layouts = []
    for label, def_path, signoff, sdc in options.layout:
        work = options.work.resolve() / label.replace(" ", "_")
        try:
            layouts.append((label, measure(label, Path(def_path).resolve(), Path(signoff).resolve(), Path(sdc).resolve(),
                                           work, options.command)))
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
