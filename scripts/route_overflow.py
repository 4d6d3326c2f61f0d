#!/usr/bin/env python3
"""Overflow per layer from the global router's final congestion table; fails unless every layer is at zero."""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def read_table(log):
    lines = Path(log).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        sys.exit(f"route_overflow: no final congestion report in {log}")
    rows = {}
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Total"):
            break
        match = ROW.match(line.strip())
        if match:
            layer, resource, demand, usage, horizontal, vertical, total = match.groups()
            rows[layer] = (int(resource), int(demand), float(usage), int(horizontal), int(vertical), int(total))
        elif line.strip() and not set(line.strip()) <= set("-") and not line.startswith("Layer"):
            sys.exit(f"route_overflow: can't read the line '{line.strip()}' of {log}")
    else:
        sys.exit(f"route_overflow: the congestion table in {log} has no Total line")
    if not rows:
        sys.exit(f"route_overflow: the congestion table in {log} has no layers")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the global routing stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers that must be in the table")
    args = parser.parse_args()

    rows = read_table(args.log)
    missing = [layer for layer in args.layers if layer not in rows]
    if missing:
        sys.exit(f"route_overflow: no row for {', '.join(missing)} in {args.log}")

    lines = [f"{'layer':6} {'resource':>9} {'demand':>9} {'usage':>7} {'overflow_h':>10} {'overflow_v':>10} {'overflow':>8}"]
    for layer, (resource, demand, usage, horizontal, vertical, total) in rows.items():
        lines.append(f"{layer:6} {resource:9d} {demand:9d} {usage:6.2f}% {horizontal:10d} {vertical:10d} {total:8d}")
    overflow = {layer: row[5] for layer, row in rows.items() if row[5]}
    lines.append(f"total overflow {sum(overflow.values())}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if overflow:
        detail = ", ".join(f"{count} on {layer}" for layer, count in overflow.items())
        sys.exit(f"route_overflow: global routing leaves overflow ({detail}); detailed routing is not started")


if __name__ == "__main__":
    main()
