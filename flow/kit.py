#!/usr/bin/env python3
"""Seven-metal ASAP7 kit: the stock platform with M8, M9 and everything above them taken out."""

import argparse
import json
import re
import sys
from pathlib import Path

REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
ROUTING_LAYERS = [f"M{level}" for level in range(1, 8)]
CUT_LAYERS = [f"V{level}" for level in range(1, 7)]

THRESHOLDS = ["LVT", "RVT", "SLVT"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
CELL_LEF_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]


def fail(message):
    print(f"kit: {message}", file=sys.stderr)
    sys.exit(1)


def lef_blocks(text):
    """Split a LEF into top-level statements: (kind, name, text)."""
    blocks = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not match:
            blocks.append(("text", None, line))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(rf"^\s*END\s+{re.escape(name)}\s*$")
        body = [line]
        index += 1
        while index < len(lines) and not end.match(lines[index]):
            body.append(lines[index])
            index += 1
        if index == len(lines):
            fail(f"no END for {kind} {name}")
        body.append(lines[index])
        index += 1
        blocks.append((kind, name, "".join(body)))
    return blocks


def layers_used(block_text):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block_text, re.MULTILINE))


def trim_tech_lef(source, target):
    kept, dropped = [], []
    for kind, name, text in lef_blocks(source.read_text()):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            dropped.append(name)
        elif kind in ("VIA", "VIARULE") and layers_used(text) & REMOVED_LAYERS:
            dropped.append(name)
        else:
            kept.append(text)
    missing = REMOVED_LAYERS - set(dropped)
    if missing:
        fail(f"layers not found in {source}: {sorted(missing)}")
    result = "".join(kept)
    for layer in ROUTING_LAYERS + CUT_LAYERS:
        if not re.search(rf"^LAYER\s+{layer}\s*$", result, re.MULTILINE):
            fail(f"{layer} is missing from the trimmed LEF")
    target.write_text(result)
    return dropped


def trim_layer_map(lyt, target):
    """Keep the map's entries for the layers that stay; return them and the GDS layer numbers of the others."""
    # The stock .lyt holds the LEF/DEF layer map as one layer_map(...) expression.
    match = re.search(r"<layer-map>layer_map\(([^)]+)\)</layer-map>", lyt.read_text())
    if not match:
        fail(f"no LEF/DEF layer map in {lyt}")
    entries = re.findall(r"'([^']+)'", match.group(1))
    kept = []
    removed = {}
    for entry in entries:
        name = entry.split(":")[0].strip().split(".")[0]
        if name not in REMOVED_LAYERS:
            kept.append(entry.strip())
            continue
        number = re.search(r":\s*(\d+)/\d+", entry)
        if not number:
            fail(f"no GDS layer in the map entry '{entry}'")
        removed[name] = int(number.group(1))
    for layer in ROUTING_LAYERS:
        if not any(entry.startswith(f"{layer} ") for entry in kept):
            fail(f"{layer} is missing from the layer map")
    for layer in REMOVED_LAYERS - {"Pad"}:
        if layer not in removed:
            fail(f"{layer} is missing from the stock layer map")
    target.write_text("\n".join(kept) + "\n")
    return kept, removed


def trim_lyt(lyt, layer_map, tech_lef, target):
    text = lyt.read_text()
    expression = "layer_map(" + ";".join(f"'{entry}'" for entry in layer_map) + ")"
    text = re.sub(r"<layer-map>layer_map\([^)]+\)</layer-map>", f"<layer-map>{expression}</layer-map>", text)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    target.write_text(text)


def trim_commands(source, target, pattern, keep):
    lines = []
    for line in source.read_text().splitlines():
        match = re.search(pattern, line)
        if match and match.group(1) not in keep:
            continue
        if line.strip() and not line.lstrip().startswith("#"):
            lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return lines


def library_files(platform, corner):
    folder = platform / "lib" / "NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group, date in LIBRARY_GROUPS.items():
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            path = folder / f"asap7sc7p5t_{group}_{threshold}_{CORNERS[corner]}_nldm_{date}{suffix}"
            if not path.is_file():
                fail(f"missing {path}")
            files.append(str(path))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    platform = args.platform.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    tech_lef = out / "tech.lef"
    dropped = trim_tech_lef(platform / "lef" / "asap7_tech_1x_201209.lef", tech_lef)
    layer_map, removed_numbers = trim_layer_map(platform / "KLayout" / "asap7.lyt", out / "layers.map")
    trim_lyt(platform / "KLayout" / "asap7.lyt", layer_map, tech_lef, out / "asap7_7m.lyt")

    rc_lines = trim_commands(platform / "setRC.tcl", out / "rc.tcl",
                             r"set_layer_rc\s+-(?:layer|via)\s+(\S+)", ROUTING_LAYERS + CUT_LAYERS)
    if sum("set_layer_rc" in line for line in rc_lines) != len(ROUTING_LAYERS + CUT_LAYERS):
        fail("rc.tcl does not cover M1 to M7 and V1 to V6")
    track_lines = trim_commands(platform / "openRoad" / "make_tracks.tcl", out / "tracks.tcl",
                                r"make_tracks\s+(\S+)", ROUTING_LAYERS)
    if {line.split()[1] for line in track_lines} != set(ROUTING_LAYERS):
        fail("tracks.tcl does not cover exactly M1 to M7")

    lef = platform / "lef"
    cell_lefs = [str(lef / f"asap7sc7p5t_28_{CELL_LEF_TAGS[t]}_1x_220121a.lef") for t in THRESHOLDS]
    macro_lefs = [str(lef / f"{name}.lef") for name in MACROS]
    macro_libs = [str(platform / "lib" / "NLDM" / f"{name}.lib") for name in MACROS]
    cell_gds = [str(platform / "gds" / f"asap7sc7p5t_28_{CELL_LEF_TAGS[t]}_220121a.gds") for t in THRESHOLDS]
    rcx_rules = str(platform / "rcx_patterns.rules")
    for path in cell_lefs + macro_lefs + macro_libs + cell_gds + [rcx_rules]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    settings = {
        "tech_lef": str(tech_lef),
        "cell_lefs": cell_lefs,
        "macro_lefs": macro_lefs,
        "macro_libs": macro_libs,
        "macros": MACROS,
        "rc": str(out / "rc.tcl"),
        "tracks": str(out / "tracks.tcl"),
        "layer_map": str(out / "layers.map"),
        "removed_gds_layers": removed_numbers,
        "cell_gds": cell_gds,
        "rcx_rules": rcx_rules,
        "lyt": str(out / "asap7_7m.lyt"),
        "routing_layers": ROUTING_LAYERS,
    }
    for corner in CORNERS:
        settings[f"libs_{corner}"] = library_files(platform, corner)
    (out / "kit.json").write_text(json.dumps(settings, indent=2) + "\n")

    # The stages are Tcl, so the same lists go into a file that they can source.
    with open(out / "kit.tcl", "w") as tcl:
        for key, value in settings.items():
            if isinstance(value, dict):
                value = [f"{name} {number}" for name, number in sorted(value.items())]
            words = value if isinstance(value, list) else [value]
            tcl.write(f"set kit({key}) {{{' '.join(words)}}}\n")

    print(f"kit: removed {', '.join(dropped)}; wrote {out}")


if __name__ == "__main__":
    main()
