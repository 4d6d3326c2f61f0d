#!/usr/bin/env python3
"""Picture of an ECO: the cells it added and the cells it removed, over the start layout's cells and macros."""

import argparse
import sys

from floorplan_image import Picture, SKIPPED_CELLS, kit_lefs, read_def, read_lef_sizes

KEPT = 0xD9D9D9
MACRO = 0x7F7F7F
REMOVED = 0x1F77B4
ADDED = 0xD62728


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--kit", required=True, help="kit.json of the kit folder, for the LEF files")
    parser.add_argument("--png", required=True)
    parser.add_argument("--margin", type=float, default=12.0, help="um around the changed cells")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_lef_sizes(kit_lefs(args.kit))
    start = read_def(args.start, ("COMPONENTS",))["components"]
    after = read_def(args.def_file, ("COMPONENTS",))["components"]

    def logic(components):
        return {name: place for name, place in components.items() if not SKIPPED_CELLS.match(place[0])}

    start_cells = logic(start)
    after_cells = logic(after)
    removed = {name: place for name, place in start_cells.items() if name not in after_cells}
    added = {name: place for name, place in after_cells.items() if name not in start_cells}
    if not added and not removed:
        sys.exit("eco_image: the two layouts have the same cells")

    picture = Picture()
    layers = {
        "kept": picture.layer(KEPT),
        "macro": picture.layer(0xFFFFFF, MACRO, width=2),
        "removed": picture.layer(REMOVED),
        "added": picture.layer(ADDED),
    }
    for name, (master, x, y, _) in after_cells.items():
        width, height = sizes[master]
        kind = "macro" if master.startswith("fake") else "added" if name in added else "kept"
        picture.box(layers[kind], x, y, x + width, y + height)
    for master, x, y, _ in removed.values():
        width, height = sizes[master]
        picture.box(layers["removed"], x, y, x + width, y + height)

    changed = list(added.values()) + list(removed.values())
    left = min(x for _, x, _, _ in changed) - args.margin
    right = max(x + sizes[master][0] for master, x, _, _ in changed) + args.margin
    bottom = min(y for _, _, y, _ in changed) - args.margin
    top = max(y + sizes[master][1] for master, _, y, _ in changed) + args.margin
    picture.save(args.png, (left, bottom, right, top), args.width)
    print(f"eco_image: {len(added)} added (red), {len(removed)} removed (blue), "
          f"window {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um, {args.png}")


if __name__ == "__main__":
    main()
