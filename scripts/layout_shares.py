#!/usr/bin/env python3
"""Utilization of the L and Vt shares of a scone_kdt layout."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True, help="start utilization of the L, percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target, points")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share, percent")
    rvt = parser.add_mutually_exclusive_group(required=True)
    rvt.add_argument("--min-rvt", type=float, help="least RVT share, percent, after the leakage recovery")
    rvt.add_argument("--max-rvt", type=float,
                     help="largest RVT share without the spares, percent, before the leakage recovery")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--max-hold-buffers", type=int, required=True, help="most hold-repair buffers")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of the hold-repair buffers")
    options = parser.parse_args()

    try:
        print(f"layout shares: reading {options.def_file}")
        sizes = read_lef_sizes(options.lef)
        with open(options.def_file) as handle:
            text = handle.read()
        scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

        # Core box from the rows
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                          text, re.M)
        if not rows:
            raise ValueError("no rows")
        site_height = min(int(y2) - int(y1) for (_, y1, *_), (_, y2, *_) in zip(rows, rows[1:]) if int(y2) > int(y1))
        left = min(int(x) for x, *_ in rows) / scale
        bottom = min(int(y) for _, y, *_ in rows) / scale
        right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / scale
        top = (max(int(y) for _, y, *_ in rows) + site_height) / scale
        die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
        die_left, die_bottom = min(die[0::2]) / scale, min(die[1::2]) / scale
        die_right, die_top = max(die[0::2]) / scale, max(die[1::2]) / scale

        # Notch from the hard placement blockage at a corner of the die
        count, body = section(text, "BLOCKAGES")
        notches = []
        for match in re.finditer(r"-\s+PLACEMENT\s+(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 body):
            if "SOFT" in match.group(1) or "PARTIAL" in match.group(1):
                continue
            x1, y1, x2, y2 = (int(value) / scale for value in match.groups()[1:])
            if (x1 <= die_left or x2 >= die_right) and (y1 <= die_bottom or y2 >= die_top):
                notches.append((x1, y1, x2, y2))
        if len(notches) != 1:
            raise ValueError(f"expected one hard placement blockage at a corner of the die, found {len(notches)}")
        notch = notches[0]
        overlap = max(0.0, min(right, notch[2]) - max(left, notch[0])) * max(0.0, min(top, notch[3]) - max(bottom, notch[1]))
        core_area = (right - left) * (top - bottom)
        l_area = core_area - overlap
        print(f"layout shares: core {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um, notch {notch[0]:.3f} {notch[1]:.3f} "
              f"{notch[2]:.3f} {notch[3]:.3f} um, L {l_area:.1f} um2")

        # Components
        count, body = section(text, "COMPONENTS")
        components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)
        if len(components) != count:
            raise ValueError(f"COMPONENTS declares {count}, parsed {len(components)}")
    except (OSError, ValueError, AttributeError) as error:
        print(f"layout shares: cannot read the layout: {error}")
        print("layout shares: FAIL")
        return 1

    # Area of cells, taps and macros
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    flavors = Counter()
    spare_flavors = Counter()
    spare_area = 0.0
    hold_buffers = 0
    unknown = set()
    skipped = 0
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if PHYSICAL_ONLY.match(master):
            skipped += 1
            continue
        if TAP.match(master):
            area["taps"] += sizes[master]
            continue
        if name.lstrip("\\").startswith(options.hold_prefix):
            hold_buffers += 1
        flavor = FLAVOR.search(master)
        if flavor:
            area["cells"] += sizes[master]
            flavors[flavor.group(1)] += 1
            if name.lstrip("\\").startswith(options.spare_prefix):
                spare_flavors[flavor.group(1)] += 1
                spare_area += sizes[master]
        else:
            area["macros"] += sizes[master]
    if unknown:
        print(f"layout shares: no LEF size for {' '.join(sorted(unknown))}")
        print("layout shares: FAIL")
        return 1

    failures = []
    used = sum(area.values())
    utilization = 100.0 * used / l_area
    print(f"layout shares: {area['cells']:.1f} um2 of cells, {area['taps']:.1f} of taps, {area['macros']:.1f} of macros, "
          f"{skipped} fillers and decaps left out")
    print(f"layout shares: {sum(spare_flavors.values())} spare and spare tie cells, {spare_area:.1f} um2 of the cells")
    for label, figure in (("with spares", utilization), ("without spares", 100.0 * (used - spare_area) / l_area)):
        verdict = abs(figure - options.target) <= options.tolerance
        print(f"layout shares: utilization of the L {label} {figure:.1f} % (start figure {options.target:g} % "
              f"+/- {options.tolerance:g} points): {'PASS' if verdict else 'FAIL'}")
        if not verdict:
            failures.append(f"utilization {label}")

    # Vt shares over standard cells, with the spares and without them
    # The spares' flavors are set by their plan, so a bound on RVT before the
    # recovery applies to the cells without them.
    if sum(flavors.values()) == 0:
        print("layout shares: no standard cells found")
        print("layout shares: FAIL")
        return 1
    without = flavors - spare_flavors
    print(f"{'Vt':>6} {'cells':>7} {'share':>7} {'no spares':>10} {'share':>7}")
    counts = {"with spares": flavors, "without spares": without}
    shares = {}
    for label, counter in counts.items():
        total = sum(counter.values())
        shares[label] = {flavor: 100.0 * counter[flavor] / total for flavor in FLAVOR_NAMES}
    for flavor, name in FLAVOR_NAMES.items():
        print(f"{name:>6} {flavors[flavor]:>7} {shares['with spares'][flavor]:>6.1f}% "
              f"{without[flavor]:>10} {shares['without spares'][flavor]:>6.1f}%")
    print(f"{'total':>6} {sum(flavors.values()):>7} {'':>7} {sum(without.values()):>10}")
    for label, share in shares.items():
        verdict = share["SL"] <= options.max_slvt
        print(f"layout shares: SLVT {share['SL']:.1f} % of cells {label} (at most {options.max_slvt:g} %): "
              f"{'PASS' if verdict else 'FAIL'}")
        if not verdict:
            failures.append(f"SLVT share {label}")
        if options.min_rvt is not None:
            verdict = share["R"] >= options.min_rvt
            bound = f"at least {options.min_rvt:g} %"
        elif label == "without spares":
            verdict = share["R"] <= options.max_rvt
            bound = f"at most {options.max_rvt:g} %"
        else:
            print(f"layout shares: RVT {share['R']:.1f} % of cells {label} (the spares' own plan)")
            continue
        print(f"layout shares: RVT {share['R']:.1f} % of cells {label} ({bound}): {'PASS' if verdict else 'FAIL'}")
        if not verdict:
            failures.append(f"RVT share {label}")

    # Hold-repair buffers
    verdict = hold_buffers <= options.max_hold_buffers
    print(f"layout shares: {hold_buffers} hold-repair buffers (at most {options.max_hold_buffers}): {'PASS' if verdict else 'FAIL'}")
    if not verdict:
        failures.append("hold-repair buffers")

    print(f"layout shares: {'FAIL (' + ', '.join(failures) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
