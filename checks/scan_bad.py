#!/usr/bin/env python3
"""Bad case for check-scan: one broken chain in the netlist and three wrong entries in the map."""
import argparse
import re
import sys

BROKEN, SHORT, LONG, FLIPPED = 2, 5, 9, 12


def verilog_name(def_name):
    plain = def_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain) else "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_map")
    parser.add_argument("bad_netlist")
    parser.add_argument("bad_map")
    args = parser.parse_args()

    lines = open(args.chain_map).read().splitlines()
    entries = {}
    for text in lines:
        match = re.match(r"chain (\d+): (\d+) flops, (\S+), .* to (\S+)$", text)
        if match:
            entries[int(match[1])] = match
    if not all(index in entries for index in (BROKEN, SHORT, LONG, FLIPPED)):
        sys.exit(f"{args.chain_map}: chains {BROKEN}, {SHORT}, {LONG} and {FLIPPED} are needed")

    # The last flop of one chain takes a constant on SI.
    netlist = open(args.netlist).read()
    name = verilog_name(entries[BROKEN][4])
    start = netlist.find(" " + name + " (")
    if start < 0:
        sys.exit(f"{args.netlist}: no instance {name.strip()}")
    end = netlist.index(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist[start:end])
    if count != 1:
        sys.exit(f"{args.netlist}: {name.strip()} has {count} SI pins")
    open(args.bad_netlist, "w").write(netlist[:start] + statement + netlist[end:])

    # The map claims one chain a flop longer, one a flop shorter and one of the other polarity.
    changes = {
        SHORT: lambda m: m[0].replace(f"{m[2]} flops", f"{int(m[2]) + 1} flops", 1),
        LONG: lambda m: m[0].replace(f"{m[2]} flops", f"{int(m[2]) - 1} flops", 1),
        FLIPPED: lambda m: m[0].replace(m[3] + ",", "non-inverting," if m[3] == "inverting" else "inverting,", 1),
    }
    with open(args.bad_map, "w") as bad:
        for text in lines:
            match = re.match(r"chain (\d+): (\d+) flops, (\S+), .* to (\S+)$", text)
            index = int(match[1]) if match else -1
            bad.write((changes[index](match) if index in changes else text) + "\n")
    print(",".join(map(str, sorted((BROKEN, SHORT, LONG, FLIPPED)))))


if __name__ == "__main__":
    main()
