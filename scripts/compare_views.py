#!/usr/bin/env python3
"""Hand-off views of one release against an earlier release's.

The abstract's size and pins must be equal; its obstructions, which follow the block's own
wires and cells, and the Liberty tables are listed where they differ."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from read_views import ViewError, read_lef_abstract, read_liberty  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def table_values(table):
    values = []
    for row in table.attributes.get("values", []):
        values += [float(value) for value in row.split(",") if value.strip()]
    return values


def arc_tables(pin):
    """Every table of a pin's timing groups, keyed by related pin, timing type and table."""
    tables = {}
    for timing in pin.groups("timing"):
        key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
        for table in timing.children:
            if table.kind in TABLES:
                tables[key + (table.kind,)] = table_values(table)
    return tables


def compare_lef(earlier, later):
    differences = []
    if earlier[0] != later[0]:
        differences.append(f"macro {earlier[0]} against {later[0]}")
    earlier_pins, later_pins = earlier[1], later[1]
    for name in sorted(set(earlier_pins) | set(later_pins)):
        if name not in later_pins:
            differences.append(f"pin {name} is gone")
        elif name not in earlier_pins:
            differences.append(f"pin {name} is new")
        elif earlier_pins[name] != later_pins[name]:
            differences.append(f"pin {name} differs in direction, use or shapes")
    return differences


def compare_obstructions(earlier, later):
    """Obstruction rectangles gone and new, layer by layer."""
    changes = []
    for layer in sorted(set(earlier[2]) | set(later[2])):
        before = set(earlier[2].get(layer, []))
        after = set(later[2].get(layer, []))
        if before != after:
            changes.append(f"{layer} {len(before - after)} gone, {len(after - before)} new of {len(after)}")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--earlier", required=True, type=Path, help="hand-off folder of the earlier release")
    parser.add_argument("--later", required=True, type=Path, help="hand-off folder of this release")
    parser.add_argument("--views", nargs="+", required=True, help="Liberty views to compare, by file name")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest table change reported as equal (ps or fF)")
    parser.add_argument("--limit", type=int, default=40, help="changed tables listed per view, largest first")
    parser.add_argument("--output", required=True, type=Path)
    options = parser.parse_args()

    lines = []
    failed = False

    # Compare the abstracts
    try:
        earlier_lef = read_lef_abstract(options.earlier / "scone_kdt.lef")
        later_lef = read_lef_abstract(options.later / "scone_kdt.lef")
    except (OSError, ViewError) as error:
        print(f"compare views: cannot read the abstracts: {error}")
        print("compare views: FAIL")
        return 1
    lef_differences = compare_lef(earlier_lef, later_lef)
    if lef_differences:
        failed = True
        lines += [f"FAIL: abstract: {difference}" for difference in lef_differences]
    else:
        lines.append(f"abstract: size and {len(later_lef[1])} pins with their shapes unchanged")
    obstruction_changes = compare_obstructions(earlier_lef, later_lef)
    if obstruction_changes:
        lines.append("abstract: obstructions differ on " + "; ".join(obstruction_changes))
    else:
        lines.append("abstract: obstructions unchanged")

    # Compare each timing view, pin by pin and arc by arc
    for view in options.views:
        try:
            _, earlier_pins, _ = read_liberty(options.earlier / view)
            _, later_pins, _ = read_liberty(options.later / view)
        except (OSError, ViewError) as error:
            print(f"compare views: cannot read {view}: {error}")
            print("compare views: FAIL")
            return 1
        if set(earlier_pins) != set(later_pins):
            failed = True
            lines.append(f"FAIL: {view}: pins differ: {sorted(set(earlier_pins) ^ set(later_pins))[:5]}")
            continue
        changed = []
        arcs = 0
        for name in sorted(earlier_pins):
            for attribute in ("direction", "capacitance"):
                before = earlier_pins[name].attributes.get(attribute)
                after = later_pins[name].attributes.get(attribute)
                if before != after:
                    if attribute == "capacitance" and abs(float(before) - float(after)) <= options.tolerance:
                        continue
                    changed.append((name, attribute, f"{before} to {after}", None))
            before_tables = arc_tables(earlier_pins[name])
            after_tables = arc_tables(later_pins[name])
            arcs += len(after_tables)
            for key in sorted(set(before_tables) | set(after_tables)):
                if key not in before_tables or key not in after_tables:
                    failed = True
                    changed.append((name, " ".join(key), "arc only in " + ("this" if key in after_tables else "the earlier")
                                    + " view", None))
                    continue
                before, after = before_tables[key], after_tables[key]
                if len(before) != len(after):
                    changed.append((name, " ".join(key), "table size differs", None))
                    continue
                worst = max((abs(a - b) for a, b in zip(before, after)), default=0.0)
                if worst > options.tolerance:
                    shift = max((b - a for a, b in zip(before, after)), key=abs)
                    changed.append((name, " ".join(key), f"changes by up to {shift:+.2f}", worst))
        lines.append(f"{view}: {len(later_pins)} pins, {arcs} tables, {len(changed)} differ by more than "
                     f"{options.tolerance} ps or fF")
        buses = {}
        for name, _, _, worst in changed:
            bus = name.split("[")[0]
            count, largest = buses.get(bus, (0, 0.0))
            buses[bus] = (count + 1, max(largest, worst or 0.0))
        if buses:
            lines.append("  by port: " + ", ".join(f"{bus} {count} (up to {largest:.1f})"
                                                   for bus, (count, largest) in sorted(buses.items())))
        for name, what, text, _ in sorted(changed, key=lambda item: -(item[3] or 0.0))[:options.limit]:
            lines.append(f"  {name}: {what}: {text}")
        if len(changed) > options.limit:
            lines.append(f"  and {len(changed) - options.limit} more")

    lines.append("compare views: " + ("FAIL" if failed else "PASS"))
    options.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
