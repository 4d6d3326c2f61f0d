#!/usr/bin/env python3
"""Share of the M6 and M7 routing tracks over the core that the supply straps of a DEF take."""

import argparse
import re
import sys
from pathlib import Path


def lef_layers(path):
    """Width, spacing and direction of each routing layer of the technology LEF, in microns."""
    layers = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
            layers[name] = {}
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[:1] in (["WIDTH"], ["SPACING"], ["DIRECTION"]) and len(words) >= 2:
            layers[name].setdefault(words[0].lower(), words[1].rstrip(";"))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE)
    body = re.search(r"^SPECIALNETS\b.*?;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not units or not rows or not body:
        sys.exit(f"strap_share: {args.def_file} lacks UNITS, ROWS or SPECIALNETS")
    scale = int(units.group(1))
    left = min(int(row[0]) for row in rows)
    right = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    bottom = min(int(row[1]) for row in rows)
    top = max(int(row[1]) for row in rows) + min(int(b[1]) - int(a[1]) for a, b in zip(
        sorted(rows, key=lambda row: int(row[1])), sorted(rows, key=lambda row: int(row[1]))[1:])
        if int(b[1]) > int(a[1]))
    layers = lef_layers(args.tech_lef)

    failed = False
    for layer in args.layers:
        rule = layers.get(layer)
        if not rule or not {"width", "spacing", "direction"} <= set(rule):
            sys.exit(f"strap_share: no width, spacing or direction for {layer} in {args.tech_lef}")
        horizontal = rule["direction"] == "HORIZONTAL"
        reach = (float(rule["width"]) / 2 + float(rule["spacing"])) * scale
        axis = "Y" if horizontal else "X"
        tracks = []
        for start, count, step in re.findall(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;",
                                             text, re.MULTILINE):
            tracks += [int(start) + index * int(step) for index in range(int(count))]
        low, high = (bottom, top) if horizontal else (left, right)
        tracks = sorted(track for track in set(tracks) if low <= track <= high)
        if not tracks:
            sys.exit(f"strap_share: no {layer} tracks over the core in {args.def_file}")
        straps = []
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            if horizontal and y0 == y1:
                straps.append((int(y0) - half, int(y0) + half))
            elif not horizontal and x0 == x1:
                straps.append((int(x0) - half, int(x0) + half))
        taken = sum(1 for track in tracks if any(start - reach < track < end + reach for start, end in straps))
        share = 100.0 * taken / len(tracks)
        over = share > args.max_percent
        failed |= over
        print(f"{'FAIL' if over else 'PASS'} {layer}: {len(straps)} straps take {taken} of {len(tracks)} tracks "
              f"({share:.1f}%, at most {args.max_percent:g}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
