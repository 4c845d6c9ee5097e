#!/usr/bin/env python3
"""Compare the port slack of the hand-off timing views with the routed block."""

import argparse
import math
import re
import sys


class CheckError(Exception):
    pass


# Wrapper netlist around one instance of the view

def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(wire|reg|assign|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?\S+\s*\(", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                ports.append((direction, name, None if high is None else (int(high), int(low))))
    if not ports:
        raise CheckError(f"{netlist}: no ports of module {top}")
    return ports


def write_wrapper(options):
    ports = read_ports(options.netlist, options.top)
    lines = [f"module {options.top}_wrapper ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines.append(f"  {options.top} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"view check: wrapper of {len(ports)} ports written to {options.output}")


# Constraints for both sides

def statements(text):
    joined = []
    current = ""
    for line in text.split("\n"):
        if line.rstrip().endswith("\\"):
            current += line.rstrip()[:-1] + " "
            continue
        joined.append(current + line)
        current = ""
    if current:
        joined.append(current)
    return joined


def write_sdc(options):
    with open(options.input) as handle:
        text = handle.read()

    # Count input and output delays from the clock port, since the view has
    # no register to refer them to
    text, references = re.subn(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", text)

    # Count the clock latency in every max delay on both sides. The view's
    # setup arcs already take the block's own clock insertion off, so a max
    # delay that ignores latency reads the view more kindly than the block.
    latencies = 0
    if not options.keep_latency_exceptions:
        text, latencies = re.subn(r"\s+-ignore_clock_latency\b", "", text)
    kept = []
    dropped = []
    for statement in statements(text):
        if options.side == "view" and re.search(r"\[get_(pins|cells|nets)\b", statement):
            dropped.append(statement)
        else:
            kept.append(statement)
    with open(options.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"view check: {options.side} constraints written to {options.output}, {references} reference pins and "
          f"{latencies} -ignore_clock_latency taken out, {len(dropped)} statements on inner objects dropped")
    for statement in dropped:
        print(f"view check: dropped {' '.join(statement.split())[:160]}")


# Comparison

def read_slack(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise CheckError(f"{path} line {number}: unreadable {line.strip()!r}")
            values = []
            for word in words[1:]:
                value = float(word)
                values.append(None if math.isinf(value) or abs(value) > 1e20 else value)
            slack[words[0]] = tuple(values)
    if not slack:
        raise CheckError(f"{path}: no ports")
    return slack


def compare(options):
    out = []
    failures = []
    try:
        block = read_slack(options.block)
        view = read_slack(options.view)
        if sorted(block) != sorted(view):
            raise CheckError(f"the ports differ: {sorted(set(block) ^ set(view))[:5]}")
        for index, kind in ((0, "setup"), (1, "hold")):
            timed = 0
            worst_optimism = (-math.inf, None)
            worst_pessimism = (-math.inf, None)
            for name in sorted(block):
                block_slack, view_slack = block[name][index], view[name][index]
                if block_slack is None and view_slack is None:
                    continue
                if view_slack is None:
                    failures.append(f"{kind} of {name} is timed in the block ({block_slack:.1f} ps) and not by the view")
                    continue
                if block_slack is None:
                    # The view times a path that the block's constraints leave out
                    worst_pessimism = max(worst_pessimism, (math.inf, name))
                    continue
                timed += 1
                difference = view_slack - block_slack
                worst_optimism = max(worst_optimism, (difference, name))
                worst_pessimism = max(worst_pessimism, (-difference, name))
                if difference > options.tolerance:
                    failures.append(f"{kind} of {name}: view {view_slack:.1f} ps against block {block_slack:.1f} ps")
            optimism = "none" if worst_optimism[1] is None else f"{max(worst_optimism[0], 0.0):.1f} ps ({worst_optimism[1]})"
            pessimism = "none" if worst_pessimism[1] is None else (
                f"{max(worst_pessimism[0], 0.0):.1f} ps ({worst_pessimism[1]})" if math.isfinite(worst_pessimism[0])
                else f"timed by the view only ({worst_pessimism[1]})")
            out.append(f"{options.label} {kind}: {timed} ports timed on both sides, view above block by at most "
                       f"{optimism}, below by at most {pessimism}")
    except (OSError, ValueError, CheckError) as error:
        failures.append(str(error))
    for failure in failures[:20]:
        out.append(f"FAIL: {options.label}: {failure}")
    if len(failures) > 20:
        out.append(f"FAIL: {options.label}: {len(failures) - 20} more")
    out.append(f"view check {options.label}: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wrapper", help="netlist with one instance of the view")
    command.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
    command.add_argument("--top", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=write_wrapper)

    command = commands.add_parser("sdc", help="constraints of the comparison for one side")
    command.add_argument("--side", choices=("block", "view"), required=True)
    command.add_argument("--keep-latency-exceptions", action="store_true",
                         help="leave -ignore_clock_latency in the maximum delays, to show what the view makes of them")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=write_sdc)

    command = commands.add_parser("compare", help="port slack of the view against the block")
    command.add_argument("--block", required=True)
    command.add_argument("--view", required=True)
    command.add_argument("--label", required=True)
    command.add_argument("--tolerance", type=float, default=2.0, help="ps by which the view may be more optimistic")
    command.add_argument("--output")
    command.set_defaults(run=compare)

    options = parser.parse_args()
    try:
        return options.run(options) or 0
    except (OSError, CheckError) as error:
        print(f"view check: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
