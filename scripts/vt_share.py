#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a Verilog netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Taps, fill and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    with open(path) as text:
        if path.endswith(".def"):
            inside = False
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside and line.lstrip().startswith("- "):
                    yield line.split()[2]
            sys.exit(f"vt_share: no COMPONENTS section in {path}")
        else:
            for line in text:
                match = re.match(r"^\s*(\w+)\s+\S", line)
                if match:
                    yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent")
    args = parser.parse_args()

    counts = Counter()
    cell = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
    for master in masters(args.netlist):
        match = cell.match(master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 cells found in {args.netlist}")
    for flavour in FLAVOURS.values():
        print(f"{flavour}: {counts[flavour]} cells, {100.0 * counts[flavour] / total:.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        sys.exit(f"vt_share: SLVT is {share:.1f}% of the cells, over {args.max_slvt}%")


if __name__ == "__main__":
    main()
