#!/usr/bin/env python3
"""What a functional ECO changed: cells by unit, and routed wire by layer."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

POINT_RE = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("hold"):
        return "hold buffers"
    parts = name.split(".")
    if parts[0] in ("u_core", "u_ring") and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:2]))
    return parts[0] if len(parts) > 1 else "top"


def read_wires(path):
    """Length of routed wire per net and layer, in DEF units, from the NETS section."""
    wires = {}
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
                wires[net] = Counter()
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)(.*)", stripped)
            if match is None or net is None:
                continue
            layer, rest = match.groups()
            last = None
            for x, y in POINT_RE.findall(rest):
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                wires[net][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    if not wires:
        sys.exit(f"eco cost: no routed nets in {path}")
    return wires


def read_fill(path):
    """Master and place of every fill cell, from the COMPONENTS section."""
    fill = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (FILLER_\S+) (\S+) .*?\( (\d+) (\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                fill[name] = (master, x, y, orient)
    return fill


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--changes", required=True, help="reports/eco_changes.txt of the ECO stage")
    parser.add_argument("--patch", required=True, help="patch.tcl of the ECO stage")
    parser.add_argument("--signoff", help="sign-off output folder of the ECO layout")
    parser.add_argument("--registers", help="registers whose paths the ECO made, one instance name a line")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Cells added and removed, by unit
    sources = dict(re.findall(r"\{(eco_cell_\d+) \S+ \{.*?\} \{(.*?)\}\}", open(options.patch).read()))
    added = Counter()
    flops = Counter()
    removed = Counter()
    hold_buffers = 0
    with open(options.changes) as changes:
        for line in changes:
            words = line.split()
            if not words or words[0] == "stitched":
                continue
            kind, name, master = words[:3]
            if kind == "added":
                unit = unit_of(sources.get(name, name))
                added[unit] += 1
                if master.startswith("SDFH"):
                    flops[unit] += 1
                if master.startswith("HB"):
                    hold_buffers += 1
            elif kind == "removed":
                removed[unit_of(name)] += 1
            else:
                sys.exit(f"eco cost: cannot read line {line.strip()!r}")
    if not added:
        sys.exit("eco cost: the change list adds no cell")

    # Routed wire, net by net
    print(f"eco cost: reading {options.start}")
    start = read_wires(options.start)
    print(f"eco cost: reading {options.final}")
    final = read_wires(options.final)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(options.final).read(200000), re.M)
    if units is None:
        sys.exit(f"eco cost: {options.final} gives no distance units")
    scale = float(units.group(1))
    total_start = Counter()
    total_final = Counter()
    changed_nets = 0
    changed_length = Counter()
    for net in set(start) | set(final):
        before = start.get(net, Counter())
        after = final.get(net, Counter())
        total_start.update(before)
        total_final.update(after)
        if before != after:
            changed_nets += 1
            for layer in set(before) | set(after):
                changed_length[layer] += after.get(layer, 0)

    # Fill kept as it was
    start_fill = read_fill(options.start)
    final_fill = read_fill(options.final)
    if not start_fill:
        sys.exit(f"eco cost: no fill cells in {options.start}")
    kept_fill = sum(1 for name, entry in final_fill.items() if start_fill.get(name) == entry)
    flavors = Counter(master.rsplit("_", 1)[-1] for master, *_ in final_fill.values())
    start_flavors = Counter(master.rsplit("_", 1)[-1] for master, *_ in start_fill.values())

    lines = ["Cells added and removed by the ECO, by unit", ""]
    lines.append(f"{'unit':32s} {'added':>6s} {'flops':>6s} {'removed':>8s}")
    for unit in sorted(set(added) | set(removed)):
        lines.append(f"{unit:32s} {added[unit]:6d} {flops[unit]:6d} {removed[unit]:8d}")
    lines.append(f"{'all':32s} {sum(added.values()):6d} {sum(flops.values()):6d} {sum(removed.values()):8d}")
    lines.append(f"hold buffers among the added cells: {hold_buffers}")
    lines.append("")
    lines.append("Routed signal wire by layer, um (nets whose wires differ from the start's)")
    lines.append("")
    lines.append(f"{'layer':6s} {'start':>12s} {'final':>12s} {'change':>10s} {'changed nets':>13s}")
    for layer in sorted(set(total_start) | set(total_final)):
        lines.append(f"{layer:6s} {total_start[layer] / scale:12.1f} {total_final[layer] / scale:12.1f} "
                     f"{(total_final[layer] - total_start[layer]) / scale:10.1f} {changed_length[layer] / scale:13.1f}")
    all_start = sum(total_start.values()) / scale
    all_final = sum(total_final.values()) / scale
    all_changed = sum(changed_length.values()) / scale
    lines.append(f"{'all':6s} {all_start:12.1f} {all_final:12.1f} {all_final - all_start:10.1f} {all_changed:13.1f}")
    lines.append(f"nets whose wires differ: {changed_nets}, holding {all_changed:.1f} um "
                 f"({100.0 * all_changed / all_final:.2f}% of the final wire)")
    lines.append("")
    lines.append(f"fill cells: {len(start_fill)} in the start, {len(final_fill)} in the ECO layout, "
                 f"{kept_fill} kept with their name, master and place")
    lines.append("fill flavors, start: " + ", ".join(f"{k} {v}" for k, v in sorted(start_flavors.items()))
                 + "; ECO: " + ", ".join(f"{k} {v}" for k, v in sorted(flavors.items())))
    # Worst sign-off slack on the paths that start or end at the ECO's registers
    if options.signoff and options.registers:
        registers = {line.strip() for line in open(options.registers) if line.strip()}
        lines.append("")
        lines.append("Worst sign-off slack on paths from or to the new and changed registers, ps")
        lines.append("")
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                path = os.path.join(options.signoff, "timing", mode, corner, "sta.tsv")
                if not os.path.exists(path):
                    continue
                worst = {"max": None, "min": None}
                with open(path) as handle:
                    for line in handle:
                        fields = line.rstrip("\n").split("\t")
                        if fields[0] != "slack" or len(fields) != 7:
                            continue
                        ends = {fields[5].rsplit("/", 1)[0], fields[6].rsplit("/", 1)[0]}
                        if ends & registers:
                            value = float(fields[4]) * 1000.0
                            if worst[fields[1]] is None or value < worst[fields[1]][0]:
                                worst[fields[1]] = (value, fields[5])
                if worst["max"] is None and worst["min"] is None:
                    sys.exit(f"eco cost: {path} has no path of the listed registers")
                for kind, label in (("max", "setup"), ("min", "hold")):
                    if worst[kind] is not None:
                        lines.append(f"{mode} {corner} {label}: {worst[kind][0]:+.1f} at {worst[kind][1]}")
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
