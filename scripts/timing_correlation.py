#!/usr/bin/env python3
"""Flow timing against sign-off timing on the same endpoints and pins."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def signoff_slacks(tsv, delay):
    """Worst slack of each endpoint from a sign-off timer's fact table, in ps."""
    slacks = {}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) != 7:
            raise ValueError(f"{tsv}: unexpected slack row: {line}")
        pin, slack = fields[5], float(fields[4]) * 1000.0
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise ValueError(f"{tsv}: no {delay} slack rows")
    return slacks


def signoff_slews(report):
    """Pins and slews of a sign-off max_slew report, in ps."""
    slews = {}
    for line in report.read_text().splitlines():
        match = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line)
        if match:
            slews.setdefault(match.group(1), float(match.group(3)) * 1000.0)
    return slews


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)), rule]
    lines += ["  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return lines


def difference(flow, signoff):
    return f"{flow - signoff:+.1f}" if isinstance(flow, float) and isinstance(signoff, float) else "n/a"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for the pin lists")
    parser.add_argument("flow", nargs="+", help="command that writes the flow's figures, after --")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--output", required=True, type=Path)
    options = parser.parse_args()

    try:
        print(f"correlation: reading sign-off timing in {options.signoff}")
        setup = signoff_slacks(options.signoff / "timing/func/SS/sta.tsv", "max")
        hold = signoff_slacks(options.signoff / "timing/func/FF/sta.tsv", "min")
        slews = signoff_slews(options.signoff / "timing/func/SS/max_slew.rpt")
    except (OSError, ValueError) as error:
        print(f"correlation: cannot read sign-off timing: {error}")
        print("correlation: FAIL")
        return 1

    # Take sign-off's worst endpoints and pins
    worst_setup = sorted(setup, key=setup.get)[:options.count]
    worst_hold = sorted(hold, key=hold.get)[:options.count]
    worst_slew = sorted(slews, key=slews.get, reverse=True)[:options.count]
    options.work.mkdir(parents=True, exist_ok=True)
    pins = options.work / "pins.tsv"
    flow_file = options.work / "flow.tsv"
    pins.write_text("".join(f"setup\t{pin}\n" for pin in worst_setup) + "".join(f"hold\t{pin}\n" for pin in worst_hold)
                    + "".join(f"slew\t{pin}\n" for pin in worst_slew))

    # Time them in the flow
    print("correlation: timing the same pins in the flow")
    environment = {"CORRELATION_PINS": str(pins.resolve()), "CORRELATION_OUT": str(flow_file.resolve())}
    result = subprocess.run(options.flow, env={**os.environ, **environment})
    if result.returncode != 0 or not flow_file.exists():
        print("correlation: the flow's timing run failed")
        print("correlation: FAIL")
        return 1
    flow = {}
    for line in flow_file.read_text().splitlines():
        kind, pin, value = line.split("\t")
        flow.setdefault(kind, {})[pin] = float(value) if value != "none" else "none"
    for kind, expected in (("setup", worst_setup), ("hold", worst_hold)):
        missing = [pin for pin in expected if flow.get(kind, {}).get(pin, "none") == "none"]
        if missing:
            print(f"correlation: the flow has no {kind} slack for {len(missing)} pins, first {missing[0]}")
            print("correlation: FAIL")
            return 1

    lines = []
    rows = [[pin, f"{flow['setup'][pin]:.1f}", f"{setup[pin]:.1f}", difference(flow["setup"][pin], setup[pin])]
            for pin in worst_setup]
    lines += table(f"Setup at SS, sign-off's {options.count} worst endpoints (ps)",
                   ["endpoint", "flow", "sign-off", "flow - sign-off"], rows)
    rows = [[pin, f"{slack:.1f}", f"{setup[pin]:.1f}" if pin in setup else "n/a", difference(slack, setup.get(pin))]
            for pin, slack in flow.get("own_setup", {}).items()]
    lines += table("Setup at SS, the flow's worst endpoints (ps)", ["endpoint", "flow", "sign-off", "flow - sign-off"], rows)
    rows = [[pin, f"{flow['hold'][pin]:.1f}", f"{hold[pin]:.1f}", difference(flow["hold"][pin], hold[pin])]
            for pin in worst_hold]
    lines += table(f"Hold at FF, sign-off's {options.count} worst endpoints (ps)",
                   ["endpoint", "flow", "sign-off", "flow - sign-off"], rows)
    rows = [[pin, f"{slack:.1f}", f"{hold[pin]:.1f}" if pin in hold else "n/a", difference(slack, hold.get(pin))]
            for pin, slack in flow.get("own_hold", {}).items()]
    lines += table("Hold at FF, the flow's worst endpoints (ps)", ["endpoint", "flow", "sign-off", "flow - sign-off"], rows)
    rows = [[pin, flow.get("slew", {}).get(pin, "n/a"), f"{slews[pin]:.1f}"] for pin in worst_slew]
    lines += table("Slew at SS, sign-off's worst pins (ps)", ["pin", "flow", "sign-off"], rows)
    rows = [[pin, f"{value:.1f}", f"{slews[pin]:.1f}" if pin in slews else "n/a"]
            for pin, value in sorted(flow.get("own_slew", {}).items(), key=lambda item: -item[1])[:options.count]]
    lines += table("Slew at SS, the flow's worst pins (ps)", ["pin", "flow", "sign-off"], rows)

    spread = [flow["setup"][pin] - setup[pin] for pin in worst_setup]
    hold_spread = [flow["hold"][pin] - hold[pin] for pin in worst_hold]
    summary = (f"correlation: setup flow - sign-off from {min(spread):+.1f} to {max(spread):+.1f} ps, "
               f"hold from {min(hold_spread):+.1f} to {max(hold_spread):+.1f} ps")
    lines.append(summary.replace("correlation: ", "") + ".")
    options.output.write_text("\n".join(lines) + "\n")
    print(summary)
    print(f"correlation: tables written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
