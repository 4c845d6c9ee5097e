#!/usr/bin/env python3
"""Hand-off views of one release against an earlier release's.

The abstract's size and pins must be equal; its obstructions, which follow the block's own
wires and cells, and the Liberty tables are listed where they differ, each compared at the later
table's index points with the earlier table interpolated there. For a layout in a new
outline (--new-outline) only the port list must be equal, and the size and every pin's edge and
place are listed against the earlier release's."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from read_views import ViewError, read_lef_abstract, read_liberty  # noqa: E402

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def table_grid(table, templates):
    """A table's variables, index points and values, with its template's indices where it has none."""
    template = templates.get(table.args[0]) if table.args else None
    variables, indices = [], []
    for number in (1, 2):
        points = table.attributes.get(f"index_{number}")
        if points is None and template is not None:
            points = template.attributes.get(f"index_{number}")
        if points is None:
            break
        variable = template.attributes.get(f"variable_{number}") if template is not None else f"index_{number}"
        variables.append(variable)
        indices.append(numbers(points[0]))
    rows = [numbers(row) for row in table.attributes.get("values", [])]
    return tuple(variables), indices, rows


def interpolate(points, values, x):
    """Linear interpolation on one index, extrapolated past its ends as Liberty readers do."""
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def value_at(grid, point):
    variables, indices, rows = grid
    if len(indices) == 2:
        column = [interpolate(indices[1], row, point[1]) for row in rows]
        return interpolate(indices[0], column, point[0])
    if len(indices) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(indices[0], flat, point[0])
    return rows[0][0]


def grid_points(grid):
    variables, indices, rows = grid
    if len(indices) == 2:
        return [((a, b), rows[i][j]) for i, a in enumerate(indices[0]) for j, b in enumerate(indices[1])]
    if len(indices) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return [((a,), flat[i]) for i, a in enumerate(indices[0])]
    return [((), rows[0][0])]


def arc_tables(pin, templates):
    """Every table of a pin's timing groups, keyed by related pin, timing type and table."""
    tables = {}
    for timing in pin.groups("timing"):
        key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
        for table in timing.children:
            if table.kind in TABLES:
                tables[key + (table.kind,)] = table_grid(table, templates)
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


def compare_ports(earlier, later):
    """Port names, directions and uses, which a new outline must keep."""
    differences = []
    earlier_pins, later_pins = earlier[1], later[1]
    for name in sorted(set(earlier_pins) | set(later_pins)):
        if name not in later_pins:
            differences.append(f"port {name} is gone")
        elif name not in earlier_pins:
            differences.append(f"port {name} is new")
        elif (earlier_pins[name]["direction"], earlier_pins[name]["use"]) != (later_pins[name]["direction"], later_pins[name]["use"]):
            differences.append(f"port {name} differs in direction or use")
    return differences


def pin_places(abstract):
    """Each signal pin's edge, its place along that edge from the west or south end, and its layer."""
    width, height = abstract[0]["size"]
    places = {}
    for name, pin in abstract[1].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise ViewError(f"pin {name} has no shape")
        layer, rect = pin["shapes"][0]
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        places[name] = (edge, x if edge in ("north", "south") else y, layer)
    return places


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
    parser.add_argument("--new-outline", action="store_true",
                        help="the later layout has a new outline: list its size and pins, and keep only the port list")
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
    pin_lines = []
    if options.new_outline:
        port_differences = compare_ports(earlier_lef, later_lef)
        if port_differences:
            failed = True
            lines += [f"FAIL: abstract: {difference}" for difference in port_differences]
        else:
            lines.append(f"abstract: {len(later_lef[1])} ports with equal names, directions and uses")
        earlier_size, later_size = earlier_lef[0]["size"], later_lef[0]["size"]
        lines.append(f"abstract: size {later_size[0]:.3f} x {later_size[1]:.3f} um against {earlier_size[0]:.3f} x "
                     f"{earlier_size[1]:.3f} um")
        try:
            earlier_places, later_places = pin_places(earlier_lef), pin_places(later_lef)
        except ViewError as error:
            print(f"compare views: {error}")
            print("compare views: FAIL")
            return 1
        edges = sorted({place[0] for place in later_places.values()})
        for edge in edges:
            names = [name for name, place in later_places.items() if place[0] == edge]
            lines.append(f"abstract: {len(names)} pins on the {edge} edge")
        pin_lines = ["", "Pins, later against earlier: edge, place along the edge from its west or south end (um), layer", ""]
        for name in sorted(later_places, key=lambda item: (later_places[item][0], later_places[item][1])):
            edge, place, layer = later_places[name]
            before = earlier_places.get(name)
            earlier_text = f"{before[0]:<5} {before[1]:8.3f} {before[2]}" if before else "none"
            pin_lines.append(f"pin {name:<20} {edge:<5} {place:8.3f} {layer}   was {earlier_text}")
    else:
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
            _, earlier_pins, earlier_templates = read_liberty(options.earlier / view)
            _, later_pins, later_templates = read_liberty(options.later / view)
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
            before_tables = arc_tables(earlier_pins[name], earlier_templates)
            after_tables = arc_tables(later_pins[name], later_templates)
            arcs += len(after_tables)
            for key in sorted(set(before_tables) | set(after_tables)):
                if key not in before_tables or key not in after_tables:
                    failed = True
                    changed.append((name, " ".join(key), "arc only in " + ("this" if key in after_tables else "the earlier")
                                    + " view", None))
                    continue
                # Compare at the later table's points, the earlier table interpolated there
                before, after = before_tables[key], after_tables[key]
                if before[0] != after[0]:
                    changed.append((name, " ".join(key), "tables indexed by other variables", None))
                    continue
                shifts = [value - value_at(before, point) for point, value in grid_points(after)]
                worst = max((abs(shift) for shift in shifts), default=0.0)
                if worst > options.tolerance:
                    shift = max(shifts, key=abs)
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
    options.output.write_text("\n".join(lines + pin_lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
