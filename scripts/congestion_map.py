#!/usr/bin/env python3
"""Picture of routing demand from the global router's guides: nets over tracks in each gcell."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def read_def_grid(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    grids = {axis: (int(start), int(count), int(step)) for axis, start, count, step in
             re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text, re.MULTILINE)}
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.MULTILINE):
        tracks.setdefault((layer, axis), []).append(int(step))
    if not units or set(grids) != {"X", "Y"} or not tracks:
        sys.exit(f"congestion_map: {path} has no UNITS, GCELLGRID or TRACKS")
    return int(units.group(1)), grids, tracks


def read_directions(tech_lef):
    directions = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1]
    return directions


def read_guides(path, layers):
    """Boxes by layer, each net's boxes once."""
    boxes = {layer: set() for layer in layers}
    net_boxes = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            net_boxes = set()
        elif words == [")"]:
            for layer, box in net_boxes:
                boxes[layer].add(box)
            net_boxes = None
        elif net_boxes is not None and len(words) == 5:
            if words[4] in boxes:
                net_boxes.add((words[4], tuple(int(value) for value in words[:4])))
        elif net_boxes is not None:
            sys.exit(f"congestion_map: can't read the guide line '{line}'")
    return boxes


def png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colours(ratio):
    """Blue at no demand, through green and yellow, to red at full use and above."""
    stops = np.array([0.0, 0.5, 0.8, 1.0])
    red = np.interp(ratio, stops, [0, 40, 255, 255])
    green = np.interp(ratio, stops, [40, 200, 230, 0])
    blue = np.interp(ratio, stops, [120, 60, 0, 0])
    return np.stack([red, green, blue], axis=-1).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with GCELLGRID and TRACKS")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    units, grids, tracks = read_def_grid(args.def_file)
    directions = read_directions(args.tech_lef)
    x0, columns, step_x = grids["X"]
    y0, rows, step_y = grids["Y"]
    boxes = read_guides(args.guides, args.layers)

    worst = np.zeros((rows, columns))
    lines = [f"{'layer':6} {'tracks/gcell':>12} {'mean use':>9} {'gcells over 100%':>17}"]
    for layer in args.layers:
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        if (layer, axis) not in tracks:
            sys.exit(f"congestion_map: no {axis} tracks for {layer} in {args.def_file}")
        # A layer may have several interleaved track patterns (M2 has seven per row).
        capacity = sum((step_y if axis == "Y" else step_x) / step for step in tracks[(layer, axis)])
        demand = np.zeros((rows, columns))
        for left, bottom, right, top in boxes[layer]:
            demand[(bottom - y0) // step_y:max((top - y0) // step_y, (bottom - y0) // step_y + 1),
                   (left - x0) // step_x:max((right - x0) // step_x, (left - x0) // step_x + 1)] += 1
        ratio = demand / capacity
        worst = np.maximum(worst, ratio)
        lines.append(f"{layer:6} {capacity:12.1f} {100 * ratio.mean():8.1f}% {100 * (ratio > 1).mean():16.2f}%")
    lines.append(f"gcells {columns} x {rows} of {step_x / units:.3f} x {step_y / units:.3f} um; "
                 "use is guide boxes over tracks, before blockages and straps")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    image = colours(np.flipud(worst))
    image = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)
    png(args.png, image)


if __name__ == "__main__":
    main()
