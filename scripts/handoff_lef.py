#!/usr/bin/env python3
"""Hand-off LEF abstract: the final abstract with supply pins at the feed points and obstructions on the metals only."""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"handoff_lef: {message}", file=sys.stderr)
    sys.exit(1)


def pin_blocks(text):
    return {match.group(1): match for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)}


def rectangles(body):
    """{layer: [(x1, y1, x2, y2)]} of a PIN or OBS body."""
    found = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            found.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            found[layer].append(tuple(float(value) for value in words[1:5]))
    return found


def feed_pin(name, use, points, straps, layer):
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
    for point_layer, x, y in points:
        if point_layer != layer:
            fail(f"{name} feed point ({x}, {y}) is on {point_layer}, not {layer}")
        strap = [rect for rect in straps if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
        if not strap:
            fail(f"{name} feed point ({x}, {y}) is on no {layer} strap of {name}")
        x1, _, x2, _ = strap[0]
        half = (x2 - x1) / 2
        lines += ["    PORT", f"      LAYER {layer} ;",
                  f"        RECT  {x1:.3f} {y - half:.3f} {x2:.3f} {y + half:.3f} ;", "    END"]
    lines.append(f"  END {name}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path, help="abstract written by the final stage")
    parser.add_argument("--sources", required=True, type=Path, help="feed points of the supply nets")
    parser.add_argument("--layers", required=True, nargs="+", help="metals that may carry obstructions")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    for path in (args.lef, args.sources):
        if not path.is_file():
            fail(f"missing {path}")

    text = args.lef.read_text()
    sources = tomllib.loads(args.sources.read_text()).get("power", {}).get("sources", {})
    if not sources:
        fail(f"{args.sources} lists no feed point")

    # Supply pins, one port a feed point, each a square as wide as its strap
    pins = pin_blocks(text)
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins:
            fail(f"the abstract has no {name} pin")
        if name not in sources:
            fail(f"{args.sources} has no feed points of {name}")
        body = pins[name].group(0)
        straps = rectangles(body)
        layer = sources[name][0][0]
        replacement = feed_pin(name, use, sources[name], straps.get(layer, []), layer)
        text = text.replace(body, replacement)

    # Obstructions on the metals alone: the implant layers belong to the cells, not to the block.
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        fail("the abstract has no obstruction")
    kept = []
    for layer, rects in rectangles(obstruction.group(1)).items():
        if layer not in args.layers:
            continue
        kept.append(f"    LAYER {layer} ;")
        kept += [f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in rects]
    if not kept:
        fail("no obstruction is left on the metals")
    text = text.replace(obstruction.group(0), "  OBS\n" + "\n".join(kept) + "\n  END\n")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    counts = {name: len(points) for name, points in sources.items()}
    print(f"handoff_lef: {args.out} with supply pins at {counts} feed points")


if __name__ == "__main__":
    main()
