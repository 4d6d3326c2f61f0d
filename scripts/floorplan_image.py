#!/usr/bin/env python3
"""Floorplan picture of a layout DEF: outline, macros, standard cells by unit and pins by edge."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Unit colours, in legend order. Bank and stage indices share a colour, lanes get one each.
UNITS = [
    ("u_intake", "intake", 0x1F77B4),
    ("u_residual_buffer", "residual buffer", 0x17BECF),
    ("u_policy_fetch", "policy fetch", 0xFF7F0E),
    ("g_bank[n].u_policy_bank", "policy banks", 0x8C564B),
    ("g_stage[n].u_policy_stage", "staging", 0xE377C2),
    ("g_lane[0].u_stitch_lane", "lane 0", 0x2CA02C),
    ("g_lane[1].u_stitch_lane", "lane 1", 0x9BD77F),
    ("g_lane[2].u_stitch_lane", "lane 2", 0x006D2C),
    ("g_lane[3].u_stitch_lane", "lane 3", 0xC7E9C0),
    ("g_lane[4].u_stitch_lane", "lane 4", 0x41AB5D),
    ("u_srh_builder", "SRH builder", 0xD62728),
    ("u_axi_slave", "AXI slave", 0x9467BD),
    ("u_control_regs", "control registers", 0xBCBD22),
]
GREY = 0xB4B4B4
GREY_LABEL = "clock tree, hold, repair and scan buffers"

# Pin groups by port name, in legend order
PIN_GROUPS = [
    (r"in_", "intake", 0x1F77B4),
    (r"out_", "descriptor", 0xD62728),
    (r"s_axi_", "AXI4-Lite", 0x9467BD),
    (r"scan_(in|out|en|mode)", "scan", 0x2CA02C),
    (r"", "clocks and resets", 0x000000),
]

# Cells that synthesis left unnamed take the unit of the registers they connect to. Clock, scan and
# wide control nets would join every unit, so they are not followed.
SKIPPED_PINS = {"CLK", "GCLK", "SI", "SE"}
MAX_NET_PINS = 24
TRACED = re.compile(r"^(_\d+_|clockgate\$_\d+|remap\d+)$")
SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")


def read_lef_sizes(paths):
    """Width and height of every macro of the LEF files, in microns."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return sizes


def kit_lefs(kit_json):
    kit = json.loads(Path(kit_json).read_text())
    return kit["cell_lefs"] + kit["macro_lefs"]


def clean(name):
    return name.replace("\\", "")


def read_def(path, sections=("COMPONENTS", "PINS", "NETS")):
    """Die, components, pins and net connections of a DEF, each section only if asked for."""
    layout = {"units": 1000, "die": None, "components": {}, "pins": [], "nets": []}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout["die"] = [value / layout["units"] for value in numbers[:4]]
                elif words[0] in sections and len(words) == 3:
                    section = words[0]
                    statement = []
                continue
            if words[:2] == ["END", section]:
                sections = tuple(name for name in sections if name != section)
                section = None
                if not sections:
                    break
                continue
            if words[0] == "-":
                statement = words
            elif statement:
                if section == "NETS" and words[0] in ("+", "NEW"):
                    statement.append("+")
                else:
                    statement.extend(words)
            if statement and (statement[-1] == ";" or (section == "NETS" and "+" in statement)):
                read_statement(layout, section, statement)
                statement = []
    if layout["die"] is None:
        sys.exit(f"{path}: no DIEAREA")
    return layout


def read_statement(layout, section, words):
    units = layout["units"]
    if section == "COMPONENTS":
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                layout["components"][clean(words[1])] = (words[2], int(words[at + 2]) / units,
                                                         int(words[at + 3]) / units, words[at + 5])
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                layout["pins"].append((clean(words[1]), layer, int(words[at + 2]) / units,
                                       int(words[at + 3]) / units))
    elif section == "NETS":
        end = words.index("+") if "+" in words else len(words)
        body = words[2:end]
        pins = []
        for index in range(0, len(body) - 3, 4):
            if body[index] == "(" and body[index + 3] == ")" and body[index + 1] != "PIN":
                pins.append((clean(body[index + 1]), body[index + 2]))
        layout["nets"].append(pins)


def unit_of(name):
    """Colour key of a named instance: the first level of its name, or two for generate blocks."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    unit = ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
    return re.sub(r"^(g_(bank|stage))\[\d+\]", r"\1[n]", unit)


def assign_units(components, nets, known):
    """Unit of every standard cell: its own name, else the nearest named registers' unit by nets."""
    units = {}
    traced = set()
    for name in components:
        unit = unit_of(name)
        if unit in known:
            units[name] = unit
        elif TRACED.match(name):
            traced.add(name)

    cell_nets = defaultdict(list)
    net_cells = []
    for pins in nets:
        cells = [cell for cell, pin in pins if pin not in SKIPPED_PINS and cell in components]
        if 1 < len(cells) <= MAX_NET_PINS:
            for cell in cells:
                cell_nets[cell].append(len(net_cells))
            net_cells.append(cells)

    # Breadth first from the named registers: a cell takes the unit that most of its nearest
    # labelled neighbours have. Buffers pass a unit on, but keep their grey.
    reached = dict(units)
    frontier = list(units)
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for net in cell_nets[cell]:
                for other in net_cells[net]:
                    if other not in reached:
                        votes[other][reached[cell]] += 1
        for cell, count in votes.items():
            reached[cell] = max(sorted(count), key=count.__getitem__)
        frontier = list(votes)
    for cell in traced:
        if cell in reached:
            units[cell] = reached[cell]
    return units, len(traced), sum(cell in reached for cell in traced)


def macro_label(name):
    """Short label of an SRAM macro: bank and list or descriptor, or residual slice."""
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        column = re.search(r"g_list\[(\d+)\]", name)
        return [f"B{bank.group(1)}", f"L{column.group(1)}" if column else "D"]
    slice_index = re.search(r"g_slice\[(\d+)\]", name)
    if slice_index:
        return [f"R{slice_index.group(1)}"]
    return [name.split(".")[-2] if "." in name else name]


class Picture:
    """A KLayout layout with one coloured layer per legend entry, rendered off screen."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, pattern=0, width=1, style=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{len(self.layers) + 1}/0"
        node.fill_color = fill
        node.frame_color = fill if frame is None else frame
        node.dither_pattern = pattern
        node.width = width
        if style is not None:
            node.line_style = style
        self.layers.append(node)
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, string, x, y, halign=0, valign=0):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, view_box, width):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                           ("text-color", "#000000"), ("apply-text-trans", "true"),
                           ("bitmap-oversampling", "1"), ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for node in self.layers:
            view.insert_layer(view.end_layers(), node)
        left, bottom, right, top = view_box
        height = round(width * (top - bottom) / (right - left))
        view.zoom_box(db.DBox(left, bottom, right, top))
        view.save_image(str(path), width, height)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="kit.json of the kit folder, for the LEF files")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    if not Path(args.def_file).exists():
        sys.exit(f"floorplan_image: no DEF {args.def_file} (FLOORPLAN_DEF names another)")
    sizes = read_lef_sizes(kit_lefs(args.kit))
    layout = read_def(args.def_file)
    components = layout["components"]
    if not components:
        sys.exit(f"floorplan_image: {args.def_file} has no placed components")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"floorplan_image: no LEF size for {', '.join(missing[:5])}")

    known = {key for key, _, _ in UNITS}
    macros = {name: entry for name, entry in components.items() if entry[0].startswith("fake")}
    cells = {name: entry for name, entry in components.items()
             if name not in macros and not SKIPPED_CELLS.match(entry[0])}
    units, traced, reached = assign_units(cells, layout["nets"], known)

    picture = Picture()
    die_left, die_bottom, die_right, die_top = layout["die"]

    # Standard cells, grey first so that the units draw over them
    grey_layer = picture.layer(GREY)
    unit_layers = {key: picture.layer(colour) for key, _, colour in UNITS}
    counts = Counter()
    for name, (master, x, y, orient) in cells.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = units.get(name)
        picture.box(unit_layers[unit] if unit else grey_layer, x, y, x + width, y + height)
        counts[unit] += 1

    # Core and die outlines
    core_layer = picture.layer(0x606060, pattern=1, style=2)
    die_layer = picture.layer(0x000000, pattern=1, width=2)
    # The end caps of the rows mark the core edges.
    taps = [(x, y, *sizes[master]) for master, x, y, _ in components.values() if master.startswith("TAPCELL")]
    if taps:
        picture.box(core_layer, min(x for x, _, _, _ in taps), min(y for _, y, _, _ in taps),
                    max(x + width for x, _, width, _ in taps), max(y + height for _, y, _, height in taps))
    picture.box(die_layer, die_left, die_bottom, die_right, die_top)

    # Macros and their labels
    macro_layer = picture.layer(0xF2F2F2, frame=0x000000, pattern=0, width=1)
    label_layer = picture.layer(0x000000, pattern=1)
    for name, (master, x, y, orient) in sorted(macros.items()):
        width, height = sizes[master]
        picture.box(macro_layer, x, y, x + width, y + height)
        lines = macro_label(name)
        for row, line in enumerate(lines):
            picture.text(label_layer, line, x + width / 2, y + height / 2 + (len(lines) / 2 - row - 0.5) * 5,
                         halign=1, valign=1)

    # Pins as ticks outside the die edge
    tick = 4.0
    half = 0.4
    pin_layers = [picture.layer(colour) for _, _, colour in PIN_GROUPS]
    sides = Counter()
    for name, layer, x, y in layout["pins"]:
        if layer == "M7" or name in ("VDD", "VSS"):
            continue
        group = next(index for index, (pattern, _, _) in enumerate(PIN_GROUPS) if re.match(pattern, name))
        if x <= die_left + 0.5:
            picture.box(pin_layers[group], die_left - tick, y - half, die_left, y + half)
            sides["west"] += 1
        elif x >= die_right - 0.5:
            picture.box(pin_layers[group], die_right, y - half, die_right + tick, y + half)
            sides["east"] += 1
        elif y >= die_top - 0.5:
            picture.box(pin_layers[group], x - half, die_top, x + half, die_top + tick)
            sides["north"] += 1
        else:
            picture.box(pin_layers[group], x - half, die_bottom - tick, x + half, die_bottom)
            sides["south"] += 1

    # Legend below the die, four columns
    die_width = die_right - die_left
    unit_px = args.width / (die_width + 16)
    line = 13 / unit_px
    swatch = 8 / unit_px
    entries = [(colour, f"{label} ({key})") for key, label, colour in UNITS if counts[key]]
    entries.append((GREY, GREY_LABEL))
    entries += [(colour, f"pins: {label}") for _, label, colour in PIN_GROUPS]
    entries.append((0xF2F2F2, "macros: Bn Lk list k of bank n, Bn D descriptor, Rn residual slice n"))
    columns = 2
    column_width = die_width / columns
    legend_top = die_bottom - tick - 2 * line
    text_layer = picture.layer(0x000000, pattern=1)
    for index, (colour, label) in enumerate(entries):
        column, row = index % columns, index // columns
        x = die_left + column * column_width
        y = legend_top - row * line
        swatch_layer = picture.layer(colour, frame=0x000000)
        picture.box(swatch_layer, x, y - swatch / 2, x + swatch * 1.6, y + swatch / 2)
        picture.text(text_layer, label, x + swatch * 2.2, y, valign=1)
    legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * line

    title = (f"{Path(args.def_file).stem}: die {die_width:.3f} x {die_top - die_bottom:.3f} um, "
             f"{len(cells)} cells, {len(macros)} macros")
    picture.text(text_layer, title, die_left, die_top + tick + line * 0.7, valign=1)

    height = picture.save(args.png, (die_left - 8, legend_bottom, die_right + 8, die_top + tick + 1.6 * line),
                          args.width)
    print(f"floorplan_image: {args.png}, {args.width} x {height} px; {len(cells)} cells, {len(macros)} macros, "
          f"{traced} unnamed cells of which {reached} traced to a unit; pins "
          + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    for key, label, _ in UNITS:
        if counts[key]:
            print(f"  {label}: {counts[key]} cells")
    print(f"  grey: {counts[None]} cells")


if __name__ == "__main__":
    main()
