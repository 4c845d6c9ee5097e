#!/usr/bin/env python3
"""Spare cells of a scone_kdt layout: population, area, power and reach."""

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

FLAVOR = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", text, re.M)]
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match or not rows:
        raise ValueError("no COMPONENTS section or no rows")
    components = []
    for item in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", match.group(2), re.S | re.M):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item.group(3))
        if not place:
            raise ValueError(f"{item.group(1)} is not placed")
        components.append((item.group(1).replace("\\", ""), item.group(2),
                           int(place.group(2)) / scale, int(place.group(3)) / scale))
    if len(components) != int(match.group(1)):
        raise ValueError(f"COMPONENTS declares {match.group(1)}, parsed {len(components)}")
    return rows, components


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["instance", "cell"] or "leakage_w" not in header or "total_w\n" not in header:
            raise ValueError(f"{path}: unexpected header")
        leakage_at = header.index("leakage_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = (float(fields[leakage_at]), float(fields[-1]))
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", help="sign-off's power by instance (instances.tsv)")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along each row, um")
    parser.add_argument("--near", nargs="*", default=[],
                        help="instances (exact names) from which to give the nearest spare of each kind")
    parser.add_argument("--output", help="write the tables here as well")
    options = parser.parse_args()

    lines = []

    def say(text):
        print(f"spare report: {text}" if not text.startswith(" ") else text)
        lines.append(text)

    try:
        sizes = read_lef_sizes(options.lef)
        rows, components = read_def(options.def_file)
        power = read_power(options.power) if options.power else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare report: cannot read the inputs: {error}")
        print("spare report: FAIL")
        return 1

    # Population, area and share of the placed cells
    cells = [item for item in components if FLAVOR.match(item[1]) and not PHYSICAL_ONLY.match(item[1])]
    spares = [item for item in cells if item[0].startswith(options.prefix)]
    if not spares:
        print("spare report: no spare cells found")
        print("spare report: FAIL")
        return 1
    missing = sorted({item[1] for item in cells if item[1] not in sizes})
    if missing:
        print(f"spare report: no LEF size for {' '.join(missing)}")
        print("spare report: FAIL")
        return 1
    area = sum(sizes[item[1]][0] * sizes[item[1]][1] for item in cells)
    spare_area = sum(sizes[item[1]][0] * sizes[item[1]][1] for item in spares)
    clusters = {re.match(rf"{options.prefix}(c\d+)_", item[0]).group(1) for item in spares}
    ties = [item for item in spares if "_tie_" in item[0]]
    say(f"{len(clusters)} clusters, {len(spares) - len(ties)} spares and {len(ties)} tie cells, "
        f"{len(spares)} of {len(cells)} placed cells ({100.0 * len(spares) / len(cells):.2f} %)")
    say(f"{spare_area:.1f} um2 of {area:.1f} um2 of cell area ({100.0 * spare_area / area:.2f} %)")

    # Power, from sign-off's figures by instance
    if power is not None:
        absent = [item[0] for item in cells if item[0] not in power]
        if absent:
            print(f"spare report: {len(absent)} cells have no power figure, first {absent[0]}")
            print("spare report: FAIL")
            return 1
        leakage = sum(power[item[0]][0] for item in cells)
        total = sum(power[item[0]][1] for item in cells)
        spare_leakage = sum(power[item[0]][0] for item in spares)
        spare_total = sum(power[item[0]][1] for item in spares)
        say(f"standard-cell power {1e3 * total:.3f} mW with spares, {1e3 * (total - spare_total):.3f} mW without")
        say(f"standard-cell leakage {1e6 * leakage:.1f} uW with spares, {1e6 * (leakage - spare_leakage):.1f} uW "
            f"without, {1e6 * spare_leakage:.2f} uW in the spares")

    # Reach: the farthest point of any row from the nearest spare of each kind
    kinds = defaultdict(list)
    for name, master, x, y in spares:
        base, flavor = FLAVOR.match(master).groups()
        width, height = sizes[master]
        kinds[(base, flavor)].append((x + width / 2, y + height / 2))
    samples = []
    for x, y, length in rows:
        for offset in numpy.arange(0.0, length + 1e-9, options.step):
            samples.append((x + offset, y))
    samples = numpy.array(samples)
    counts = Counter(FLAVOR.match(item[1]).groups() for item in spares)
    say("")
    def farthest(places):
        nearest = numpy.full(len(samples), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.abs(samples[:, 0] - place[0]) + numpy.abs(samples[:, 1] - place[1]))
        return nearest.max()

    say(f"  {'cell':<10} {'flavor':<6} {'count':>6} {'farthest row point (um)':>24}")
    for base in sorted({base for base, _ in kinds}):
        flavors = sorted(flavor for kind_base, flavor in kinds if kind_base == base)
        if len(flavors) > 1:
            places = [place for flavor in flavors for place in kinds[(base, flavor)]]
            say(f"  {base:<10} {'any':<6} {len(places):>6} {farthest(places):>24.1f}")
        for flavor in flavors:
            say(f"  {base:<10} {flavor:<6} {counts[(base, flavor)]:>6} {farthest(kinds[(base, flavor)]):>24.1f}")

    # Nearest spare of each kind from named cells, such as a register that a change would touch
    places = {name: (x, y) for name, _, x, y in components}
    for name in options.near:
        if name not in places:
            print(f"spare report: no instance {name}")
            print("spare report: FAIL")
            return 1
        x, y = places[name]
        say("")
        say(f"nearest spares from {name} at ({x:.1f}, {y:.1f}) um")
        say(f"  {'cell':<10} {'flavor':<6} {'distance (um)':>14}")
        for base, flavor in sorted(kinds):
            distance = min(abs(x - place[0]) + abs(y - place[1]) for place in kinds[(base, flavor)])
            say(f"  {base:<10} {flavor:<6} {distance:>14.1f}")

    if options.output:
        with open(options.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("spare report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
