#!/usr/bin/env python3
"""Checks that a netlist of the block has exactly the ports of its LEF abstract, and supplies where asked."""

import argparse
import re
import sys
from pathlib import Path


def lef_pins(text, macro):
    block = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not block:
        return None
    return dict(re.findall(r"^  PIN (\S+)\n.*?DIRECTION (\w+) ;", block.group(1), re.M | re.S))


def netlist_ports(text, module):
    header = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\);(.*?)(?=^\s*(?:wire|assign|[A-Za-z]\w*\s+\S+\s*\())",
                       text, re.M | re.S)
    if not header:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              header.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--supplies", nargs="*", default=[], help="supply ports that the netlist must have and connect")
    args = parser.parse_args()

    for path in (args.netlist, args.lef):
        if not path.is_file():
            print(f"FAIL input: missing {path}")
            sys.exit(1)
    pins = lef_pins(args.lef.read_text(), args.module)
    text = args.netlist.read_text()
    ports = netlist_ports(text, args.module)
    if pins is None or ports is None:
        print(f"FAIL input: no {args.module} in {args.lef if pins is None else args.netlist}")
        sys.exit(1)

    failures = []
    supplies = {name for name, direction in pins.items() if name in ("VDD", "VSS")}
    expected = {name: direction.lower() for name, direction in pins.items() if name not in supplies}
    for name in args.supplies:
        expected[name] = "inout"
    for name in sorted(set(expected) - set(ports)):
        kind = "supply" if name in args.supplies else "port"
        failures.append(f"{kind} {name}: in the abstract, not in the netlist")
    for name in sorted(set(ports) - set(expected)):
        failures.append(f"port {name}: in the netlist, not in the abstract")
    for name in sorted(set(expected) & set(ports)):
        if expected[name] != ports[name]:
            failures.append(f"port {name}: {ports[name]} in the netlist, {expected[name]} in the abstract")
    for name in args.supplies:
        connections = len(re.findall(rf"\.\w+\({re.escape(name)}\)", text))
        if not connections:
            failures.append(f"supply {name}: no cell pin is connected to it")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"netlist check: {len(failures)} failures in {args.netlist}")
        sys.exit(1)
    supplied = f", supplies {' '.join(args.supplies)} connected" if args.supplies else ""
    print(f"PASS netlist {args.netlist.name}: {len(ports)} ports as in the abstract{supplied}")


if __name__ == "__main__":
    main()
