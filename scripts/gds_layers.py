#!/usr/bin/env python3
"""Fails on any shape of a GDS on the layers that the seven-metal stack removed (M8, M9, V7, V8, V9)."""

import argparse
import json
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--kit", required=True, help="kit.json, whose removed_gds_layers give the layer numbers")
    args = parser.parse_args()

    removed = json.loads(Path(args.kit).read_text()).get("removed_gds_layers")
    if not removed:
        sys.exit(f"gds_layers: {args.kit} names no removed layers")
    names = {number: name for name, number in removed.items()}

    if not Path(args.gds).is_file():
        sys.exit(f"gds_layers: no file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.top_cells():
        sys.exit(f"gds_layers: {args.gds} has no cells")

    found = Counter()
    used = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if not count:
            continue
        used[f"{info.layer}/{info.datatype}"] += count
        if info.layer in names:
            found[f"{names[info.layer]} ({info.layer}/{info.datatype})"] += count
    if not used:
        sys.exit(f"gds_layers: {args.gds} has no shapes")
    if found:
        for layer, count in sorted(found.items()):
            print(f"FAIL {layer}: {count} shapes")
        sys.exit(f"gds_layers: {sum(found.values())} shapes on removed layers in {args.gds}")
    print(f"gds_layers: {sum(used.values())} shapes on {len(used)} layers, none on {', '.join(sorted(removed))}")


if __name__ == "__main__":
    main()
