#!/usr/bin/env python3
"""Functional ECO patch from a new synthesized netlist onto a finished layout."""

import argparse
import re
import sys
from collections import defaultdict, deque

SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def layout_name(token):
    """Name of a net or instance as the layout database stores it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for direction, _, high, low, names in PORT_RE.findall(text):
            for name in names.split(","):
                name = name.strip()
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        for master, name, body in CELL_RE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: layout_name(net) for pin, net in PIN_RE.findall(body) if net}
            self.cells[layout_name(name)] = (master, pins)
        if re.search(r"^\s*assign\s", text, re.M):
            raise SystemExit(f"eco patch: {path} has assign statements, which this reader does not follow")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco patch: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers of the start whose next state the change alters (regular expressions)")
    parser.add_argument("--output", required=True, help="Tcl file with the patch")
    options = parser.parse_args()

    print(f"eco patch: reading {options.new} and {options.start}")
    new = Netlist(options.new)
    start = Netlist(options.start)

    # Sort the registers
    new_flops = sorted(name for name, (master, _) in new.cells.items()
                       if master.startswith("DFF") and name not in start.cells)
    patterns = [re.compile(pattern) for pattern in options.changed]
    changed = sorted(name for name, (master, _) in new.cells.items()
                     if master.startswith(("DFF", "SDF")) and name in start.cells
                     and any(pattern.fullmatch(name) for pattern in patterns))
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in changed):
            raise SystemExit(f"eco patch: {pattern.pattern} matches no register of both netlists")
    missing = sorted(name for name, (master, _) in start.cells.items()
                     if master.startswith(("DFF", "SDF")) and name not in new.cells)
    if missing:
        raise SystemExit(f"eco patch: {len(missing)} registers of the start are gone, such as {missing[0]}")
    print(f"eco patch: {len(new_flops)} new registers, {len(changed)} changed registers")

    # Map a leaf of the new netlist onto the start's nets
    def start_net(cell, pin):
        master, pins = start.cells[cell]
        net = pins.get(pin)
        if net is None:
            raise SystemExit(f"eco patch: {cell}/{pin} is not connected in the start")
        return net

    def port_net(port):
        loads = start.loads.get(port, [])
        if len(loads) == 1:
            cell, pin = loads[0]
            master, pins = start.cells[cell]
            if master.startswith(("BUF", "HB")) and pin == "A":
                return pins["Y"]
        return port

    created_nets = {}

    def new_net(net):
        if net not in created_nets:
            created_nets[net] = f"eco_net_{len(created_nets)}"
        return created_nets[net]

    leaves = {}

    def leaf(net):
        if net in new.inputs:
            leaves[net] = ("port", port_net(net))
            return leaves[net][1]
        if net not in new.driver:
            raise SystemExit(f"eco patch: net {net} of the new netlist has no driver")
        cell, pin = new.driver[net]
        master = new.cells[cell][0]
        if cell in new_flops:
            return new_net(net)
        if cell in start.cells and (is_sequential(master) or master.startswith("fakeram")):
            leaves[net] = ("register", start_net(cell, pin))
            return leaves[net][1]
        raise SystemExit(f"eco patch: leaf {net} is driven by {cell} ({master}), which the start lacks")

    # Collect the fan-in cone of every new and changed register
    cone = []
    seen = set()
    queue = deque()
    for flop in new_flops + changed:
        queue.append(new.cells[flop][1]["D"])
    while queue:
        net = queue.popleft()
        if net in seen or net not in new.driver:
            continue
        seen.add(net)
        cell, pin = new.driver[net]
        master, pins = new.cells[cell]
        if is_sequential(master):
            continue
        cone.append(cell)
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin):
                queue.append(input_net)
    cone = sorted(set(cone))
    print(f"eco patch: {len(cone)} cells in the cones")

    def connection(net):
        if net in new.driver:
            cell, pin = new.driver[net]
            if cell in cone:
                return new_net(net)
        return leaf(net)

    # Write the patch
    lines = ["# Functional ECO patch, written by scripts/eco_patch.py", ""]
    lines.append("set eco_cells {")
    for index, cell in enumerate(cone):
        master, pins = new.cells[cell]
        pairs = " ".join(f"{pin} {{{connection(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{eco_cell_{index} {master} {{{pairs}}} {{{cell}}}}}")
    lines.append("}")
    lines.append("set eco_new_flops {")
    for flop in new_flops:
        master, pins = new.cells[flop]
        clock = pins["CLK"]
        siblings = sorted(cell for cell, pin in new.loads[clock]
                          if pin == "CLK" and cell in start.cells and cell not in new_flops)
        if not siblings:
            raise SystemExit(f"eco patch: {flop} shares its clock branch with no register of the start")
        base = re.sub(r"\\\[\d+\\\].*$", "", flop)
        same_base = [cell for cell in siblings if cell.startswith(base + "\\[")]
        anchor = sorted(same_base or siblings, key=lambda cell: [int(x) for x in re.findall(r"\d+", cell)])[-1]
        lines.append(f"  {{{{{flop}}} {master} {{{connection(pins['D'])}}} {{{new_net(pins['QN'])}}} "
                     f"{{{anchor}}} {{{' '.join('{' + s + '}' for s in siblings)}}}}}")
    lines.append("}")
    lines.append("set eco_changed_flops {")
    for flop in changed:
        master, pins = new.cells[flop]
        lines.append(f"  {{{{{flop}}} {{{connection(pins['D'])}}}}}")
    lines.append("}")
    lines.append("set eco_leaf_nets {")
    for net, (kind, target) in sorted(leaves.items()):
        lines.append(f"  {{{kind} {{{target}}}}}")
    lines.append("}")
    with open(options.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"eco patch: {len(cone)} cells, {len(new_flops)} new registers, {len(changed)} changed registers, "
          f"{len(created_nets)} new nets, {len(leaves)} leaves in the start, written to {options.output}")


if __name__ == "__main__":
    main()
