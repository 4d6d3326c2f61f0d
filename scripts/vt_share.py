#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a Verilog netlist."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent")
    args = parser.parse_args()

    counts = Counter()
    cell = re.compile(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s+\S")
    with open(args.netlist) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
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
