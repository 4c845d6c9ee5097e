#!/usr/bin/env python3
"""Hold buffers, standard-cell area and standard-cell power of layouts, by cell group."""

import argparse
import sys
from pathlib import Path

GROUPS = ("clock", "register", "hold", "logic")
TITLES = {"clock": "clock tree and clock gates", "register": "registers", "hold": "hold buffers", "logic": "other logic"}


def read_groups(path):
    """Group, hold class and area of each instance, from the cell-group list."""
    cells = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master", "group", "class", "area_um2"]:
        raise ValueError(f"{path}: not a cell-group list")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unexpected line: {line}")
        name, master, group, kind, area = fields
        cells[name] = (group, kind, float(area))
    return cells


def read_power(path, name="total_w"):
    """One power column of each instance in W, total power unless named, from sign-off's instance table."""
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:2] != ["instance", "cell"]:
        raise ValueError(f"{path}: not an instance power table")
    if name not in header:
        raise ValueError(f"{path}: no column {name}")
    column = header.index(name)
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}:{number}: unexpected line: {line}")
        power[fields[0]] = float(fields[column])
    return power


def measure(label, groups_path, power_path):
    """Figures of one layout."""
    cells = read_groups(groups_path)
    power = read_power(power_path)
    unknown = sorted(set(power) - set(cells))
    missing = sorted(name for name, (group, _, _) in cells.items() if group in GROUPS and name not in power)
    if unknown or missing:
        raise ValueError(f"{label}: {len(unknown)} instances without a group and {len(missing)} cells without power, "
                         f"first {(unknown or missing)[0]}")
    figures = {"count": dict.fromkeys(GROUPS, 0), "area": dict.fromkeys(GROUPS, 0.0), "power": dict.fromkeys(GROUPS, 0.0),
               "classes": {}}
    for name, (group, kind, area) in cells.items():
        if group not in GROUPS:
            continue
        figures["count"][group] += 1
        figures["area"][group] += area
        figures["power"][group] += power[name] * 1e3
        if group == "hold":
            figures["classes"][kind] = figures["classes"].get(kind, 0) + 1
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LABEL", "GROUPS", "POWER"),
                        help="a layout's name, its cell-group list and sign-off's power/instances.tsv for it")
    parser.add_argument("--max-hold-buffers", type=int, help="most hold buffers in the last layout")
    parser.add_argument("--power-cut", type=float, help="least cut in standard-cell power, percent, last layout against the first")
    parser.add_argument("--output", type=Path)
    options = parser.parse_args()

    try:
        layouts = [(label, measure(label, Path(groups), Path(power))) for label, groups, power in options.layout]
    except (OSError, ValueError) as error:
        print(f"cell figures: {error}")
        print("cell figures: FAIL")
        return 1

    # Tabulate every layout side by side
    labels = [label for label, _ in layouts]
    width = max(12, *(len(label) for label in labels))
    rule = "=" * 34 + "".join("  " + "=" * width for _ in labels)
    lines = [rule, f"{'figure':<34}" + "".join(f"  {label:>{width}}" for label in labels), rule]

    def row(title, values):
        lines.append(f"{title:<34}" + "".join(f"  {value:>{width}}" for value in values))

    for group in GROUPS:
        row(f"{TITLES[group]}, cells", [f"{figures['count'][group]:,}" for _, figures in layouts])
    for kind in ("macro_input", "register_func", "shift", "port"):
        row(f"hold buffers at {kind.replace('_', ' ')}", [f"{figures['classes'].get(kind, 0):,}" for _, figures in layouts])
    for group in GROUPS:
        row(f"{TITLES[group]}, um2", [f"{figures['area'][group]:,.1f}" for _, figures in layouts])
    row("standard cells, um2", [f"{sum(figures['area'].values()):,.1f}" for _, figures in layouts])
    for group in GROUPS:
        row(f"{TITLES[group]}, mW", [f"{figures['power'][group]:.3f}" for _, figures in layouts])
    row("standard cells, mW at TT", [f"{sum(figures['power'].values()):.3f}" for _, figures in layouts])
    lines.append(rule)

    # Judge the targets of the last layout
    failures = []
    first, last = layouts[0][1], layouts[-1][1]
    holds = last["count"]["hold"]
    area_first, area_last = sum(first["area"].values()), sum(last["area"].values())
    power_first, power_last = sum(first["power"].values()), sum(last["power"].values())
    cut = 100.0 * (power_first - power_last) / power_first
    lines.append("")
    lines.append(f"{labels[-1]} against {labels[0]}: {holds:,} hold buffers, standard-cell area {area_last:,.1f} um2 "
                 f"({area_last - area_first:+,.1f}), standard-cell power {power_last:.3f} mW ({-cut:+.1f}%).")
    if options.max_hold_buffers is not None and holds > options.max_hold_buffers:
        failures.append(f"{holds} hold buffers, over {options.max_hold_buffers}")
    if len(layouts) > 1 and area_last > area_first:
        failures.append(f"standard-cell area {area_last:.1f} um2, over {area_first:.1f}")
    if options.power_cut is not None and cut < options.power_cut:
        failures.append(f"standard-cell power {cut:.1f}% below {labels[0]}'s, short of {options.power_cut}%")
    text = "\n".join(lines) + "\n"
    if options.output:
        options.output.parent.mkdir(parents=True, exist_ok=True)
        options.output.write_text(text)
    print(text, end="")
    for failure in failures:
        print(f"cell figures: {failure}")
    print("cell figures: FAIL" if failures else "cell figures: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
