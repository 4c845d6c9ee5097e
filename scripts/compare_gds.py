#!/usr/bin/env python3
# Layer-by-layer GDS comparison

import argparse
import collections
import hashlib
import math
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

DEFAULT_LAYER_FILE = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"
LAYER_PATTERN = re.compile(r"(\d+)\s*/\s*(\d+)")
EXAMPLES = 10
START = time.monotonic()


class CompareError(Exception):
    pass


def progress(message):
    print(f"[{time.monotonic() - START:7.1f} s] {message}", flush=True)


# Layer names

def read_layer_names(path):
    text = path.read_text(errors="replace")
    names = {}
    if text.lstrip().startswith("<"):
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            raise CompareError(f"{path}: not a layer-properties file ({error})")
        for entry in root.iter("properties"):
            source = LAYER_PATTERN.search(entry.findtext("source") or "")
            name = (entry.findtext("name") or "").strip()
            if source and name:
                # The kit's names repeat the numbers ("19 / 0 M1 drawing"), so strip them.
                name = re.sub(r"^\d+\s*/\s*\d+\s*", "", name).strip() or name
                names[(int(source.group(1)), int(source.group(2)))] = name
        return names
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = LAYER_PATTERN.search(line)
        words = line.split()
        if match:
            name = (line[:match.start()] + " " + line[match.end():]).replace(":", " ")
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split())
        elif len(words) >= 3 and words[-1].isdigit() and words[-2].isdigit():
            names[(int(words[-2]), int(words[-1]))] = " ".join(words[:-2])
    return names


def resolve_layers(items, names, present):
    """Turn "19/0" or a layer name into (layer, datatype) pairs."""
    chosen = []
    for item in (part.strip() for part in items.split(",")):
        if not item:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        if match:
            chosen.append((int(match.group(1)), int(match.group(2))))
            continue
        found = [key for key, name in names.items() if name.lower() == item.lower()]
        if not found:
            found = [key for key, name in names.items() if name.lower() == f"{item.lower()} drawing"]
        if len(found) != 1:
            raise CompareError(f"--expect-same: no single layer is named {item}")
        chosen.append(found[0])
    for key in chosen:
        if key not in present:
            progress(f"note: {key[0]}/{key[1]} is in neither file, so it counts as the same")
    return chosen


# Reading

def read_layout(path, top_name):
    layout = db.Layout()
    started = time.monotonic()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path}: cannot be read ({str(error).splitlines()[0]})")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path}: {len(tops)} top cells, so --top must be given")
        top_name = tops[0].name
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path}: no cell {top_name}")
    progress(f"read {path}: {layout.cells()} cells, dbu {layout.dbu} um, {time.monotonic() - started:.1f} s")
    return layout, top


def placement(instance):
    key = f"{instance.cell.name} {instance.dcplx_trans}"
    if instance.size() > 1 or instance.is_regular_array():
        key += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
    return key


def identity(instance):
    if not instance.has_prop_id():
        return None
    properties = instance.properties()
    if len(properties) == 1:
        return str(next(iter(properties.values())))
    return " ".join(f"{key}={properties[key]}" for key in sorted(properties, key=str))


def digest(strings):
    return hashlib.sha1("\n".join(sorted(strings)).encode()).hexdigest()


class Summary:
    """Per-cell content digests, placement counts and layer use of one file."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.under_top = {top.cell_index()} | set(top.called_cells())
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        self.shape_digest = {}
        self.instance_digest = {}
        self.uses = collections.defaultdict(set)
        self.polygons = collections.defaultdict(dict)
        self.count = collections.Counter({top.cell_index(): 1})
        self.named = {}
        self.unnamed = collections.Counter()

        # walk cells from the top down to carry placement counts
        for index in layout.each_cell_top_down():
            cell = layout.cell(index)
            self.shape_digest[cell.name] = {}
            for key, layer in self.layers.items():
                shapes = cell.shapes(layer)
                if shapes.is_empty():
                    continue
                self.uses[index].add(key)
                strings = []
                texts = 0
                for shape in shapes.each():
                    if shape.is_text():
                        strings.append(f"text {shape.dtext}")
                        texts += 1
                    else:
                        strings.append(str(shape.dpolygon))
                self.polygons[index][key] = shapes.size() - texts
                self.shape_digest[cell.name][key] = digest(strings)

            placements = []
            by_identity = collections.defaultdict(list)
            for instance in cell.each_inst():
                where = placement(instance)
                name = identity(instance)
                placements.append(f"{where} {name or ''}")
                if index in self.under_top:
                    self.count[instance.cell_index] += self.count[index] * instance.size()
                if index == top.cell_index():
                    if name is None:
                        self.unnamed[where] += 1
                    else:
                        by_identity[name].append((instance.cell.name, where))
            self.instance_digest[cell.name] = (digest(placements), len(placements))

            # fall back to matching by placement where names repeat
            for name, found in by_identity.items():
                if len(found) == 1:
                    self.named[name] = found[0]
                else:
                    for _, where in found:
                        self.unnamed[where] += 1

        # collect the layers each cell reaches through its children
        self.reach = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            reach = set(self.uses[index])
            for child in cell.each_child_cell():
                reach |= self.reach[layout.cell(child).name]
            self.reach[cell.name] = reach

    def placements(self, name):
        index = self.layout.cell(name).cell_index()
        if index not in self.under_top:
            return "not under the top cell"
        count = self.count[index]
        return f"{count} placement" + ("" if count == 1 else "s")

    def flat_count(self, key, table):
        return sum(self.count[index] * counts.get(key, 0)
                   for index, counts in table.items() if index in self.under_top)

    def labels(self, key):
        """Flattened labels of one layer as a multiset of text and placement."""
        found = collections.Counter()
        if key not in self.layers:
            return found
        iterator = self.top.begin_shapes_rec(self.layers[key])
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().dtext.transformed(iterator.dtrans())
            found[str(text)] += 1
            iterator.next()
        return found


# Geometry

class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def tiling(old, new, tile_size):
    """Tile origin, size and counts that cover both top cells."""
    frame = (old.top.dbbox() + new.top.dbbox()).enlarged(1.0, 1.0)
    columns = math.ceil(frame.width() / tile_size)
    rows = math.ceil(frame.height() / tile_size)

    # use at least two tiles, because with a single one the tile region is left undefined
    if columns * rows < 2:
        tile_size = max(frame.width(), frame.height()) / 2
        columns = math.ceil(frame.width() / tile_size)
        rows = math.ceil(frame.height() / tile_size)
    return frame.left, frame.bottom, tile_size, columns, rows


def compare_layer(old, new, key, dbu, tiles, threads):
    """Merged area of each file and of their XOR, in database units squared."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    left, bottom, size, columns, rows = tiles
    processor.tile_origin(left, bottom)
    processor.tile_size(size, size)
    processor.tiles(columns, rows)
    for name, summary in (("old", old), ("new", new)):
        if key not in summary.layers:
            processor.input(name, db.Region())
            continue

        # leave labels out, because a layer of labels alone leaves the tiles undefined
        shapes = summary.top.begin_shapes_rec(summary.layers[key])
        shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
        processor.input(name, shapes)
    sums = {name: AreaSum() for name in ("old_area", "new_area", "xor_area")}
    for name, receiver in sums.items():
        processor.output(name, receiver)

    # clip to the tile so that shapes across a tile edge count once
    processor.queue("var clipped_old = old & _tile; var clipped_new = new & _tile; "
                    "_output(old_area, clipped_old.area); _output(new_area, clipped_new.area); "
                    "_output(xor_area, (clipped_old ^ clipped_new).area)")
    try:
        processor.execute(f"XOR {key[0]}/{key[1]}")
    except RuntimeError as error:
        message = " ".join(str(error).split())
        raise CompareError(f"layer {key[0]}/{key[1]} cannot be processed ({message})")
    return sums["old_area"].total, sums["new_area"].total, sums["xor_area"].total


# Cells and placements

def compare_cells(old, new):
    lines = []
    for name in sorted(set(old.shape_digest) | set(new.shape_digest)):
        if name not in new.shape_digest:
            lines.append(f"  {name}: only in old, {old.placements(name)}")
            continue
        if name not in old.shape_digest:
            lines.append(f"  {name}: only in new, {new.placements(name)}")
            continue
        before, after = old.shape_digest[name], new.shape_digest[name]
        changed = [key for key in sorted(set(before) | set(after)) if before.get(key) != after.get(key)]
        parts = []
        if changed:
            parts.append("shapes on " + " ".join(f"{key[0]}/{key[1]}" for key in changed))
        instances_before, instances_after = old.instance_digest[name], new.instance_digest[name]
        if instances_before != instances_after:
            parts.append(f"instances ({instances_before[1]} old, {instances_after[1]} new)")
        if parts:
            lines.append(f"  {name}: {', '.join(parts)}; old {old.placements(name)}, new {new.placements(name)}")
    return lines


def compare_placements(old, new):
    kept = moved = remastered = 0
    removed, added, examples = [], [], collections.defaultdict(list)
    touched = set()
    for name, (cell, where) in old.named.items():
        if name not in new.named:
            removed.append(name)
            touched.add(cell)
            continue
        new_cell, new_where = new.named[name]
        if new_cell != cell:
            remastered += 1
            touched |= {cell, new_cell}
            examples["master changed"].append(f"{name}: {cell} -> {new_cell}")
        elif new_where != where:
            moved += 1
            touched.add(cell)
            examples["moved"].append(f"{name}: {where} -> {new_where.split(' ', 1)[1]}")
        else:
            kept += 1
    for name, (cell, where) in new.named.items():
        if name not in old.named:
            added.append(name)
            touched.add(cell)
    examples["removed"] = [f"{name}: {old.named[name][0]}" for name in sorted(removed)]
    examples["added"] = [f"{name}: {new.named[name][0]}" for name in sorted(added)]

    only_old = old.unnamed - new.unnamed
    only_new = new.unnamed - old.unnamed
    for where in list(only_old) + list(only_new):
        touched.add(where.split(" ", 1)[0])

    total_old = old.top.child_instances()
    total_new = new.top.child_instances()
    lines = [
        f"  instances           {total_old:>10} old {total_new:>10} new",
        f"  named, in place     {kept:>10}",
        f"  named, moved        {moved:>10}   (same cell, other transform)",
        f"  named, new master   {remastered:>10}",
        f"  named, removed      {len(removed):>10}",
        f"  named, added        {len(added):>10}",
        f"  unnamed, only old   {sum(only_old.values()):>10}   (matched by cell and transform)",
        f"  unnamed, only new   {sum(only_new.values()):>10}",
    ]
    for kind in ("moved", "master changed", "removed", "added"):
        for line in sorted(examples[kind])[:EXAMPLES]:
            lines.append(f"    {kind}: {line}")
    reach = set()
    for cell in touched:
        reach |= old.reach.get(cell, set()) | new.reach.get(cell, set())
    if reach:
        lines.append("  layers drawn in the cells of changed placements: "
                     + " ".join(f"{key[0]}/{key[1]}" for key in sorted(reach)))
    else:
        lines.append("  placements unchanged")
    return lines


# Report

def area_text(value, dbu):
    return f"{value * dbu * dbu:.6f}"


def layer_label(key, names):
    name = names.get(key)
    return f"{key[0]}/{key[1]} ({name})" if name else f"{key[0]}/{key[1]}"


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files layer by layer under one top cell.",
        epilog="Exit status: 0 when the comparison ran, 1 when it cannot run, "
               "2 when a layer given to --expect-same differs.")
    parser.add_argument("old", help="earlier GDS")
    parser.add_argument("new", help="later GDS")
    parser.add_argument("--top", help="top cell (default: the single top cell of OLD)")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--layer-names", help=f"KLayout .lyp or a map of L/D and name (default: {DEFAULT_LAYER_FILE})")
    parser.add_argument("--expect-same", help="comma list of L/D or names (M1, \"M1 pin\") that must not differ, labels included")
    parser.add_argument("--tile-size", type=float, default=10.0, help="tile edge in um (default 10)")
    parser.add_argument("--threads", type=int, default=4, help="threads for the XOR (default 4)")
    args = parser.parse_args()
    if args.threads < 1 or args.tile_size <= 0:
        raise CompareError("--threads and --tile-size must be positive")

    # drop any earlier report so that a failed run leaves none behind
    report_path = Path(args.report)
    try:
        report_path.unlink(missing_ok=True)
    except OSError as error:
        raise CompareError(f"{report_path}: cannot be replaced ({error.strerror})")
    for path in (args.old, args.new):
        if not os.path.isfile(path):
            raise CompareError(f"{path}: no such file")

    # read names
    names = {}
    layer_file = Path(args.layer_names) if args.layer_names else DEFAULT_LAYER_FILE
    if args.layer_names or layer_file.is_file():
        try:
            names = read_layer_names(layer_file)
        except OSError as error:
            raise CompareError(f"{layer_file}: cannot be read ({error.strerror})")
        progress(f"layer names from {layer_file}: {len(names)}")
    else:
        progress(f"no layer names ({layer_file} is missing)")

    old_layout, old_top = read_layout(args.old, args.top)
    new_layout, new_top = read_layout(args.new, old_top.name)
    if old_layout.dbu != new_layout.dbu:
        progress(f"note: dbu {old_layout.dbu} against {new_layout.dbu}, compared on the finer grid")
    dbu = min(old_layout.dbu, new_layout.dbu)

    # add names stored in the files
    present = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
            if info.name and (info.layer, info.datatype) not in names:
                names[(info.layer, info.datatype)] = info.name
    expected = resolve_layers(args.expect_same, names, present) if args.expect_same else []

    old = Summary(old_layout, old_top)
    new = Summary(new_layout, new_top)
    progress("indexed cells and placements of both files")

    # compare every layer
    tiles = tiling(old, new, args.tile_size)
    progress(f"{tiles[3]} x {tiles[4]} tiles of {tiles[2]:g} um, {args.threads} threads")
    rows = []
    for key in sorted(present | set(expected)):
        started = time.monotonic()
        old_area, new_area, xor_area = compare_layer(old, new, key, dbu, tiles, args.threads)
        old_labels, new_labels = old.labels(key), new.labels(key)
        if xor_area:
            verdict = "differs"
        elif old_labels != new_labels:
            verdict = "labels"
        else:
            verdict = "same"
        row = (key, names.get(key, "-"),
               old.flat_count(key, old.polygons), new.flat_count(key, new.polygons),
               sum(old_labels.values()), sum(new_labels.values()),
               old_area, new_area, xor_area, verdict)
        rows.append(row)
        progress(f"{key[0]:>4}/{key[1]:<4} {names.get(key, '-'):<16} {verdict:<8} "
                 f"XOR {area_text(xor_area, dbu)} um2 ({time.monotonic() - started:.1f} s)")

    progress("comparing cells and top-cell placements")
    cell_lines = compare_cells(old, new)
    placement_lines = compare_placements(old, new)

    header = ("layer", "dt", "name", "shapes old", "shapes new", "labels old", "labels new",
              "area old", "area new", "XOR area", "verdict")
    table = [header]
    for key, name, *counts, old_area, new_area, xor_area, verdict in rows:
        table.append((str(key[0]), str(key[1]), name, *(str(count) for count in counts),
                      area_text(old_area, dbu), area_text(new_area, dbu), area_text(xor_area, dbu), verdict))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    left = {0, 1, 2, 10}

    def format_row(line):
        return "  ".join(value.ljust(width) if column in left else value.rjust(width)
                         for column, (value, width) in enumerate(zip(line, widths))).rstrip()

    differ = [layer_label(row[0], names) + (" labels only" if row[-1] == "labels" else "")
              for row in rows if row[-1] != "same"]
    same = [layer_label(row[0], names) for row in rows if row[-1] == "same"]
    counts_only = [layer_label(row[0], names) for row in rows
                   if row[-1] == "same" and (row[2] != row[3])]
    report = [
        f"GDS comparison of {old_top.name}",
        f"old: {os.path.abspath(args.old)}",
        f"new: {os.path.abspath(args.new)}",
        "",
        "Shapes are flattened counts under the top cell (polygons, boxes and paths, each placement",
        "counted once). Labels are flattened text counts. Areas are of the merged geometry in um2, and",
        "the XOR area is that of old XOR new. A layer is \"same\" when its XOR area is zero and its",
        "labels match, and \"labels\" when only the labels differ.",
        "",
        format_row(header),
        format_row(tuple("-" * width for width in widths)),
    ]
    report += [format_row(line) for line in table[1:]]
    if counts_only:
        report += ["", "Same geometry from a different number of shapes: " + ", ".join(counts_only)]
    report += ["", "Cells whose content differs (own shapes or instances):"]
    report += cell_lines or ["  none"]
    report += ["", f"Top cell {old_top.name} placements (instances matched by their name property):"]
    report += placement_lines
    report += ["",
               "layers that differ: " + (", ".join(differ) or "none"),
               "layers the same: " + (", ".join(same) or "none")]

    try:
        report_path.write_text("\n".join(report) + "\n")
    except OSError as error:
        raise CompareError(f"{args.report}: cannot be written ({error.strerror})")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    progress(f"wrote {args.report}: layers differing {len(differ)}, the same {len(same)}, peak memory {peak:.0f} MB")
    print(report[-2])
    print(report[-1])

    # check the layers that must not change
    failed = [layer_label(row[0], names) for row in rows if row[0] in expected and row[-1] != "same"]
    if failed:
        print("expected the same, but differ: " + ", ".join(failed), file=sys.stderr)
        return 2
    if expected:
        print("expected the same, and the same: " + ", ".join(layer_label(key, names) for key in expected))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"compare_gds: {error}", file=sys.stderr)
        sys.exit(1)
