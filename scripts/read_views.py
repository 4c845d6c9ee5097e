#!/usr/bin/env python3
"""Read back the hand-off views of scone_kdt."""

import argparse
import re
import sys
from collections import defaultdict

CLOCK = "clk"
OUTPUT_PIN = "res_valid"
INPUT_BUS = "req_data"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
TEST_CONTROLS = ("scan_en", "test_mode")


class ViewError(Exception):
    pass


# LEF

def read_lef_abstract(path):
    macro = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = {"name": words[1]}
            elif words[0] == "SIZE" and macro is not None and "size" not in macro:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obstructions[layer].append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    if macro is None or "size" not in macro:
        raise ViewError(f"{path}: no MACRO with a SIZE")
    return macro, pins, obstructions


def read_routing_layers(path):
    layers = []
    name = None
    in_properties = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                in_properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                in_properties = False
            elif in_properties:
                continue
            elif len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
                if words[1] == "ROUTING" and name not in layers:
                    layers.append(name)
            elif len(words) == 2 and words[0] == "END" and words[1] == name:
                name = None
    if not layers:
        raise ViewError(f"{path}: no routing layers")
    return layers


# DEF: the die and the hard placement blockage at one of its corners

def read_notch(path):
    units = None
    die = None
    blockages = []
    in_blockages = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            if re.match(r"\s*BLOCKAGES\b", line):
                in_blockages = True
                continue
            if in_blockages:
                if re.match(r"\s*END\s+BLOCKAGES", line):
                    break
                statement += " " + line
                if ";" in statement:
                    if re.search(r"-\s+PLACEMENT\b", statement) and not re.search(r"\+\s+(SOFT|PARTIAL)", statement):
                        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                            blockages.append(tuple(int(value) for value in rect))
                    statement = ""
            if re.match(r"\s*(NETS|SPECIALNETS)\b", line):
                break
    if units is None or die is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    corner = [rect for rect in blockages
              if (rect[0] == die[0] or rect[2] == die[2]) and (rect[1] == die[1] or rect[3] == die[3])]
    if len(corner) != 1:
        raise ViewError(f"{path}: {len(corner)} hard placement blockages reach a corner of the die")
    return tuple(value / units for value in corner[0])


def covered_share(rects, area):
    left, bottom, right, top = area
    clipped = []
    for rect in rects:
        box = (max(rect[0], left), max(rect[1], bottom), min(rect[2], right), min(rect[3], top))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    covered = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in clipped):
                covered += (x1 - x0) * (y1 - y0)
    return covered / ((right - left) * (top - bottom)), len(clipped)


def whole(rect, area, tolerance=0.0005):
    return (rect[0] <= area[0] + tolerance and rect[1] <= area[1] + tolerance
            and rect[2] >= area[2] - tolerance and rect[3] >= area[3] - tolerance)


def pin_edge(shapes, size, tolerance=0.0005):
    width, height = size
    edges = set()
    for _, (left, bottom, right, top) in shapes:
        if left <= tolerance:
            edges.add("west")
        if right >= width - tolerance:
            edges.add("east")
        if bottom <= tolerance:
            edges.add("south")
        if top >= height - tolerance:
            edges.add("north")
    return "/".join(sorted(edges)) or "inside"


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"unreadable Liberty text at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def parse_statements(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            group.attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            args = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                group.children.append(child)
                position = parse_statements(tokens, position + 1, child)
            else:
                group.attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ViewError(f"unexpected Liberty token {tokens[position]!r} after {name}")
    return position


def read_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    top = Group("file", [])
    parse_statements(tokens, 0, top)
    libraries = top.groups("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells")
    templates = {template.args[0]: template for template in library.groups("lu_table_template")}
    pins = {}
    for child in cells[0].children:
        if child.kind == "pin":
            pins[child.args[0]] = child
        elif child.kind == "bus":
            for pin in child.groups("pin"):
                pins[pin.args[0]] = pin
    return library, pins, templates


def first_value(table, templates):
    rows = table.attributes.get("values")
    if not rows:
        raise ViewError(f"table {table.kind} has no values")
    value = float(rows[0].split(",")[0])
    template = templates.get(table.args[0])
    index = []
    if template is not None:
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            points = template.attributes.get(f"index_{number}")
            if variable and points:
                index.append((variable, float(points[0].split(",")[0])))
    return value, index


def arcs(pin, timing_type, tables, templates, clocks=(CLOCK,)):
    found = []
    for timing in pin.groups("timing"):
        if timing.attributes.get("related_pin") not in clocks or timing.attributes.get("timing_type") != timing_type:
            continue
        for table in timing.children:
            if table.kind in tables:
                found.append(first_value(table, templates))
    return found


def related_clocks(pin, timing_type):
    return sorted({timing.attributes.get("related_pin") for timing in pin.groups("timing")
                   if timing.attributes.get("timing_type") == timing_type})


def describe_index(index):
    units = {"total_output_net_capacitance": "fF"}
    return ", ".join(f"{variable} {value:g} {units.get(variable, 'ps')}" for variable, value in index)


def corner_figures(path):
    library, pins, templates = read_liberty(path)
    figures = {"path": path, "library": library.args[0]}
    figures["nominal"] = (library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature"))

    if OUTPUT_PIN not in pins:
        raise ViewError(f"{path}: no pin {OUTPUT_PIN}")
    output = arcs(pins[OUTPUT_PIN], "rising_edge", ("cell_rise", "cell_fall"), templates)
    if not output:
        raise ViewError(f"{path}: no arc from {CLOCK} to {OUTPUT_PIN}")
    figures["output_late"] = max(value for value, _ in output)
    figures["output_early"] = min(value for value, _ in output)
    figures["output_index"] = describe_index(output[0][1])

    setups = []
    for name, pin in pins.items():
        if name.startswith(INPUT_BUS + "["):
            found = arcs(pin, "setup_rising", ("rise_constraint", "fall_constraint"), templates)
            if found:
                setups.append((max(value for value, _ in found), name, found[0][1]))
    if not setups:
        raise ViewError(f"{path}: no setup arcs on {INPUT_BUS}")
    figures["setup"], figures["setup_pin"], index = max(setups)
    figures["setup_bits"] = len(setups)
    figures["setup_index"] = describe_index(index)

    clock_tree = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        for timing in pins[CLOCK].groups("timing"):
            if timing.attributes.get("timing_type") == kind:
                for table in timing.groups("cell_rise"):
                    clock_tree[kind], index = first_value(table, templates)
                    figures["clock_tree_index"] = describe_index(index)
    if len(clock_tree) != 2:
        raise ViewError(f"{path}: no clock tree paths on {CLOCK}")
    figures["clock_tree"] = clock_tree
    return figures


def shift_figures(path):
    library, pins, templates = read_liberty(path)
    figures = {"path": path, "library": library.args[0], "pins": sorted(pins)}
    figures["nominal"] = (library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature"))
    missing = []

    # Scan outputs, from whichever clock shifts their chain
    outputs = []
    for name, pin in pins.items():
        if name.startswith(SCAN_OUT + "["):
            clocks = related_clocks(pin, "rising_edge")
            found = arcs(pin, "rising_edge", ("cell_rise", "cell_fall"), templates, clocks)
            if not found:
                missing.append(f"{name} has no clock-to-output arc")
                continue
            outputs.append((max(value for value, _ in found), min(value for value, _ in found), name, "/".join(clocks)))
    if not outputs:
        raise ViewError(f"{path}: no {SCAN_OUT} pins")
    figures["scan_out_count"] = len(outputs)
    figures["scan_out_late"] = max(outputs)
    figures["scan_out_early"] = min(outputs, key=lambda entry: entry[1])

    # Scan inputs, setup and hold
    setups = []
    holds = []
    for name, pin in pins.items():
        if name.startswith(SCAN_IN + "["):
            for kind, store in (("setup_rising", setups), ("hold_rising", holds)):
                clocks = related_clocks(pin, kind)
                found = arcs(pin, kind, ("rise_constraint", "fall_constraint"), templates, clocks)
                if not found:
                    missing.append(f"{name} has no {kind} arc")
                    continue
                store.append((max(value for value, _ in found), name, "/".join(clocks)))
    if not setups or not holds:
        raise ViewError(f"{path}: no constraint arcs on {SCAN_IN}")
    figures["scan_in_count"] = len({name for _, name, _ in setups})
    figures["scan_in_setup"] = max(setups)
    figures["scan_in_hold"] = max(holds)

    # Test controls against the core clock
    for name in TEST_CONTROLS:
        if name not in pins:
            raise ViewError(f"{path}: no pin {name}")
        for kind in ("setup_rising", "hold_rising"):
            found = arcs(pins[name], kind, ("rise_constraint", "fall_constraint"), templates)
            if not found:
                missing.append(f"{name} has no {kind} arc to {CLOCK}")
                continue
            figures[(name, kind)] = max(value for value, _ in found)
    figures["missing"] = missing
    return figures


def held_controls(path):
    _, pins, _ = read_liberty(path)
    return [name for name in TEST_CONTROLS if name in pins and not pins[name].groups("timing")]


def read_insertion(paths):
    lines = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 12:
                    raise ViewError(f"{path}: unreadable line {line.strip()!r}")
                lines.append(words)
    if not lines:
        raise ViewError("no insertion delays")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing layers")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the notch")
    parser.add_argument("--slow", required=True, help="Liberty view at the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty view at the fast corner")
    parser.add_argument("--shift-slow", required=True, help="shift-mode Liberty view at the slow corner")
    parser.add_argument("--shift-fast", required=True, help="shift-mode Liberty view at the fast corner")
    parser.add_argument("--supply-layer", help="layer that the supply pins must lie on alone")
    parser.add_argument("--insertion", nargs="+", default=[], help="clock insertion reports of the view sessions")
    parser.add_argument("--output", help="file to write besides printing")
    options = parser.parse_args()

    out = []
    failures = []
    try:
        print(f"read views: reading {options.lef}", file=sys.stderr)
        macro, pins, obstructions = read_lef_abstract(options.lef)
        layers = read_routing_layers(options.tech_lef)
        notch = read_notch(options.def_file)

        # Pins and their edges
        width, height = macro["size"]
        out.append(f"LEF abstract {options.lef}: macro {macro['name']}, {width:.3f} x {height:.3f} um")
        signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        directions = defaultdict(int)
        edges = defaultdict(int)
        for pin in signal.values():
            directions[(pin["direction"] or "none").lower()] += 1
            edges[pin_edge(pin["shapes"], macro["size"])] += 1
        out.append(f"Signal pins: {len(signal)} ("
                   + ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items())) + ")")
        for edge in ("west", "south", "east", "north"):
            out.append(f"  {edge:<6} edge  {edges.pop(edge, 0):4d}")
        for edge, count in sorted(edges.items()):
            out.append(f"  {edge:<6}       {count:4d}")
            failures.append(f"{count} signal pins {edge}, not on one edge")
        for name in ("VDD", "VSS"):
            pin = pins.get(name)
            if pin is None:
                failures.append(f"no supply pin {name}")
                continue
            shapes = defaultdict(int)
            for layer, _ in pin["shapes"]:
                shapes[layer] += 1
            out.append(f"Supply pin {name} ({pin['use'].lower()}): "
                       + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(shapes.items())))
            if options.supply_layer and set(shapes) != {options.supply_layer}:
                failures.append(f"supply pin {name} is not on {options.supply_layer} alone")

        # Obstructions over the notch
        out.append("Notch, from the die and the hard placement blockage at its corner: "
                   f"({notch[0]:.3f}, {notch[1]:.3f}) to ({notch[2]:.3f}, {notch[3]:.3f}) um")
        for name, pin in signal.items():
            for _, rect in pin["shapes"]:
                if rect[0] < notch[2] and notch[0] < rect[2] and rect[1] < notch[3] and notch[1] < rect[3]:
                    failures.append(f"pin {name} lies in the notch")
        out.append("  Layer  Covered  Shapes  One shape over the whole notch")
        for layer in layers:
            share, count = covered_share(obstructions.get(layer, []), notch)
            single = any(whole(rect, notch) for rect in obstructions.get(layer, []))
            open_area = (1.0 - share) * (notch[2] - notch[0]) * (notch[3] - notch[1])
            out.append(f"  {layer:<5}  {100 * share:6.2f}%  {count:6d}  {'yes' if single else 'no'}")
            if open_area > 1e-6:
                failures.append(f"{open_area:.3f} um2 of the notch left open on {layer}")

        # Timing views
        print(f"read views: reading {options.slow} and {options.fast}", file=sys.stderr)
        slow = corner_figures(options.slow)
        fast = corner_figures(options.fast)
        out.append("")
        out.append(f"Timing views: {slow['library']} ({slow['path']}), {fast['library']} ({fast['path']})")
        out.append(f"  Values at the smallest table index: clock-to-output at {slow['output_index']}, "
                   f"setup at {slow['setup_index']}, clock tree at {slow['clock_tree_index']}.")
        rows = [
            ("Nominal voltage and temperature", [f"{figures['nominal'][0]} V {figures['nominal'][1]} C" for figures in (slow, fast)]),
            (f"{OUTPUT_PIN} clock-to-output, late", [f"{figures['output_late']:.1f} ps" for figures in (slow, fast)]),
            (f"{OUTPUT_PIN} clock-to-output, early", [f"{figures['output_early']:.1f} ps" for figures in (slow, fast)]),
            (f"{INPUT_BUS} setup, worst bit", [f"{figures['setup']:.1f} ps ({figures['setup_pin']})" for figures in (slow, fast)]),
            (f"{CLOCK} tree path, min (Liberty)", [f"{figures['clock_tree']['min_clock_tree_path']:.1f} ps" for figures in (slow, fast)]),
            (f"{CLOCK} tree path, max (Liberty)", [f"{figures['clock_tree']['max_clock_tree_path']:.1f} ps" for figures in (slow, fast)]),
        ]
        out.append(f"  {'':<36}  {'SS':>22}  {'FF':>22}")
        for label, values in rows:
            out.append(f"  {label:<36}  {values[0]:>22}  {values[1]:>22}")

        # Shift-mode views
        print(f"read views: reading {options.shift_slow} and {options.shift_fast}", file=sys.stderr)
        shift_slow = shift_figures(options.shift_slow)
        shift_fast = shift_figures(options.shift_fast)
        out.append("")
        out.append(f"Shift-mode views: {shift_slow['library']} ({shift_slow['path']}), "
                   f"{shift_fast['library']} ({shift_fast['path']})")
        out.append(f"  Arcs on {shift_slow['scan_out_count']} {SCAN_OUT} and {shift_slow['scan_in_count']} {SCAN_IN} pins, "
                   "values at the smallest table index.")

        def worst(entry):
            return f"{entry[0]:.1f} ps ({entry[2]}, {entry[3]})"

        rows = [
            ("Nominal voltage and temperature", [f"{figures['nominal'][0]} V {figures['nominal'][1]} C" for figures in (shift_slow, shift_fast)]),
            (f"{SCAN_OUT} clock-to-output, late", [worst(figures["scan_out_late"]) for figures in (shift_slow, shift_fast)]),
            (f"{SCAN_OUT} clock-to-output, early", [f"{figures['scan_out_early'][1]:.1f} ps ({figures['scan_out_early'][2]})"
                                                    for figures in (shift_slow, shift_fast)]),
            (f"{SCAN_IN} setup, worst bit", [f"{figures['scan_in_setup'][0]:.1f} ps ({figures['scan_in_setup'][1]})" for figures in (shift_slow, shift_fast)]),
            (f"{SCAN_IN} hold, worst bit", [f"{figures['scan_in_hold'][0]:.1f} ps ({figures['scan_in_hold'][1]})" for figures in (shift_slow, shift_fast)]),
        ]
        for name in TEST_CONTROLS:
            for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
                rows.append((f"{name} {label} to {CLOCK}", [f"{figures[(name, kind)]:.1f} ps" if (name, kind) in figures else "none"
                                                            for figures in (shift_slow, shift_fast)]))
        out.append(f"  {'':<36}  {'SS':>26}  {'FF':>26}")
        for label, values in rows:
            out.append(f"  {label:<36}  {values[0]:>26}  {values[1]:>26}")
        for figures in (shift_slow, shift_fast):
            for text in figures["missing"]:
                failures.append(f"{figures['library']}: {text}")

        # One cell interface in every view
        for figures, func_path in ((shift_slow, options.slow), (shift_fast, options.fast)):
            _, func_pins, _ = read_liberty(func_path)
            if sorted(func_pins) != figures["pins"]:
                failures.append(f"{figures['path']} and {func_path} differ in their pins")
        lef_pins = sorted(signal)
        for path in (options.slow, options.fast, options.shift_slow, options.shift_fast):
            _, view_pins, _ = read_liberty(path)
            if sorted(view_pins) != lef_pins:
                failures.append(f"{path} and the LEF abstract differ in their signal pins")
        for path in (options.slow, options.fast):
            held = held_controls(path)
            out.append(f"  Functional view {path}: {', '.join(held) or 'no test control'} without arcs (held at 0)")

        # Clock insertion at the registers, from the view sessions
        out.append("")
        out.append("Clock arrival at the clock pins in the view sessions (rising edge, derated, ps):")
        out.append("  Mode   Corner  Clock     Pins             Count   Early    Mean    Late")
        for words in read_insertion(options.insertion):
            mode, tag, clock, kind = words[0], words[1], words[2], words[3]
            count, early, mean, late = words[5], float(words[7]), float(words[9]), float(words[11])
            out.append(f"  {mode:<5}  {tag:<6}  {clock:<8}  {kind:<14}  {count:>6}  {early:6.1f}  {mean:6.1f}  {late:6.1f}")
        balance = [f"{words[1]} {float(words[9]):.1f} ps" for words in read_insertion(options.insertion)
                   if words[0] == "func" and words[2] == CLOCK and words[3] == "registers"]
        if not balance:
            raise ViewError(f"no register arrival of {CLOCK} in the insertion reports")
        out.append(f"Insertion delay of {CLOCK} to balance the chip's tree to (mean arrival at the registers, "
                   f"from which the port budgets count): {', '.join(balance)}")

        # Corner order
        out.append("")
        for label in ("late", "early"):
            verdict = "PASS" if fast[f"output_{label}"] < slow[f"output_{label}"] else "FAIL"
            out.append(f"Check: FF {OUTPUT_PIN} clock-to-output ({label}) {fast[f'output_{label}']:.1f} ps "
                       f"below SS {slow[f'output_{label}']:.1f} ps: {verdict}")
            if verdict == "FAIL":
                failures.append(f"FF {label} clock-to-output of {OUTPUT_PIN} is not below SS")
        fast_value, slow_value = shift_fast["scan_out_late"][0], shift_slow["scan_out_late"][0]
        verdict = "PASS" if fast_value < slow_value else "FAIL"
        out.append(f"Check: FF {SCAN_OUT} clock-to-output (late, worst bit) {fast_value:.1f} ps below SS {slow_value:.1f} ps: {verdict}")
        if verdict == "FAIL":
            failures.append(f"FF clock-to-output of {SCAN_OUT} is not below SS")
    except (OSError, ViewError, ValueError, IndexError) as error:
        failures.append(str(error))

    for failure in failures:
        out.append(f"FAIL: {failure}")
    out.append(f"read views: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
