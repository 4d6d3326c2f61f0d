#!/usr/bin/env python3
"""Project checks on the floorplan and placed DEF of waterfall_bsid."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL_UM = 14.0
MAX_SLVT_PERCENT = 35.0
SCAN_CHAINS = 16
ALLOWED_LAYERS = {f"M{level}" for level in range(1, 8)} | {f"V{level}" for level in range(1, 7)}
MACRO_COUNT = 28

# DEF orientations: which way the macro pins face (they are drawn on the west edge), and whether
# the macro is flipped top to bottom.
FACES = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
FLIPPED = {"N": False, "FN": False, "FS": True, "S": True}


class DefError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name]["size"] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else None


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE)
    if not rows:
        raise DefError(f"{path}: no ROWS")
    layout["rows"] = [(int(row[0]) / scale, int(row[1]) / scale, int(row[3]), int(row[5]) / scale) for row in rows]

    layout["components"] = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise DefError(f"{path}: no COMPONENTS section")
    for item in statements(body):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        layout["components"][words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    layout["pins"] = {}
    body = section(text, "PINS")
    if body is None:
        raise DefError(f"{path}: no PINS section")
    for item in statements(body):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        layout["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        }

    layout["blockages"] = []
    body = section(text, "BLOCKAGES") or ""
    for item in statements(body):
        if "PLACEMENT" not in item:
            continue
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            layout["blockages"].append({"soft": "+ SOFT" in item, "box": [int(value) / scale for value in box]})

    layout["layers"] = set()
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name) or ""
        layout["layers"] |= set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+) (\w+) ", body))
    layout["layers"] |= {pin["layer"] for pin in layout["pins"].values() if pin["layer"]}

    layout["nets"] = None
    body = section(text, "NETS")
    if body is not None:
        nets = {}
        for item in statements(body):
            name = item.split()[1]
            nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        layout["nets"] = nets
    return layout


def macro_boxes(layout, sizes):
    boxes = {}
    for name, component in layout["components"].items():
        info = sizes.get(component["master"])
        if info and info["class"] == "BLOCK" and component["x"] is not None:
            width, height = info["size"]
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def check_utilization(layout, sizes):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in layout["components"].values():
        info = sizes.get(component["master"])
        if info is None:
            return False, f"no LEF size for {component['master']}"
        if info["class"] == "CORE WELLTAP" or (info["class"] or "").startswith("CORE WELLTAP"):
            continue
        area += info["size"][0] * info["size"][1]
    utilization = 100.0 * area / core_area
    passed = abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    return passed, f"{utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, aim {TARGET_UTILIZATION}%"


def core_box(layout):
    heights = {row[1] for row in layout["rows"]}
    pitch = min(b - a for a, b in zip(sorted(heights), sorted(heights)[1:])) if len(heights) > 1 else 0.27
    left = min(row[0] for row in layout["rows"])
    right = max(row[0] + row[2] * row[3] for row in layout["rows"])
    return (left, min(heights), right, max(heights) + pitch)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_keepouts(layout, boxes):
    if len(boxes) != MACRO_COUNT:
        return False, f"{len(boxes)} macros, expected {MACRO_COUNT}"
    missing = []
    channels = 0
    for name, box in boxes.items():
        for other, facing in boxes.items():
            gap = facing[0] - box[2]
            if not (0.01 < gap <= MAX_CHANNEL_UM and overlap(box[1], box[3], facing[1], facing[3]) > 0):
                continue
            channels += 1
            middle = ((box[2] + facing[0]) / 2, (max(box[1], facing[1]) + min(box[3], facing[3])) / 2)
            covered = any(blockage["soft"] and blockage["box"][0] <= middle[0] <= blockage["box"][2]
                          and blockage["box"][1] <= middle[1] <= blockage["box"][3]
                          for blockage in layout["blockages"])
            if not covered:
                missing.append(f"{name} | {other}")
    if missing:
        return False, f"{len(missing)} of {channels} channels without a soft blockage: {missing[0]}"
    return True, f"{channels} macro channels, each under a soft blockage"


def check_orientations(layout, boxes):
    centre = (layout["die"][0] + layout["die"][2]) / 2
    wrong = []
    for name, box in boxes.items():
        orient = layout["components"][name]["orient"]
        if orient not in FACES:
            wrong.append(f"{name} {orient}")
            continue
        partners = [other for other, facing in boxes.items() if other != name
                    and overlap(box[1], box[3], facing[1], facing[3]) > 1.0
                    and (abs(facing[0] - box[2]) < 0.01 or abs(box[0] - facing[2]) < 0.01)]
        if partners:
            partner = boxes[partners[0]]
            expected = "east" if partner[0] < box[0] else "west"
        else:
            expected = "east" if (box[0] + box[2]) / 2 < centre else "west"
        below = 0
        current = box
        while True:
            under = [facing for other, facing in boxes.items() if other != name
                     and abs(facing[3] - current[1]) < 0.1 and overlap(current[0], current[2], facing[0], facing[2]) > 1.0]
            if not under:
                break
            current = under[0]
            below += 1
        if FACES[orient] != expected or FLIPPED[orient] != (below % 2 == 1):
            wrong.append(f"{name} {orient}")
    if wrong:
        return False, f"{len(wrong)} macros against the plan, such as {wrong[0]}"
    return True, f"{len(boxes)} macros face the middle or back to back, stacks alternate"


def check_pin_sides(layout):
    left, bottom, right, top = layout["die"]
    width = right - left
    sides = [("in_", "west", lambda pin: abs(pin["x"] - left) < 1.0),
             ("out_", "east", lambda pin: abs(pin["x"] - right) < 1.0),
             ("s_axi_", "north", lambda pin: abs(pin["y"] - top) < 1.0),
             ("scan_", "north", lambda pin: abs(pin["y"] - top) < 1.0)]
    wrong = []
    counted = 0
    for prefix, side, rule in sides:
        for name, pin in layout["pins"].items():
            if not name.startswith(prefix):
                continue
            counted += 1
            if pin["x"] is None or not rule(pin):
                wrong.append(f"{name} not {side}")
    for name in ("core_clk", "axi_clk", "scan_clk", "core_rst_n", "axi_rst_n"):
        pin = layout["pins"].get(name)
        counted += 1
        if pin is None or pin["x"] is None:
            wrong.append(f"{name} missing")
        elif abs(pin["y"] - top) >= 1.0 or abs(pin["x"] - (left + right) / 2) > width / 6:
            wrong.append(f"{name} not at the middle of the north edge")
    if wrong:
        return False, f"{len(wrong)} of {counted} pins on the wrong side, such as {wrong[0]}"
    return True, f"{counted} pins on their edges"


def check_layers(layout, tech_lef):
    text = Path(tech_lef).read_text()
    defined = set(re.findall(r"^LAYER (\S+)", text, re.MULTILINE))
    extra = {"M8", "M9", "V7", "V8", "V9", "Pad"} & defined
    if extra:
        return False, f"the kit's technology LEF still has {sorted(extra)}"
    bad = sorted(layout["layers"] - ALLOWED_LAYERS)
    if bad:
        return False, f"wires or pins on {bad}"
    return True, f"wires and pins only on {sorted(layout['layers'])}"


def check_chains(layout):
    inputs = sorted(name for name in layout["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    outputs = sorted(name for name in layout["pins"] if re.fullmatch(r"scan_out\[\d+\]", name))
    if len(inputs) != SCAN_CHAINS or len(outputs) != SCAN_CHAINS:
        return False, f"{len(inputs)} scan_in and {len(outputs)} scan_out ports, expected {SCAN_CHAINS} each"
    nets = layout["nets"]
    if nets is None:
        return False, "no NETS section to trace the chains"
    loads = defaultdict(list)
    drivers = {}
    port_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Q", "Y"):
                drivers[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    masters = {name: component["master"] for name, component in layout["components"].items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    def successors(net):
        """Scan-data pins and scan_out ports behind a net, through buffers and inverters."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ends:
                found.append(("PIN", ends[current]))
            for inst, pin in loads.get(current, []):
                if pin == "SI" and inst in scan_flops:
                    found.append((inst, pin))
                elif re.match(r"(BUF|HB|INV|CKINV)", masters.get(inst, "")) and (inst, "Y") in drivers:
                    queue.append(drivers[(inst, "Y")])
                elif pin == "D" and masters.get(inst, "").startswith("DLL") and (inst, "Q") in drivers:
                    queue.append(drivers[(inst, "Q")])
                elif pin == "A" and masters.get(inst, "").startswith("AND2") and (inst, "Y") in drivers:
                    queue.append(drivers[(inst, "Y")])
        return found

    ends = {port_net[f"scan_out[{index}]"]: index for index in range(SCAN_CHAINS) if f"scan_out[{index}]" in port_net}
    seen = set()
    lengths = []
    for index in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        if net is None:
            return False, f"scan_in[{index}] has no net"
        count = 0
        while True:
            step = successors(net)
            if len(step) != 1:
                return False, f"chain {index} forks or stops after {count} flops ({len(step)} successors)"
            inst, pin = step[0]
            if inst == "PIN":
                if pin != index:
                    return False, f"chain {index} ends at scan_out[{pin}]"
                break
            if inst in seen:
                return False, f"chain {index} meets {inst} a second time"
            seen.add(inst)
            count += 1
            net = drivers.get((inst, "QN"))
            if net is None:
                return False, f"chain {index} stops at {inst}, whose QN drives nothing"
        lengths.append(count)
    if seen != scan_flops:
        return False, f"{len(scan_flops - seen)} scan flops are in no chain"
    if max(lengths) - min(lengths) > 1:
        return False, f"chain lengths run from {min(lengths)} to {max(lengths)}, more than one apart"
    return True, f"{SCAN_CHAINS} chains over {len(seen)} flops, {min(lengths)} to {max(lengths)} long"


def check_placed(layout, sizes):
    unplaced = [name for name, component in layout["components"].items() if component["x"] is None]
    if unplaced:
        return False, f"{len(unplaced)} instances unplaced, such as {unplaced[0]}"
    flavours = defaultdict(int)
    for component in layout["components"].values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if match and not (sizes.get(component["master"], {}).get("class") or "").startswith("CORE WELLTAP"):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        return False, "no standard cells"
    share = 100.0 * flavours["SL"] / total
    return share <= MAX_SLVT_PERCENT, f"{len(layout['components'])} instances placed, SLVT {share:.1f}% of {total} cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="kit.json of the seven-metal kit")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    args = parser.parse_args()

    results = []
    try:
        kit = json.loads(Path(args.kit).read_text())
        sizes = read_lef_sizes(kit["cell_lefs"] + kit["macro_lefs"])
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
    except (OSError, KeyError, ValueError, DefError) as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    boxes = macro_boxes(placed, sizes)
    checks = [
        ("utilization", lambda: check_utilization(floorplan, sizes)),
        ("keepout", lambda: check_keepouts(placed, boxes)),
        ("orientation", lambda: check_orientations(placed, boxes)),
        ("side", lambda: check_pin_sides(placed)),
        ("layer", lambda: check_layers(placed, kit["tech_lef"])),
        ("chains", lambda: check_chains(placed)),
        ("placement", lambda: check_placed(placed, sizes)),
    ]
    for name, check in checks:
        try:
            passed, detail = check()
        except Exception as error:  # a check that crashes has failed
            passed, detail = False, f"{type(error).__name__}: {error}"
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
