#!/usr/bin/env python3
"""Worst placed slack by path class, for two layouts side by side."""

import argparse
import sys
from pathlib import Path

from worst_paths import CLASSES, path_class


def read_paths(path):
    worst = {}
    count = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("max", "min"):
            raise ValueError(f"{path}: cannot read the line {line!r}")
        delay, corner, slack, endpoint, startpoint = fields
        key = (delay, path_class(endpoint, startpoint))
        if key not in worst or float(slack) < worst[key][0]:
            worst[key] = (float(slack), endpoint)
        count += 1
    if not any(key[0] == "max" for key in worst) or not any(key[0] == "min" for key in worst):
        raise ValueError(f"{path}: no setup or no hold paths")
    print(f"placed classes: {count} paths read from {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=Path, help="paths of the earlier layout")
    parser.add_argument("--new", required=True, type=Path, help="paths of the new layout")
    parser.add_argument("--labels", default="earlier,new")
    parser.add_argument("--output", required=True, type=Path)
    options = parser.parse_args()
    try:
        old = read_paths(options.old)
        new = read_paths(options.new)
    except (OSError, ValueError) as error:
        print(f"placed classes: {error}")
        print("placed classes: FAIL")
        return 1

    old_label, new_label = options.labels.split(",")
    names = [name for name, _, _ in CLASSES] + ["other"]
    header = ["class", f"setup {old_label}", f"setup {new_label}", f"hold {old_label}", f"hold {new_label}", f"worst setup endpoint, {new_label}"]
    body = []
    for name in names:
        cells = []
        for worst in (old, new):
            cells.append(f"{worst[('max', name)][0]:.1f}" if ("max", name) in worst else "")
        for worst in (old, new):
            cells.append(f"{worst[('min', name)][0]:.1f}" if ("min", name) in worst else "")
        if not any(cells):
            continue
        endpoint = new[("max", name)][1] if ("max", name) in new else ""
        body.append([name] + cells + [endpoint])
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Worst slack (ps) by class after placement, setup at SS and hold at FF", "", rule,
             "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{text:<{width}}" for text, width in zip(row, widths)) for row in body]
    lines += [rule, ""]
    options.output.write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
