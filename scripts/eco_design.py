#!/usr/bin/env python3
"""Write the design file of a patched copy of the RTL and testbench.

The copy keeps every entry of the project's design file, with the RTL and
testbench files taken from the copy's folders, and may add bench runs.
Generated files carry no comment, since JSON has none: the make rule that
calls this script names it.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the project's design file")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--tb", required=True, help="folder of the patched testbench")
    parser.add_argument("--runs", default="", help="bench runs to add, one to a line (plusargs)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path, old, new):
        if not path.startswith(old + "/"):
            sys.exit(f"eco_design: {path} is not under {old}/")
        return new + path[len(old):]

    design["files"] = [moved(path, "rtl", args.rtl) for path in design["files"]]
    design["bench"]["files"] = [moved(path, "tb", args.tb) for path in design["bench"]["files"]]
    period = None
    for run in design["bench"]["plusargs"]:
        for word in run.split():
            if word.startswith("+period_ns="):
                period = word
    for run in [line.strip() for line in args.runs.splitlines() if line.strip()]:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"eco_design: run '{run}' is already listed")
        design["bench"]["plusargs"].append(f"{run} {period}" if period and "+period_ns=" not in run else run)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
