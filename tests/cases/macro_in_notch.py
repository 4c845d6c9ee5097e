#!/usr/bin/env python3
"""Write a copy of a placed DEF with one node bank moved into the notch."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
x = int(max(die[0::2]) * 0.80)
y = int(max(die[1::2]) * 0.70)

pattern = r"(- \S+ fakeram7_256x32 \+ \w+ \( )-?\d+ -?\d+( \))"
text, count = re.subn(pattern, rf"\g<1>{x} {y}\g<2>", text, count=1)
if count != 1:
    sys.exit("macro_in_notch: no node bank found")
print(f"macro_in_notch: moved one node bank to ({x / scale:.2f}, {y / scale:.2f}) um in {target}")
with open(target, "w") as handle:
    handle.write(text)
