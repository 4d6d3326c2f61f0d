#!/usr/bin/env python3
"""Port slacks of the hand-off views in the layout tool's timer against plain OpenSTA on the same files."""

import argparse
import csv
import sys
from pathlib import Path


def read(path):
    if not path.is_file():
        return None
    with open(path, newline="") as file:
        return {row["port"]: row for row in csv.DictReader(file, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=Path, help="folder with the layout tool's views_MODE_CORNER.tsv")
    parser.add_argument("--plain", required=True, type=Path, help="folder with plain OpenSTA's views_MODE_CORNER.tsv")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--tolerance", required=True, type=float, help="ps, on each port and check")
    parser.add_argument("--constants", nargs="*", default=[],
                        help="ports under case analysis in every mode, which plain OpenSTA reports at 0 slack")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = [f"Port slacks of the hand-off views: the layout tool's timer against plain OpenSTA, "
             f"tolerance {args.tolerance:g} ps", ""]
    failures = []
    compared = 0
    for mode in args.modes:
        for corner in args.corners:
            name = f"views_{mode}_{corner}.tsv"
            flow, plain = read(args.flow / name), read(args.plain / name)
            if not flow or not plain:
                failures.append(f"{mode} {corner}: {name} is missing or empty in "
                                f"{args.flow if not flow else args.plain}")
                continue
            if set(flow) != set(plain):
                failures.append(f"{mode} {corner}: the port lists differ "
                                f"({len(set(flow) ^ set(plain))} ports in one only)")
                continue
            largest, at, count = 0.0, "-", 0
            for port in sorted(flow):
                for check in ("setup_ps", "hold_ps"):
                    mine, theirs = flow[port][check], plain[port][check]
                    if port in args.constants and mine == "INF":
                        continue
                    if (mine == "INF") != (theirs == "INF"):
                        failures.append(f"{mode} {corner}: {check[:-3]} of {port} is {mine} in the flow's timer "
                                        f"and {theirs} in plain OpenSTA")
                        continue
                    if mine == "INF":
                        continue
                    count += 1
                    difference = abs(float(mine) - float(theirs))
                    if difference > largest:
                        largest, at = difference, f"{check[:-3]} of {port}"
                    if difference > args.tolerance:
                        failures.append(f"{mode} {corner}: {check[:-3]} of {port} is {mine} ps in the flow's "
                                        f"timer and {theirs} ps in plain OpenSTA")
            compared += count
            lines.append(f"{mode:8} {corner:8} {count:5} port checks, largest difference {largest:.3f} ps ({at})")
    lines.append("")
    if args.constants:
        lines.append(f"Not compared: {', '.join(args.constants)}, constant under case analysis in every mode "
                     "(no slack in the flow's timer, 0 in plain OpenSTA).")
    lines += [f"  {failure}" for failure in failures[:30]]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} plain timer: {compared} port checks, {len(failures)} beyond {args.tolerance:g} ps or unmatched")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
