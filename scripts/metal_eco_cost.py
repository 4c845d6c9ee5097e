#!/usr/bin/env python3
"""Cost of a metal-only change against its start layout."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_c(\d+)_(\w+?)_(\d+)$")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}


def read_def(path):
    """Return the units, the instances with their masters and each net's pins and wires."""
    print(f"metal eco cost: reading {path}", flush=True)
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"metal eco cost: cannot read {path}: {error}")
    units = None
    masters = {}
    nets = {}
    section = None
    current = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                current = None
            elif section == "components" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    current = {"pins": set(), "wires": []}
                    nets[name] = current
                    words = words[2:]
                if current is None:
                    continue
                text = " ".join(words)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                    if not re.fullmatch(r"-?\d+|\*", inst):
                        current["pins"].add((inst.replace("\\", ""), pin))
                if "ROUTED" in words or words[0] == "NEW":
                    current["wires"].append(" ".join(words).rstrip(" ;"))
    if units is None or not masters or not nets:
        sys.exit(f"metal eco cost: {path} has no units, components or nets")
    return units, masters, nets


def wire_by_layer(wires, units):
    """Sum the routed length of each layer, in um, and count the vias."""
    lengths = Counter()
    vias = Counter()
    for wire in wires:
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)$", wire)
        if not match:
            continue
        layer, rest = match.groups()
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
        tail = re.sub(r"\([^)]*\)", " ", rest).split()
        for word in tail:
            if word.upper().startswith("VIA") or "via" in word.lower():
                vias[word] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--changed", required=True, help="DEF of the changed layout")
    parser.add_argument("--changes", required=True, help="the stage's report of used spares and slacks")
    parser.add_argument("--clusters", default="", help="clusters whose free spares are listed, such as 0,1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, start_masters, start_nets = read_def(args.start)
    changed_units, masters, nets = read_def(args.changed)
    if changed_units != units:
        sys.exit("metal eco cost: the two layouts have different units")

    # Spares used by the change, from the stage's report
    try:
        report = open(args.changes).read().splitlines()
    except OSError as error:
        sys.exit(f"metal eco cost: cannot read {args.changes}: {error}")
    used = [line.split()[1] for line in report if line.startswith("used ")]
    if not used:
        sys.exit(f"metal eco cost: {args.changes} lists no used spare")
    holds = [line for line in report if line.startswith("hold ")]
    slacks = [line.split() for line in report if line.startswith("slack ")]
    first_slacks = {words[1]: words for words in (line.split() for line in report if line.startswith("first "))}

    # Spares of the changed layout that drive something
    driving = set()
    for net in nets.values():
        if len(net["pins"]) > 1:
            for inst, pin in net["pins"]:
                if pin in OUTPUT_PINS:
                    driving.add(inst)
    for name in used:
        if name not in driving:
            sys.exit(f"metal eco cost: {name} is listed as used but drives nothing")

    out = []
    out.append("Spares used, by cell and cluster")
    table = defaultdict(Counter)
    for name in used:
        match = SPARE.match(name)
        if not match:
            sys.exit(f"metal eco cost: {name} is no spare")
        table[re.sub(r"_ASAP7_75t_\w+$", "", masters[name])][int(match.group(1))] += 1
    for cell in sorted(table):
        clusters = ", ".join(f"c{cluster}: {count}" for cluster, count in sorted(table[cell].items()))
        out.append(f"  {cell:<10} {sum(table[cell].values()):>3}  {clusters}")
    out.append(f"  {'total':<10} {len(used):>3}")

    # Free spares left in the named clusters
    if args.clusters:
        for cluster in [int(word) for word in args.clusters.split(",")]:
            free = Counter()
            total = Counter()
            for name, master in masters.items():
                match = SPARE.match(name)
                if not match or int(match.group(1)) != cluster or match.group(2) == "tie":
                    continue
                cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
                total[cell] += 1
                if name not in driving:
                    free[cell] += 1
            if not total:
                sys.exit(f"metal eco cost: cluster {cluster} has no spares")
            out.append(f"Free spares of cluster c{cluster}: {sum(free.values())} of {sum(total.values())}")
            for cell in sorted(total):
                out.append(f"  {cell:<10} {free[cell]:>2} of {total[cell]}")

    # Cells that the change added, removed or changed, which a metal-only change must not
    added = sorted(set(masters) - set(start_masters))
    removed = sorted(set(start_masters) - set(masters))
    resized = sorted(name for name in masters if name in start_masters and masters[name] != start_masters[name])
    out.append(f"Cells added {len(added)}, removed {len(removed)}, changed master {len(resized)}")

    # Nets whose wires changed, and their wire by layer
    rerouted = sorted(name for name in nets if name in start_nets and nets[name]["wires"] != start_nets[name]["wires"])
    new_nets = sorted(name for name in nets if name not in start_nets)
    gone = sorted(name for name in start_nets if name not in nets)
    out.append(f"Nets rerouted {len(rerouted)}, new {len(new_nets)}, removed {len(gone)}")
    before = Counter()
    after = Counter()
    before_vias = Counter()
    after_vias = Counter()
    for name in rerouted + new_nets:
        lengths, vias = wire_by_layer(nets[name]["wires"], units)
        after.update(lengths)
        after_vias.update(vias)
        if name in start_nets:
            lengths, vias = wire_by_layer(start_nets[name]["wires"], units)
            before.update(lengths)
            before_vias.update(vias)
    out.append("Wire of the rerouted and new nets by layer, um")
    out.append(f"  {'layer':<6} {'before':>9} {'after':>9} {'change':>9}")
    for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
        out.append(f"  {layer:<6} {before[layer]:>9.1f} {after[layer]:>9.1f} {after[layer] - before[layer]:>+9.1f}")
    out.append(f"  {'total':<6} {sum(before.values()):>9.1f} {sum(after.values()):>9.1f} "
               f"{sum(after.values()) - sum(before.values()):>+9.1f}")
    out.append(f"  vias {sum(before_vias.values())} before, {sum(after_vias.values())} after")

    # Slack on the changed pins after routing and after the hold repair
    out.append(f"Hold fixes: {len(holds)}")
    for line in holds:
        out.append("  " + line[5:])
    out.append("Slack on the changed pins, ps (setup at SS, hold at FF)")
    out.append(f"  {'pin':<56} {'setup':>8} {'hold routed':>11} {'hold final':>10}")
    for words in slacks:
        pin, setup, hold = words[1], words[3], words[5]
        first = first_slacks.get(pin)
        out.append(f"  {pin:<56} {setup:>8} {first[5] if first else 'new':>11} {hold:>10}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    if added or removed or resized:
        sys.exit("metal eco cost: the change added, removed or changed cells")


if __name__ == "__main__":
    main()
