#!/usr/bin/env python3
"""GDS of a routed DEF: the DEF's wiring by the kit's layer map, with each cell's layout from the cell GDS."""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="kit.json: LEFs, layer map and the cells' GDS files")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = json.loads(Path(args.kit).read_text())
    lefs = [kit["tech_lef"]] + kit["cell_lefs"] + kit["macro_lefs"]
    # The map has one 'NAME : LAYER/DATATYPE' a line.
    layer_map = db.LayerMap.from_string("\n".join(
        line.strip() for line in Path(kit["layer_map"]).read_text().splitlines() if line.strip()))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = layer_map
    config.create_other_layers = False
    # Paths in full, so that nothing depends on where the DEF lies (a .lyt counts them from there).
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    # Cells come as empty ghosts from the DEF and take their layouts from the cell GDS below.
    config.macro_resolution_mode = 2
    config.dbu = 0.00025

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")
    used = {layout.cell(index).name for index in top.called_cells()}

    for path in kit["cell_gds"]:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds_merge: {path} has a database unit of {library.dbu}, not {layout.dbu}")
        for cell in library.each_cell():
            if cell.name not in used:
                continue
            target = layout.cell(cell.name)
            if not target.is_empty() and not target.is_ghost_cell():
                sys.exit(f"gds_merge: {cell.name} has a layout in more than one cell GDS")
            target.clear()
            target.copy_tree(cell)
            target.ghost_cell = False

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(name):
                cell.ghost_cell = False
                print(f"gds_merge: {name} has no layout and stays empty")
            elif not name.startswith("VIA") and not layout.cell(name).is_proxy():
                missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # No build date in the headers, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out} with {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
