#!/usr/bin/env python3
"""Copy of a netlist with the SI pins of two flops on one scan chain swapped."""

import argparse
import re
import sys
from pathlib import Path


def instance_pattern(name):
    # Names with brackets or dots are escaped identifiers in the netlist.
    spelled = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    return re.compile(r"^(\s*SDFH\w+\s+" + re.escape(spelled) + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--positions", type=int, nargs=2, default=(10, 20))
    args = parser.parse_args()

    flops = []
    inside = False
    for line in args.chains.read_text().splitlines():
        if line.startswith("chain "):
            inside = line.split()[1] == str(args.chain)
        elif inside and not line.startswith("#"):
            flops.append(line)
    names = [flops[position] for position in args.positions]

    text = args.netlist.read_text()
    matches = []
    for name in names:
        found = list(instance_pattern(name).finditer(text))
        if len(found) != 1:
            sys.exit(f"{name}: found {len(found)} times in {args.netlist}")
        matches.append(found[0])
    first, second = sorted(matches, key=lambda match: match.start())
    text = (text[: first.start(2)] + second.group(2) + text[first.end(2): second.start(2)]
            + first.group(2) + text[second.end(2):])
    args.out.write_text(text)
    print(f"chain {args.chain}: SI of {names[0]} ({matches[0].group(2)}) and {names[1]} ({matches[1].group(2)}) swapped")


if __name__ == "__main__":
    main()
