#!/usr/bin/env python3
"""Cell models for gate-level simulation of every Vt flavor."""

import argparse
import glob
import os
import re
import sys

# The PDK ships behavioural models for RVT only. The other flavors have the
# same function, so their models are the RVT text under the flavor's name.
KIT_FLAVOR = "R"
FLAVORS = ("L", "SL", "R")

# Physical-only cells carry no function
EMPTY_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the PDK's behavioural cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-q", type=float, default=0.01,
                        help="flop output delay in ns")
    options = parser.parse_args()

    # Find the model files
    files = sorted(glob.glob(os.path.join(options.models, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"cell models: no RVT models in {options.models}")
    print(f"cell models: reading {len(files)} files from {options.models}")

    text = ""
    for path in files:
        with open(path) as handle:
            text += handle.read() + "\n"

    # Delay the flop outputs
    # The clock tree runs at zero delay, so a flop behind a deeper clock branch
    # sees its neighbour's edge in the same time step. A small clock-to-output
    # keeps the result independent of how a simulator orders those events.
    flop_outputs = 0

    def delay_output(match):
        nonlocal flop_outputs
        body = match.group(0)
        if not re.match(r"module\s+(DFF|SDF)", body):
            return body
        body, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({options.clock_to_q}) (\1,", body)
        flop_outputs += count
        return body

    text = re.sub(r"module\s+\w+.*?endmodule", delay_output, text, flags=re.S)
    if flop_outputs == 0:
        sys.exit("cell models: found no flop output to delay")

    # Split cells from the primitives they use
    modules = re.findall(r"`timescale[^\n]*\n`celldefine\s*\nmodule\s+\w+.*?endmodule\s*\n`endcelldefine", text, re.S)
    primitives = re.sub(r"`timescale[^\n]*\n`celldefine\s*\nmodule\s+\w+.*?endmodule\s*\n`endcelldefine", "", text, flags=re.S)
    if not modules:
        sys.exit("cell models: no cell definitions parsed")
    suffix = f"_ASAP7_75t_{KIT_FLAVOR}"
    for module in modules:
        name = re.search(r"module\s+(\w+)", module).group(1)
        if not name.endswith(suffix):
            sys.exit(f"cell models: {name} is not an {KIT_FLAVOR} cell")

    # Write each flavor
    with open(options.output, "w") as output:
        output.write(primitives)
        for flavor in FLAVORS:
            for module in modules:
                output.write(re.sub(rf"\b(\w+){suffix}\b", rf"\1_ASAP7_75t_{flavor}", module) + "\n")
            for cell in EMPTY_CELLS:
                output.write(f"module {cell}_ASAP7_75t_{flavor};\nendmodule\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVORS)} flavors, "
          f"{flop_outputs} flop outputs delayed {options.clock_to_q} ns, written to {options.output}")


if __name__ == "__main__":
    main()
