#!/usr/bin/env python3
"""Checks a LEF abstract of the block against its die, pin plan, feed points and metal stack."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# Pin plan of the floorplan: edge and layer of each port group, first match wins
PLAN = [
    ("in_*", "west", "M4"),
    ("out_*", "east", "M4"),
    ("s_axi_*", "north", "M5"),
    ("scan_*", "north", "M5"),
    ("*_clk", "north", "M5"),
    ("*_rst_n", "north", "M5"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
GRID = 0.001


def die_of(def_path):
    with open(def_path) as file:
        units = None
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return x2 - x1, y2 - y1
            if line.startswith(("COMPONENTS", "PINS")):
                break
    return None


def plan_of(name):
    for pattern, edge, layer in PLAN:
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return edge, layer
    return None


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


def edges_of(rect, width, height):
    x1, y1, x2, y2 = rect
    touched = []
    if abs(x1) < GRID:
        touched.append("west")
    if abs(x2 - width) < GRID:
        touched.append("east")
    if abs(y1) < GRID:
        touched.append("south")
    if abs(y2 - height) < GRID:
        touched.append("north")
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="layout whose die the LEF must have")
    parser.add_argument("--sources", required=True, type=Path, help="feed points of the supply nets")
    parser.add_argument("--layers", required=True, nargs="+", help="the metals of the stack")
    args = parser.parse_args()

    failures = []
    for path in (args.lef, args.def_path, args.sources):
        if not path.is_file():
            print(f"FAIL input: missing {path}")
            sys.exit(1)
    text = args.lef.read_text()
    macro = re.search(rf"^MACRO {re.escape(args.macro)}\n(.*?)^END {re.escape(args.macro)}\n", text, re.M | re.S)
    if not macro:
        print(f"FAIL input: no MACRO {args.macro} in {args.lef}")
        sys.exit(1)
    body = macro.group(1)

    # Die
    die = die_of(args.def_path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not die:
        failures.append(f"die: no DIEAREA in {args.def_path}")
    elif not size:
        failures.append("die: the LEF has no SIZE")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        if abs(width - die[0]) > GRID or abs(height - die[1]) > GRID:
            failures.append(f"die: {width:g} x {height:g} um, the layout is {die[0]:g} x {die[1]:g} um")
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)

    # Layers anywhere in the abstract
    for layer in sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M)) - set(args.layers)):
        failures.append(f"layer {layer}: not a metal of the stack ({args.layers[0]} to {args.layers[-1]})")

    # Signal pins
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S))
    signals = 0
    for name, pin_body in pins.items():
        if name in SUPPLIES:
            continue
        signals += 1
        plan = plan_of(name)
        if not plan:
            failures.append(f"edge {name}: no place in the pin plan")
            continue
        edge, layer = plan
        pin_shapes = shapes(pin_body)
        if not pin_shapes:
            failures.append(f"edge {name}: no shape")
        for shape_layer, rect in pin_shapes:
            if shape_layer != layer:
                failures.append(f"layer {name}: on {shape_layer}, the plan puts it on {layer}")
            touched = edges_of(rect, width, height)
            if edge not in touched:
                failures.append(f"edge {name}: on the {' and '.join(touched) or 'inside of the'} edge, "
                                f"the plan puts it on the {edge} edge")
    if not signals:
        failures.append("edge: the abstract has no signal pin")

    # Supply pins at the feed points
    sources = tomllib.loads(args.sources.read_text()).get("power", {}).get("sources", {})
    for name, use in SUPPLIES.items():
        if name not in pins:
            failures.append(f"supply {name}: missing")
            continue
        if not re.search(rf"USE\s+{use}\s*;", pins[name]):
            failures.append(f"supply {name}: not USE {use}")
        pin_shapes = shapes(pins[name])
        points = sources.get(name, [])
        if not points:
            failures.append(f"supply {name}: {args.sources} lists no feed point")
        for layer, x, y in points:
            if not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for shape_layer, rect in pin_shapes):
                failures.append(f"supply {name}: no pin shape on {layer} at the feed point ({x}, {y})")
        for shape_layer, rect in pin_shapes:
            if not any(layer == shape_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for layer, x, y in points):
                failures.append(f"supply {name}: shape {rect} on {shape_layer} is at no feed point")

    # Obstructions
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if not obstruction:
        failures.append("obstruction: none")
    else:
        for layer in sorted({layer for layer, _ in shapes(obstruction.group(1))} - set(args.layers)):
            failures.append(f"obstruction {layer}: outside {args.layers[0]} to {args.layers[-1]}")

    for failure in failures:
        print(f"FAIL {failure}")
    supply_count = sum(len(points) for points in sources.values())
    if failures:
        print(f"lef check: {len(failures)} failures in {args.lef}")
        sys.exit(1)
    print(f"PASS lef: {width:g} x {height:g} um, {signals} signal pins on their edges, "
          f"{supply_count} supply pins at the feed points, layers {args.layers[0]} to {args.layers[-1]} only")


if __name__ == "__main__":
    main()
