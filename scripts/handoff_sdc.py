#!/usr/bin/env python3
"""Hand-off SDC of one mode and corner: the project's constraints with the port budgets resolved."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode", "capture": "scan capture mode"}

# Lines of the project's constraints that only the sign-off command or the flow can run
SIGNOFF_SOURCE = re.compile(r"^source\s+/opt/signoff/\S+$")
ANCHOR = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
COLLECTION = re.compile(r"^set\s+(\w+)\s+(\[get_ports\s.*\])$")
FLOW_SWITCH = re.compile(r"^if\s+\{!\[info exists ::flow_\w+\]\s*\|\|\s*!\$::flow_\w+\}\s*\{$")
BUDGET = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$")
SOURCE_LATENCY = re.compile(r"^set_clock_latency\s+-source\s+(?:(-early|-late)\s+)?(\S+)\s+\[get_clocks\s+(\w+)\]$")
# The SRAM derates name library cells inside the block and are dropped. The 5% derates stay: the
# views' clock-to-output arcs are written without them, while their setup and hold arcs hold them.
SRAM_DERATE = re.compile(r"^set_timing_derate\s.*\[get_lib_cells\s")
PORTS = re.compile(r'^\[get_ports\s+(?:-filter\s+"direction == (input|output)"\s+)?(\{[^}]*\}|[^\s\]]+)\]$')


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            arrivals[row["clock"]] = (row["reference"], float(row["early_ps"]), float(row["late_ps"]))
    if not arrivals:
        fail(f"{path} holds no clock arrival")
    return arrivals


def read_ports(path):
    """{port: (direction, setup credit, hold credit)} of the flat timing."""
    ports = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            setup = float(row["setup_credit_ps"]) if row["setup_ps"] != "INF" else None
            hold = float(row["hold_credit_ps"]) if row["hold_ps"] != "INF" else None
            ports[row["port"]] = (row["direction"], setup, hold)
    if not ports:
        fail(f"{path} holds no port")
    return ports


def select(target, ports):
    """The ports that a target of the constraints names."""
    if target in ("[all_inputs]", "[all_outputs]"):
        direction = target[5:-2].rstrip("s")
        return [name for name, (kind, _, _) in ports.items() if kind == direction]
    match = PORTS.match(target)
    if not match:
        fail(f"no rule for the target {target}")
    direction, patterns = match.groups()
    found = []
    for pattern in patterns.strip("{}").split():
        found += [name for name, (kind, _, _) in ports.items()
                  if fnmatch.fnmatchcase(name, pattern) and direction in (None, kind)]
    if not found:
        fail(f"{target} names no port")
    return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_lines(command, names, width=96):
    """A command on a port list, one line where it fits, otherwise the list on lines of its own."""
    names = sorted(names, key=natural)
    single = f"{command} [get_ports {{{' '.join(names)}}}]"
    if len(single) <= width:
        return [single]
    lines = [f"{command} [get_ports {{"]
    row = "   "
    for name in names:
        if len(row) + 1 + len(name) > width:
            lines.append(row)
            row = "   "
        row += " " + name
    lines.append(row)
    lines.append("}]")
    return lines


def source_latencies(lines):
    latency = {}
    for line in lines:
        match = SOURCE_LATENCY.match(line.strip())
        if not match:
            continue
        side, value, clock = match.groups()
        sides = {"-early": ["early"], "-late": ["late"], None: ["early", "late"]}[side]
        for name in sides:
            latency.setdefault(clock, {})[name] = float(value)
    return latency


def figure(value):
    text = f"{value:.1f}"
    return "0" if text in ("0.0", "-0.0") else text


def convert(lines, arrivals, latency, ports):
    """The hand-off lines. A comment block goes with the statement below it."""
    anchors = {}
    anchors_noted = False
    collections = {}
    used_clocks = set()
    pending = []
    depth = 0
    output = []

    def flush(keep):
        if keep:
            output.extend(pending)
        pending.clear()

    for number, raw in enumerate(lines, 1):
        line = raw.rstrip("\n")
        text = line.strip()

        if text.startswith("#") or not text:
            if not text and pending and not pending[-1].strip():
                continue
            pending.append(line)
            if not text:
                flush(True)
            continue

        if SIGNOFF_SOURCE.match(text):
            flush(False)
            continue

        match = ANCHOR.match(text)
        if match:
            flush(False)
            variable, clock = match.groups()
            if clock not in arrivals:
                fail(f"line {number}: no arrival of {clock} at the reference register")
            if clock not in latency:
                fail(f"line {number}: {clock} has no source latency in the constraints")
            anchors[variable] = clock
            reference, early, late = arrivals[clock]
            network_early = early - latency[clock]["early"]
            network_late = late - latency[clock]["late"]
            if not anchors_noted:
                output += ["# Port budgets count from the clock arrival at a reference register. Inputs take the",
                           "# late arrival for -max and the early one for -min, outputs the other one less the clock",
                           "# path that their worst path shares with the reference register. Outputs whose share",
                           "# differs from most of their group are listed on their own."]
                anchors_noted = True
            output.append(f"# {clock} reaches the reference register {reference.rsplit('/', 1)[0]}")
            output.append(f"# {figure(network_early)} ps (early) to {figure(network_late)} ps (late) after its source "
                          f"latency.")
            continue

        match = COLLECTION.match(text)
        if match:
            flush(True)
            collections[match.group(1)] = match.group(2)
            continue

        if FLOW_SWITCH.match(text):
            flush(False)
            depth += 1
            continue
        if text == "}" and depth:
            depth -= 1
            continue
        if text.startswith("if ") or text.startswith("foreach ") or text.startswith("proc "):
            fail(f"line {number}: no rule for '{text}'")

        if SRAM_DERATE.match(text):
            flush(False)
            continue

        match = BUDGET.match(text)
        extra = []
        if match:
            flush(True)
            command, variable, side, value, target = match.groups()
            if variable not in anchors:
                fail(f"line {number}: ${variable} is not a clock anchor")
            clock = anchors[variable]
            _, early, late = arrivals[clock]
            target = re.sub(r"^\$(\w+)$", lambda found: collections.get(found.group(1), found.group(0)), target)
            if command == "set_input_delay":
                shift = late - latency[clock]["late"] if side == "-max" else early - latency[clock]["early"]
                text = f"{command} -clock {clock} {side} {figure(float(value) + shift)} {target}"
            else:
                index = 1 if side == "-max" else 2
                credits = {name: ports[name][index] for name in select(target, ports) if ports[name][index] is not None}

                def budget(credit):
                    if side == "-max":
                        return figure(float(value) - (early - latency[clock]["early"]) - credit)
                    return figure(float(value) - (late - latency[clock]["late"]) + credit)

                by_figure = {}
                for name, credit in credits.items():
                    by_figure.setdefault(budget(credit), []).append(name)
                if not by_figure:
                    by_figure[budget(0.0)] = []
                common = max(by_figure, key=lambda text: (len(by_figure[text]), float(text)))
                text = f"{command} -clock {clock} {side} {common} {target}"
                for value_text, names in sorted(by_figure.items(), key=lambda item: float(item[0])):
                    if value_text != common:
                        extra += port_lines(f"{command} -clock {clock} {side} {value_text}", names)
            used_clocks.add(clock)

        def expand(found):
            name = found.group(1)
            if name not in collections:
                fail(f"line {number}: ${name} is not a port collection")
            return collections[name]
        text = re.sub(r"\$(\w+)", expand, text)
        flush(True)
        output.append(text)
        output.extend(extra)

    flush(True)
    if depth:
        fail("a flow switch is not closed")
    unused = set(anchors.values()) - used_clocks
    if unused:
        fail(f"anchored clocks with no budget: {sorted(unused)}")
    while output and not output[-1].strip():
        output.pop()
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path, help="the project's constraints of the mode")
    parser.add_argument("--arrivals", required=True, type=Path, help="reference arrivals of the flat timing")
    parser.add_argument("--flat", required=True, type=Path, help="port slacks and credits of the flat timing")
    parser.add_argument("--mode", required=True, choices=MODE_NAMES)
    parser.add_argument("--corner", required=True, choices=CORNER_NAMES)
    parser.add_argument("--layout", required=True, help="the layout that the arrivals were timed on")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.sdc, args.arrivals, args.flat):
        if not path.is_file():
            fail(f"missing {path}")
    lines = args.sdc.read_text().splitlines()
    arrivals = read_arrivals(args.arrivals)
    latency = source_latencies(lines)

    body = convert(lines, arrivals, latency, read_ports(args.flat))
    if body and body[0].startswith("# waterfall_bsid"):
        body = body[1:]
    header = [
        f"# Generated by scripts/handoff_sdc.py from {args.sdc.as_posix()} and the clock arrivals of the "
        f"final layout ({args.layout}) at {CORNER_NAMES[args.corner]}; do not edit.",
        f"# waterfall_bsid, {MODE_NAMES[args.mode]}, {args.corner} corner ({CORNER_NAMES[args.corner]}), ps and fF",
    ]
    text = "\n".join(header + body) + "\n"
    for word in ("at_mean_arrival", "/opt/signoff", "::flow_", "reference_pin"):
        if word in text:
            fail(f"{word} is left in the hand-off SDC")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"handoff_sdc: wrote {args.out}")


if __name__ == "__main__":
    main()
