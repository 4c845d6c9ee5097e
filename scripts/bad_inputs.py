#!/usr/bin/env python3
"""Faulty copies of layout and timing views and RTL, for showing that the checks fail."""

import argparse
import re
import sys


def cut_chain(options):
    # Pick the flop from the chain table written by the chain trace
    with open(options.chains) as handle:
        table = [line.split(maxsplit=2) for line in handle if line.strip()]
    chain = [name.strip() for index, position, name in table if int(index) == options.chain]
    if not chain:
        sys.exit(f"bad inputs: chain {options.chain} not in {options.chains}")
    flop = chain[len(chain) // 2]
    with open(options.input) as handle:
        text = handle.read()

    # Leave its scan input open
    escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"bad inputs: {flop} not found in {options.input}")
    end = text.index(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI()", statement)
    if count != 1:
        sys.exit(f"bad inputs: {flop} has no scan input to cut")
    with open(options.output, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"bad inputs: chain {options.chain} cut at flop {len(chain) // 2} of {len(chain)} ({flop}), written to {options.output}")


def flip_inversion(options):
    with open(options.input) as handle:
        text = handle.read()
    match = re.search(r"(CHAIN_INVERTS \[CHAIN_COUNT\] = '\{)([^}]*)\}", text)
    if not match:
        sys.exit(f"bad inputs: no inversion table in {options.input}")
    values = [value.strip() for value in match.group(2).split(",")]
    values[options.chain] = "0" if values[options.chain] == "1" else "1"
    with open(options.output, "w") as handle:
        handle.write(text[:match.start(2)] + ", ".join(values) + text[match.end(2):])
    print(f"bad inputs: inversion of chain {options.chain} flipped, written to {options.output}")


def drop_reset(options):
    with open(options.input) as handle:
        text = handle.read()
    pattern = rf"if \((\w*reset)\) begin(\s*){re.escape(options.register)} <= "
    text, count = re.subn(pattern, rf"if (1'b0) begin\2{options.register} <= ", text, count=1)
    if count != 1:
        sys.exit(f"bad inputs: no reset branch of {options.register} in {options.input}")
    with open(options.output, "w") as handle:
        handle.write(text)
    print(f"bad inputs: reset of {options.register} removed, written to {options.output}")


def swap_flavor(options):
    with open(options.input) as handle:
        text = handle.read()
    seen = 0
    swapped = 0

    def swap(match):
        nonlocal seen, swapped
        if match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")):
            return match.group(0)
        seen += 1
        if seen % options.every:
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL"

    head, body = text.split("\nCOMPONENTS", 1)
    body = re.sub(r"^(\s*-\s+\S+\s+)(\w+?)_ASAP7_75t_(?:R|L)\b", swap, body, flags=re.M)
    with open(options.output, "w") as handle:
        handle.write(head + "\nCOMPONENTS" + body)
    print(f"bad inputs: {swapped} of {seen} RVT and LVT cells made SLVT, written to {options.output}")


def drop_rows(options):
    with open(options.input) as handle:
        lines = handle.readlines()
    rows = {index: int(line.split()[4]) for index, line in enumerate(lines) if line.startswith("ROW ")}
    if not rows:
        sys.exit(f"bad inputs: no rows in {options.input}")
    lowest, highest = min(rows.values()), max(rows.values())
    limit = lowest + options.share * (highest - lowest)
    dropped = {index for index, y in rows.items() if y > limit}
    with open(options.output, "w") as handle:
        handle.writelines(line for index, line in enumerate(lines) if index not in dropped)
    print(f"bad inputs: {len(dropped)} of {len(rows)} rows above {limit / 1000:.3f} um dropped, written to {options.output}")


def wire_at(options):
    with open(options.input) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    routed = text.find("+ ROUTED", start) if start >= 0 else -1
    if routed < 0:
        sys.exit(f"bad inputs: no routed net in {options.input}")
    end = text.index("\n", routed)
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x, y = round(options.x * scale), round(options.y * scale)
    patch = f"\n      NEW {options.layer} ( {x} {y} ) RECT ( -100 -100 100 100 )"
    with open(options.output, "w") as handle:
        handle.write(text[:end] + patch + text[end:])
    print(f"bad inputs: a {options.layer} patch at ({options.x}, {options.y}) um added to the first routed net, "
          f"written to {options.output}")


def closing_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def drop_arcs(options):
    with open(options.input) as handle:
        text = handle.read()
    match = re.search(rf'\bpin\(\s*"?{re.escape(options.pin)}"?\s*\)\s*\{{', text)
    if not match:
        sys.exit(f"bad inputs: no pin {options.pin} in {options.input}")
    start = match.end() - 1
    end = closing_brace(text, start)
    body = text[start:end + 1]

    # Cut every timing group of the pin
    kept = []
    position = 0
    dropped = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if timing.start() < position:
            continue
        close = closing_brace(body, timing.end() - 1)
        kept.append(body[position:timing.start()])
        position = close + 1
        dropped += 1
    kept.append(body[position:])
    if not dropped:
        sys.exit(f"bad inputs: pin {options.pin} has no timing groups in {options.input}")
    with open(options.output, "w") as handle:
        handle.write(text[:start] + "".join(kept) + text[end + 1:])
    print(f"bad inputs: {dropped} timing groups of pin {options.pin} dropped, written to {options.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cut-chain", help="leave one scan input open in the middle of a chain")
    command.add_argument("--chains", required=True, help="chain table of the chain trace")
    command.add_argument("--chain", type=int, required=True)
    command.set_defaults(run=cut_chain)

    command = commands.add_parser("flip-inversion", help="invert one chain's expected polarity")
    command.add_argument("--chain", type=int, required=True)
    command.set_defaults(run=flip_inversion)

    command = commands.add_parser("drop-reset", help="take the reset off one register")
    command.add_argument("--register", required=True)
    command.set_defaults(run=drop_reset)

    command = commands.add_parser("swap-flavor", help="turn RVT and LVT cells into SLVT in a DEF")
    command.add_argument("--every", type=int, default=2)
    command.set_defaults(run=swap_flavor)

    command = commands.add_parser("drop-rows", help="keep only the lower rows of a DEF")
    command.add_argument("--share", type=float, default=0.6)
    command.set_defaults(run=drop_rows)

    command = commands.add_parser("wire-at", help="add a wire patch at a point to the first routed net of a DEF")
    command.add_argument("--x", type=float, required=True)
    command.add_argument("--y", type=float, required=True)
    command.add_argument("--layer", default="M3")
    command.set_defaults(run=wire_at)

    command = commands.add_parser("drop-arcs", help="take every timing arc off one pin of a Liberty view")
    command.add_argument("--pin", required=True)
    command.set_defaults(run=drop_arcs)

    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
