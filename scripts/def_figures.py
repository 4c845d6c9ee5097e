#!/usr/bin/env python3
"""Outline, notch and routed wire of a DEF layout."""

import argparse
import sys
from collections import Counter
from pathlib import Path

ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SKIPPED_WITH_VALUE = ("MASK", "TAPERRULE", "STYLE")
CORNER_NAMES = {(0, 0): "south-west", (1, 0): "south-east", (0, 1): "north-west", (1, 1): "north-east"}


class LayoutError(Exception):
    pass


def net_name(text):
    return text.replace("\\", "")


class WireReader:
    """Routed length of each net by layer, fed the tokens of the NETS section."""

    def __init__(self):
        self.wires = {}
        self.net = None
        self.routing = False
        self.layer = None
        self.last = None
        self.pending = []

    def feed(self, tokens):
        queue = self.pending + tokens
        self.pending = []
        index = 0
        while index < len(queue):
            token = queue[index]
            if token == "(" or token in ("RECT", "VIRTUAL"):
                end = index + 1
                while end < len(queue) and queue[end] != ")":
                    end += 1
                if end == len(queue) or (token != "(" and end == index + 1):
                    self.pending = queue[index:]
                    return
                if token == "(" and self.routing:
                    self.point(queue[index + 1:end])
                elif token == "VIRTUAL":
                    self.last = self.resolve(queue[index + 2:end])
                index = end + 1
                continue
            if token in ("-", "+", "NEW") + SKIPPED_WITH_VALUE and index + 1 == len(queue):
                self.pending = [token]
                return
            if token == "-" and self.net is None:
                self.net = net_name(queue[index + 1])
                self.wires[self.net] = Counter()
                index += 2
                continue
            if token == ";":
                self.net, self.routing, self.layer, self.last = None, False, None, None
            elif token == "+":
                keyword = queue[index + 1]
                if keyword in ROUTING_KEYWORDS or keyword == "SHIELD":
                    self.routing = True
                    self.layer, self.last = None, None
                    index += 3 if keyword == "SHIELD" else 2
                    continue
                self.routing = False
            elif token == "NEW" and self.routing:
                self.layer, self.last = queue[index + 1], None
                index += 2
                continue
            elif token in SKIPPED_WITH_VALUE:
                index += 2
                continue
            elif self.routing and self.layer is None:
                self.layer = token
            index += 1

    def resolve(self, fields):
        if len(fields) < 2:
            raise LayoutError(f"net {self.net}: unreadable point ( {' '.join(fields)} )")
        x = self.last[0] if fields[0] == "*" and self.last else int(fields[0])
        y = self.last[1] if fields[1] == "*" and self.last else int(fields[1])
        return x, y

    def point(self, fields):
        if self.layer is None:
            raise LayoutError(f"net {self.net}: a routing point without a layer")
        point = self.resolve(fields)
        if self.last is not None:
            self.wires[self.net][self.layer] += abs(point[0] - self.last[0]) + abs(point[1] - self.last[1])
        self.last = point


def read_blockage(tokens, path):
    if len(tokens) < 2 or tokens[1] not in ("LAYER", "PLACEMENT"):
        raise LayoutError(f"{path}: unreadable blockage {' '.join(tokens)}")
    kind = tokens[2] if tokens[1] == "LAYER" else "PLACEMENT"
    rects = []
    for index, token in enumerate(tokens):
        if token == "RECT":
            try:
                rects.append((int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7])))
            except (IndexError, ValueError):
                raise LayoutError(f"{path}: unreadable blockage rectangle {' '.join(tokens)}")
    return [(kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))) for x0, y0, x1, y1 in rects]


def read_layout(path):
    """Units, die, core box from the rows, blockages and each net's wire by layer."""
    layout = {"path": path, "scale": None, "die": None, "rows": [], "blockages": [], "wires": None}
    section = None
    statement = []
    wires = WireReader()
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"{path}: cannot read ({error.strerror})")
    with handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section == "NETS":
                if tokens[:2] == ["END", "NETS"]:
                    section = None
                    layout["wires"] = wires.wires
                    continue
                wires.feed(tokens)
                continue
            if section == "BLOCKAGES":
                if tokens[:2] == ["END", "BLOCKAGES"]:
                    section = None
                    continue
                statement += tokens
                while ";" in statement:
                    end = statement.index(";")
                    layout["blockages"] += read_blockage(statement[:end], path)
                    statement = statement[end + 1:]
                continue
            keyword = tokens[0]
            if keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                layout["scale"] = float(tokens[3])
            elif keyword == "DIEAREA":
                numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                try:
                    x, y = int(tokens[3]), int(tokens[4])
                    count, step = int(tokens[7]), int(tokens[11])
                except (IndexError, ValueError):
                    raise LayoutError(f"{path}: unreadable row {line.strip()}")
                layout["rows"].append((x, y, x + count * step))
            elif keyword in ("BLOCKAGES", "NETS"):
                section = keyword
                statement = []
    if layout["scale"] is None or layout["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if not layout["rows"]:
        raise LayoutError(f"{path}: no rows")
    if layout["wires"] is None:
        raise LayoutError(f"{path}: no complete NETS section")
    if wires.pending:
        raise LayoutError(f"{path}: NETS section ends inside a statement")
    return layout


def union_area(rects):
    """Area covered by axis-aligned rectangles, each counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def outline(layout):
    """Core box from the rows, and the notch from the blockages that hold a die corner."""
    scale = layout["scale"]
    heights = sorted({y for _, y, _ in layout["rows"]})
    if len(heights) < 2:
        raise LayoutError(f"{layout['path']}: fewer than two rows, so no row height")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(x for x, _, _ in layout["rows"]), heights[0], max(right for _, _, right in layout["rows"]),
            heights[-1] + row_height)
    die = layout["die"]
    corners = {name: (die[2] if east else die[0], die[3] if north else die[1]) for (east, north), name in CORNER_NAMES.items()}

    def holding(rects):
        found = {}
        for rect in rects:
            for name, (x, y) in corners.items():
                if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                    found.setdefault(name, []).append(rect)
        return found

    # Take placement blockages first, then routing obstructions, since an obstruction is repeated on every layer
    source = "placement blockage"
    found = holding([rect for kind, rect in layout["blockages"] if kind == "PLACEMENT"])
    if not found:
        source = "routing obstruction"
        layers = sorted({kind for kind, _ in layout["blockages"] if kind != "PLACEMENT"})
        found = holding([rect for kind, rect in layout["blockages"] if layers and kind == layers[0]])
    if len(found) != 1:
        raise LayoutError(f"{layout['path']}: {len(found)} die corners under a blockage, so no single notch")
    corner, rects = next(iter(found.items()))
    clipped = [(max(rect[0], core[0]), max(rect[1], core[1]), min(rect[2], core[2]), min(rect[3], core[3])) for rect in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2
    notch_area = union_area(clipped) / scale ** 2
    if notch_area <= 0:
        raise LayoutError(f"{layout['path']}: the {source} at the {corner} corner lies outside the core")
    return {"core": [value / scale for value in core], "core_area": core_area, "notch_corner": corner,
            "notch_source": source, "notch_area": notch_area,
            "notch": [min(rect[0] for rect in clipped) / scale, min(rect[1] for rect in clipped) / scale,
                      max(rect[2] for rect in clipped) / scale, max(rect[3] for rect in clipped) / scale]}


def layer_lengths(layout):
    """Routed wire length of the signal nets by layer, in um."""
    total = Counter()
    for layers in layout["wires"].values():
        total.update(layers)
    return {layer: length / layout["scale"] for layer, length in total.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path, metavar="DEF")
    options = parser.parse_args()

    try:
        print(f"def figures: reading {options.def_path}")
        layout = read_layout(options.def_path)
        shape = outline(layout)
    except LayoutError as error:
        print(f"def figures: {error}")
        print("def figures: FAIL")
        return 1
    print(f"def figures: core {shape['core_area']:,.1f} um2, notch at the {shape['notch_corner']} corner from its "
          f"{shape['notch_source']}, {shape['notch_area']:,.1f} um2 inside the core")
    lengths = layer_lengths(layout)
    for layer in sorted(lengths):
        print(f"def figures: {layer} {lengths[layer]:,.3f} um")
    print(f"def figures: {sum(lengths.values()):,.3f} um on {len(layout['wires'])} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
