#!/usr/bin/env python3
"""Static drop map of a sign-off run over a strip of the die, with macros and feed points, and feed currents."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

from floorplan_image import Picture, kit_lefs, macro_label, read_def, read_lef_sizes

NETS = ("VDD", "VSS")
COLOUR_STOPS = [
    (0.00, (40, 60, 150)),
    (0.35, (40, 170, 170)),
    (0.60, (120, 200, 60)),
    (0.80, (250, 210, 40)),
    (1.00, (210, 40, 30)),
]
LEVELS = 48


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
            return (red << 16) | (green << 8) | blue
    return 0


def supply_voltage(log):
    """Supply of the run, as its VDD log reports it."""
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", Path(log).read_text(), re.MULTILINE)
    if not match or float(match.group(1)) <= 0:
        sys.exit(f"drop_map: no supply voltage in {log}")
    return float(match.group(1))


def power_corner(report):
    if not Path(report).exists():
        return None
    checks = json.loads(Path(report).read_text()).get("checks", {})
    for item in checks.get("power", {}).get("items", []):
        match = re.search(r"corner (\w+)", item.get("text", ""))
        if match:
            return match.group(1)
    return None


def read_voltages(path):
    """Instance, x, y and voltage of every supply pin in a voltage file."""
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, [])
        wanted = ["Instance", "X location", "Y location", "Voltage"]
        if any(column not in header for column in wanted):
            sys.exit(f"drop_map: {path} lacks one of the columns {', '.join(wanted)}")
        columns = [header.index(column) for column in wanted]
        names, points = [], []
        for row in rows:
            names.append(row[columns[0]].replace("\\", ""))
            points.append((float(row[columns[1]]), float(row[columns[2]]), float(row[columns[3]])))
    if not points:
        sys.exit(f"drop_map: {path} has no rows")
    return names, np.array(points)


def feed_currents(path, points, half):
    """Current into the grid at each feed point: the sum over the resistors that leave its box."""
    currents = [0.0] * len(points)
    layers = {layer for layer, _, _ in points}

    def inside(layer, x, y):
        for index, (point_layer, point_x, point_y) in enumerate(points):
            if point_layer == layer and abs(point_x - x) <= half and abs(point_y - y) <= half:
                return index
        return None

    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, [])
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"drop_map: {path} is not a current file (two nodes and Current)")
        for row in rows:
            if row[0] not in layers and row[3] not in layers:
                continue
            ends = [inside(row[0], float(row[1]), float(row[2])), inside(row[3], float(row[4]), float(row[5]))]
            if ends[0] != ends[1]:
                for end in ends:
                    if end is not None:
                        currents[end] += abs(float(row[6]))
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder, with ir/ and layout/")
    parser.add_argument("--kit", required=True, help="kit.json of the kit folder, for the LEF files")
    parser.add_argument("--sources", required=True, help="TOML with [power.sources] VDD and VSS")
    parser.add_argument("--limits", help="TOML with [limits] ir_drop_pct, drawn on the colour bar")
    parser.add_argument("--def", dest="def_file", help="layout DEF (default: the run's layout/final.def)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", help="table of the feed-point currents")
    parser.add_argument("--x-min", type=float, default=0.0)
    parser.add_argument("--x-max", type=float, default=100.0)
    parser.add_argument("--bin", type=float, default=1.0, help="square bin of the map, um")
    parser.add_argument("--source-half", type=float, default=0.272,
                        help="half the side of a feed point's box (half the M7 strap width), um")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    run = Path(args.run)
    needed = [run / "ir" / f"{net}.{kind}" for net in NETS for kind in ("voltage.csv", "current.csv")]
    needed.append(run / "ir" / "VDD.log")
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        sys.exit(f"drop_map: {args.run} is not a sign-off run with a drop analysis (no {', '.join(missing)})")
    supply = supply_voltage(run / "ir" / "VDD.log")
    corner = power_corner(run / "report.json")
    sources = tomllib.loads(Path(args.sources).read_text()).get("power", {}).get("sources", {})
    if any(not sources.get(net) for net in NETS):
        sys.exit(f"drop_map: {args.sources} has no power.sources for {' and '.join(NETS)}")
    limit = None
    if args.limits:
        limit = tomllib.loads(Path(args.limits).read_text()).get("limits", {}).get("ir_drop_pct")

    layout = read_def(args.def_file or run / "layout" / "final.def", sections=("COMPONENTS",))
    sizes = read_lef_sizes(kit_lefs(args.kit))
    die_left, die_bottom, die_right, die_top = layout["die"]
    macros = {name: entry for name, entry in layout["components"].items() if entry[0].startswith("fake")}

    # Drop at every supply pin: below the supply on VDD, above ground on VSS
    drops = {}
    macro_drops = {}
    worst = {}
    for net in NETS:
        names, points = read_voltages(run / "ir" / f"{net}.voltage.csv")
        drop = (supply - points[:, 2]) if net == "VDD" else points[:, 2]
        drops[net] = np.column_stack([points[:, 0], points[:, 1], drop * 1000])
        worst_index = int(np.argmax(drop))
        worst[net] = (drop[worst_index] * 1000, names[worst_index], points[worst_index, 0], points[worst_index, 1])
        for name, value in zip(names, drop):
            if name in macros:
                macro_drops[(net, name)] = value * 1000

    # Feed-point currents
    currents = {}
    for net in NETS:
        currents[net] = feed_currents(run / "ir" / f"{net}.current.csv", sources[net], args.source_half)
    lines = [f"Feed-point currents of {run}, supply {supply:g} V" + (f", power at {corner}" if corner else ""),
             f"{'net':4} {'layer':5} {'x um':>9} {'y um':>9} {'mA':>8}"]
    for net in NETS:
        for (layer, x, y), current in zip(sources[net], currents[net]):
            lines.append(f"{net:4} {layer:5} {x:9.3f} {y:9.3f} {current * 1000:8.3f}")
        total = sum(currents[net]) * 1000
        lines.append(f"{net:4} total {total:.3f} mA over {len(sources[net])} points, "
                     f"{min(currents[net]) * 1000:.3f} to {max(currents[net]) * 1000:.3f} mA a point")
    for net in NETS:
        value, name, x, y = worst[net]
        lines.append(f"{net} worst drop {value:.1f} mV ({100 * value / 1000 / supply:.2f}%) at {name} ({x:g}, {y:g})")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-4:] if args.report else lines))

    # Colour scale over the window, in steps of 5 mV
    in_window = {net: values[(values[:, 0] >= args.x_min) & (values[:, 0] <= args.x_max)] for net, values in drops.items()}
    top_mv = max([values[:, 2].max() for values in in_window.values() if len(values)] + list(macro_drops.values()))
    scale_mv = 5 * math.ceil(top_mv / 5)

    picture = Picture()
    level_layers = [picture.layer(colour((level + 0.5) / LEVELS)) for level in range(LEVELS)]

    def level_of(value):
        return level_layers[min(int(value / scale_mv * LEVELS), LEVELS - 1)]

    width = args.x_max - args.x_min
    gap = 12.0
    panels = {net: index * (width + gap) - args.x_min for index, net in enumerate(NETS)}
    bar_left = panels[NETS[-1]] + args.x_max + gap
    bar_width = 5.0
    view_left, view_right = args.x_min - 3, bar_left + bar_width + 32
    unit = args.width / (view_right - view_left)
    line = 13 / unit
    macro_layer = picture.layer(0x000000, pattern=1, width=2)
    feed_layer = picture.layer(0xFFFFFF, frame=0x000000, width=1)
    label_layer = picture.layer(0xFFFFFF)
    frame_layer = picture.layer(0x000000, pattern=1)
    text_layer = picture.layer(0x000000, pattern=1)

    for net, shift in panels.items():
        # Binned map of the standard-cell pins: worst drop in each bin
        values = in_window[net]
        columns = np.floor((values[:, 0] - args.x_min) / args.bin).astype(int)
        rows = np.floor((values[:, 1] - die_bottom) / args.bin).astype(int)
        binned = {}
        for column, row, value in zip(columns, rows, values[:, 2]):
            key = (column, row)
            if value > binned.get(key, -1.0):
                binned[key] = value
        for (column, row), value in binned.items():
            left = args.x_min + column * args.bin
            bottom = die_bottom + row * args.bin
            picture.box(level_of(value), shift + left, bottom, shift + min(left + args.bin, args.x_max),
                        min(bottom + args.bin, die_top))

        # Macros, filled with the drop that the run gives them
        for name, (master, x, y, _) in sorted(macros.items()):
            macro_width, macro_height = sizes[master]
            left, right = max(x, args.x_min), min(x + macro_width, args.x_max)
            if right <= left:
                continue
            if (net, name) in macro_drops:
                picture.box(level_of(macro_drops[(net, name)]), shift + left, y, shift + right, y + macro_height)
            picture.box(macro_layer, shift + left, y, shift + right, y + macro_height)
            label = macro_label(name)
            if right - left > 6:
                for row, text in enumerate(label):
                    picture.text(text_layer, text, shift + (left + right) / 2,
                                 y + macro_height / 2 + (len(label) / 2 - row - 0.5) * 5, halign=1, valign=1)

        # Feed points with their current
        for (layer, x, y), current in zip(sources[net], currents[net]):
            if args.x_min <= x <= args.x_max:
                label = f"{current * 1000:.1f}"
                picture.box(feed_layer, shift + x - 1.0, y - 1.0, shift + x + 1.0, y + 1.0)
                picture.box(label_layer, shift + x + 1.3, y - 6 / unit, shift + x + 1.3 + (len(label) * 8 + 4) / unit,
                            y + 6 / unit)
                picture.text(text_layer, label, shift + x + 1.3 + 2 / unit, y, valign=1)

        picture.box(frame_layer, shift + args.x_min, die_bottom, shift + args.x_max, die_top)
        value, name, x, y = worst[net]
        picture.text(text_layer, f"{net}: worst {value:.1f} mV ({100 * value / 1000 / supply:.2f}%)",
                     shift + args.x_min, die_top + 4, valign=1)

    # Colour bar in mV and percent of the supply
    bar_bottom = die_bottom + 10
    bar_height = die_top - die_bottom - 30
    for level, layer in enumerate(level_layers):
        picture.box(layer, bar_left, bar_bottom + level * bar_height / LEVELS,
                    bar_left + bar_width, bar_bottom + (level + 1) * bar_height / LEVELS)
    picture.box(frame_layer, bar_left, bar_bottom, bar_left + bar_width, bar_bottom + bar_height)
    step = 10 if scale_mv > 30 else 5
    for mv in range(0, scale_mv + 1, step):
        y = bar_bottom + mv / scale_mv * bar_height
        picture.box(frame_layer, bar_left + bar_width, y, bar_left + bar_width + 1.5, y)
        picture.text(text_layer, f"{mv} mV {100 * mv / 1000 / supply:.1f}%", bar_left + bar_width + 2.5, y,
                     valign=1)
    if limit is not None:
        y = bar_bottom + limit / 100 * supply * 1000 / scale_mv * bar_height
        if y <= bar_bottom + bar_height:
            picture.box(macro_layer, bar_left - 1.5, y, bar_left + bar_width + 1.5, y)
            picture.text(text_layer, f"limit {limit:g}%", bar_left - 1.5, y + 2.5, valign=1)
    picture.text(text_layer, "drop", bar_left, bar_bottom + bar_height + 4, valign=1)

    # Notes under the panels
    notes = [
        f"Static drop at the supply pins, supply {supply:g} V" + (f", power at {corner}" if corner else "")
        + f", x {args.x_min:g} to {args.x_max:g} um, worst pin in each {args.bin:g} um bin.",
        "Macros outlined and filled with their own drop (Rn residual slice n, Bn Lk bank n list k, Bn D descriptor).",
        "White squares: feed points on M7, with the current each feeds in mA.",
    ]
    for index, note in enumerate(notes):
        picture.text(text_layer, note, args.x_min, die_bottom - (index + 1) * line, valign=1)
    view = (view_left, die_bottom - (len(notes) + 0.8) * line, view_right, die_top + 4 + line)
    height = picture.save(args.png, view, args.width)
    print(f"drop_map: {args.png}, {args.width} x {height} px, scale 0 to {scale_mv} mV")


if __name__ == "__main__":
    main()
