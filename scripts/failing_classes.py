#!/usr/bin/env python3
"""Failing endpoints of a sign-off run by path class, with each class's worst path."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from worst_paths import path_class

CHECKS = (("setup", "max", "SS"), ("setup", "max", "TT"), ("setup", "max", "FF"),
          ("hold", "min", "SS"), ("hold", "min", "TT"), ("hold", "min", "FF"))
FLAVORS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def endpoint_slacks(tsv, delay):
    """Worst slack of each endpoint in ps, with its startpoint, from a sign-off fact table."""
    slacks = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            raise ValueError(f"{tsv}: unexpected slack row: {line}")
        slack, endpoint, startpoint = float(fields[4]) * 1000.0, fields[5], fields[6]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, startpoint)
    if not slacks:
        raise ValueError(f"{tsv}: no {delay} slack rows")
    return slacks


def classify(signoff, margin):
    """Count, worst slack, TNS and worst endpoint of each class below the margin, by mode, check and corner."""
    classes = {}
    for mode in ("func", "shift"):
        for check, delay, corner in CHECKS:
            slacks = endpoint_slacks(signoff / "timing" / mode / corner / "sta.tsv", delay)
            print(f"failing classes: {mode} {check} {corner}: {len(slacks)} endpoints, "
                  f"{sum(1 for slack, _ in slacks.values() if slack < margin)} below {margin:g} ps")
            for endpoint, (slack, startpoint) in slacks.items():
                if slack >= margin:
                    continue
                key = (mode, check, corner, path_class(endpoint, startpoint))
                count, worst, total, worst_end = classes.get(key, (0, 0.0, 0.0, None))
                if worst_end is None or slack < worst:
                    worst, worst_end = slack, endpoint
                classes[key] = (count + 1, worst, total + min(slack, 0.0), worst_end)
    return classes


def path_figures(report):
    """Logic depth, cell and wire delay, largest fanout and Vt flavors of one full path report."""
    lines = report.splitlines()
    try:
        first = next(index for index, line in enumerate(lines) if "/CLK (" in line or "/CK (" in line)
        last = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    except StopIteration:
        raise ValueError("path report without a clock pin or arrival line")
    slack_line = next((line for line in lines if "slack (" in line), None)
    if slack_line is None:
        raise ValueError("path report without slack")
    pin_line = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
    depth, cell, wire, fanout, flavors = 0, 0.0, 0.0, 0, {}
    for line in lines[first + 1:last]:
        match = pin_line.match(line)
        if not match:
            continue
        pins, _, _, delay, _, _, master = match.groups()
        if pins is None:
            wire += float(delay)
            continue
        depth += 1
        cell += float(delay)
        fanout = max(fanout, int(pins))
        flavor = next((name for suffix, name in FLAVORS if master.endswith(suffix)), "macro")
        flavors[flavor] = flavors.get(flavor, 0) + 1
    latencies = [float(line.split()[0]) for line in lines if "clock network delay" in line]
    if len(latencies) != 2:
        raise ValueError("path report without launch and capture clock latency")
    pessimism = [float(line.split()[0]) for line in lines if "clock reconvergence pessimism" in line]
    start = pin_line.match(lines[first])
    return {"skew": latencies[1] - latencies[0], "pessimism": sum(pessimism), "slack": float(slack_line.split()[0]), "depth": depth, "cell": cell, "wire": wire, "fanout": fanout,
            "flavors": flavors, "start": start.group(6) if start else "?"}


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)), rule]
    out += ["  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)) for row in rows]
    return out + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for the path reports")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="the layout that sign-off read")
    parser.add_argument("--sdc", required=True, type=Path, help="functional constraints that the run timed")
    parser.add_argument("--margin", type=float, default=0.0, help="slack below which an endpoint is listed (ps)")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("timer", nargs="+", help="command that runs scripts/failing_paths.tcl, after --")
    options = parser.parse_args()

    # Class every failing endpoint
    try:
        classes = classify(options.signoff, options.margin)
    except (OSError, ValueError) as error:
        print(f"failing classes: cannot read sign-off timing: {error}")
        print("failing classes: FAIL")
        return 1

    # Report the worst setup path of each class in mode func at SS
    worst = {key[3]: value[3] for key, value in classes.items() if key[:3] == ("func", "setup", "SS")}
    options.work.mkdir(parents=True, exist_ok=True)
    endpoints = options.work / "endpoints.txt"
    reports = options.work / "paths.txt"
    endpoints.write_text("".join(f"{pin}\n" for pin in worst.values()))
    environment = {"PATHS_DEF": str(options.layout.resolve()),
                   "PATHS_SPEF": str(options.signoff / "parasitics/SS.spef"),
                   "PATHS_SDC": str(options.sdc.resolve()), "PATHS_ENDPOINTS": str(endpoints.resolve()),
                   "PATHS_OUT": str(reports.resolve())}
    command = [word for word in options.timer]
    print(f"failing classes: timing {len(worst)} worst paths")
    result = subprocess.run(["env"] + [f"{name}={value}" for name, value in environment.items()] + command,
                            capture_output=True, text=True)
    (options.work / "paths.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not reports.exists():
        print(f"failing classes: the timer stopped (log in {options.work / 'paths.log'})")
        print("failing classes: FAIL")
        return 1
    figures = {}
    for block in reports.read_text().split("endpoint\t")[1:]:
        pin, report = block.split("\n", 1)
        try:
            figures[pin] = path_figures(report)
        except ValueError as error:
            print(f"failing classes: {pin}: {error}")
            print("failing classes: FAIL")
            return 1
    missing = [pin for pin in worst.values() if pin not in figures]
    if missing:
        print(f"failing classes: no path report for {missing[0]}")
        print("failing classes: FAIL")
        return 1

    # Write the tables
    title = f"Endpoints below {options.margin:g} ps by class"
    lines = [title, "~" * len(title), ""]
    rows = [[mode, check, corner, name, count, f"{slack:.1f}", f"{total / 1000.0:.3f}"]
            for (mode, check, corner, name), (count, slack, total, _) in sorted(classes.items(), key=lambda item: item[1][1])]
    if not rows:
        rows = [["(none)", "", "", "", 0, "", ""]]
    lines += table(["mode", "check", "corner", "class", "endpoints", "worst (ps)", "TNS (ns)"], rows)
    lines += ["Worst setup path of each class, func at SS", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    rows = []
    for name, pin in sorted(worst.items(), key=lambda item: figures[item[1]]["slack"]):
        path = figures[pin]
        flavors = ", ".join(f"{count} {flavor}" for flavor, count in sorted(path["flavors"].items()))
        rows.append([name, f"{path['slack']:.1f}", path["depth"], f"{path['cell']:.0f}",
                     f"{path['wire']:.0f}", f"{path['skew']:+.0f}", f"{path['pessimism']:.0f}", path["fanout"], flavors, path["start"], pin])
    lines += table(["class", "slack (ps)", "depth", "cell (ps)", "wire (ps)", "clock (ps)", "CRPR (ps)", "fanout", "Vt", "from", "to"], rows)
    options.output.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"failing classes: tables written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
