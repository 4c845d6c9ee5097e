#!/usr/bin/env python3
"""Flow hold slack against sign-off hold slack at every endpoint."""

import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("ss", "SS"), ("ff", "FF"))


def signoff_slacks(tsv):
    """Worst hold slack of each endpoint from a sign-off timer's fact table, in ps."""
    slacks = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7:
            raise ValueError(f"{tsv}: unexpected slack row: {line}")
        pin, slack = fields[5], float(fields[4]) * 1000.0
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise ValueError(f"{tsv}: no hold slack rows")
    return slacks


def flow_slacks(tsv):
    """Hold slack of each mode, corner and endpoint from the flow's list, in ps."""
    slacks = {}
    for number, line in enumerate(tsv.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{tsv}:{number}: unexpected line: {line}")
        mode, corner, pin, slack = fields
        key = (mode, corner)
        value = float(slack)
        slacks.setdefault(key, {})
        slacks[key][pin] = min(value, slacks[key].get(pin, value))
    return slacks


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for the flow's list")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off slack below which an endpoint counts as near (ps)")
    parser.add_argument("--registers", type=Path,
                        help="compare only endpoints on these registers, one instance name a line")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("flow", nargs="+", help="command that writes the flow's list, after --")
    options = parser.parse_args()

    # Read sign-off's slacks
    signoff = {}
    try:
        for mode in MODES:
            for corner, tag in CORNERS:
                path = options.signoff / "timing" / mode / tag / "sta.tsv"
                print(f"correlation: reading {path}")
                signoff[(mode, corner)] = signoff_slacks(path)
    except (OSError, ValueError) as error:
        print(f"correlation: cannot read sign-off timing: {error}")
        print("correlation: FAIL")
        return 1

    # Time every endpoint in the flow
    options.work.mkdir(parents=True, exist_ok=True)
    flow_file = options.work / "flow_hold.tsv"
    flow_file.unlink(missing_ok=True)
    print("correlation: timing every endpoint in the flow")
    result = subprocess.run(options.flow, env={**os.environ, "CORRELATION_OUT": str(flow_file.resolve())})
    if result.returncode != 0 or not flow_file.exists():
        print("correlation: the flow's timing run failed")
        print("correlation: FAIL")
        return 1
    try:
        flow = flow_slacks(flow_file)
    except ValueError as error:
        print(f"correlation: {error}")
        print("correlation: FAIL")
        return 1

    # Pick the listed registers' endpoints
    registers = None
    if options.registers:
        registers = {line.strip() for line in options.registers.read_text().splitlines() if line.strip()}
        if not registers:
            print(f"correlation: {options.registers} lists no register")
            print("correlation: FAIL")
            return 1

    # Compare endpoint by endpoint
    header = ["mode", "corner", "endpoints", "near", "mean", "sd", "0.1%", "50%", "99.9%", "max", "max near",
              "sign-off min"]
    rows = []
    failed = False
    worst_near = None
    for mode in MODES:
        for corner, tag in CORNERS:
            theirs = signoff[(mode, corner)]
            ours = flow.get((mode, corner), {})
            common = sorted(set(theirs) & set(ours))
            missing = sorted(set(theirs) - set(ours))
            if registers is not None:
                common = [pin for pin in common if pin.rsplit("/", 1)[0] in registers]
                missing = [pin for pin in missing if pin.rsplit("/", 1)[0] in registers]
            if not common:
                print(f"correlation: no common endpoints in mode {mode} at {tag}")
                failed = True
                continue
            if missing:
                print(f"correlation: {len(missing)} sign-off endpoints in mode {mode} at {tag} have no flow slack, "
                      f"first {missing[0]}")
            differences = [ours[pin] - theirs[pin] for pin in common]
            near = [ours[pin] - theirs[pin] for pin in common if theirs[pin] < options.near]
            worst = max(near) if near else None
            if near and (worst_near is None or worst > worst_near[0]):
                worst_near = (worst, mode, tag)
            rows.append([mode, tag, len(common), len(near), f"{statistics.mean(differences):+.2f}",
                         f"{statistics.pstdev(differences):.2f}", f"{quantile(differences, 0.001):+.1f}",
                         f"{quantile(differences, 0.5):+.1f}", f"{quantile(differences, 0.999):+.1f}",
                         f"{max(differences):+.1f}", "none" if worst is None else f"{worst:+.1f}",
                         f"{min(theirs[pin] for pin in common):+.1f}"])
            print(f"correlation: mode {mode} at {tag}: {len(common)} endpoints, flow - sign-off "
                  f"{min(differences):+.1f} to {max(differences):+.1f} ps, mean {statistics.mean(differences):+.2f}, "
                  f"{len(near)} near endpoints" + ("" if worst is None else f" up to {worst:+.1f} ps"))
    if failed:
        print("correlation: FAIL")
        return 1

    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    title = "Hold slack, flow - sign-off, " + ("endpoints of the listed registers" if registers else "every endpoint") + " (ps)"
    lines = [title, "~" * len(title), "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)) for row in rows]
    if worst_near is None:
        lines += [rule, "", f"No endpoint has sign-off hold slack under {options.near:.0f} ps.", ""]
    else:
        lines += [rule, "", f"Near endpoints have sign-off hold slack under {options.near:.0f} ps. The flow reads them at most "
                  f"{worst_near[0]:+.1f} ps above sign-off (mode {worst_near[1]} at {worst_near[2]}).", ""]
    options.output.write_text("\n".join(lines))
    print(f"correlation: tables written to {options.output}")
    print("correlation: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
