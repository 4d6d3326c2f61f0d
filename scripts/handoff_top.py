#!/usr/bin/env python3
"""Small top netlist that instantiates the block once, port for port, from its LEF abstract."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"handoff_top: {message}", file=sys.stderr)
    sys.exit(1)


def signal_pins(lef_text, macro):
    block = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", lef_text, re.M | re.S)
    if not block:
        fail(f"no MACRO {macro} in the LEF")
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", block.group(1), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            fail(f"pin {name} has no direction")
        pins.append((name, direction.group(1).lower()))
    if not pins:
        fail(f"MACRO {macro} has no signal pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if not args.lef.is_file():
        fail(f"missing {args.lef}")

    ports = {}
    buses = defaultdict(list)
    for name, direction in signal_pins(args.lef.read_text(), args.macro):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
            ports.setdefault(match.group(1), direction)
        else:
            ports[name] = direction

    declarations = []
    for name, direction in sorted(ports.items()):
        word = {"input": "input", "output": "output", "inout": "inout"}[direction]
        if name in buses:
            bits = sorted(buses[name])
            if bits != list(range(len(bits))):
                fail(f"bus {name} has gaps")
            declarations.append(f"  {word} [{bits[-1]}:0] {name}")
        else:
            declarations.append(f"  {word} {name}")

    lines = [f"module {args.top} ("]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {args.macro} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines.append("  );")
    lines.append("endmodule")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_top: {args.top} with {len(ports)} ports in {args.out}")


if __name__ == "__main__":
    main()
