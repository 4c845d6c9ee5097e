#!/usr/bin/env python3
"""Frozen-check exceptions of the functional ECO, from the ECO stage's change list."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="reports/eco_changes.txt of the ECO stage")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list must match")
    options = parser.parse_args()

    # Collect the removed cells and the added registers
    names = []
    with open(options.changes) as changes:
        for line in changes:
            words = line.split()
            if not words:
                continue
            if words[0] == "removed" or (words[0] == "added" and words[2].startswith("SDFH")):
                names.append(words[1].replace("\\", ""))
            elif words[0] not in ("added", "stitched"):
                sys.exit(f"frozen except: cannot read line {line.strip()!r}")
    if not names:
        sys.exit("frozen except: the change list names no removed cell and no added register")
    print(f"frozen except: {len(names)} names from {options.changes}")

    if options.config is None:
        print("except = [")
        for name in names:
            print(f'  "{name}",')
        print("]")
        return

    # Compare with the configuration
    text = open(options.config).read()
    match = re.search(r"^except\s*=\s*\[\s*\n(.*?)^\]", text, re.M | re.S)
    if match is None:
        sys.exit(f"frozen except: {options.config} has no except list")
    listed = re.findall(r'"([^"]+)"', match.group(1))
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    for name in missing[:10]:
        print(f"frozen except: {name} changed but is not listed")
    for name in extra[:10]:
        print(f"frozen except: {name} is listed but did not change")
    if missing or extra:
        sys.exit(f"frozen except: FAIL ({len(missing)} not listed, {len(extra)} listed without a change)")
    print(f"frozen except: PASS ({len(listed)} names match)")


if __name__ == "__main__":
    main()
