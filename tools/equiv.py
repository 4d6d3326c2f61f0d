#!/usr/bin/env python3
"""Inputs, job file and verdict for the eqcheck runs of tools/equiv.mk."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
UNCONNECTED = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", re.M)

# Cell families that swap into one another with the same pins, for the broken netlist
SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2",
         "XOR2": "XNOR2", "XNOR2": "XOR2", "BUF": "INV", "INV": "BUF"}
LOGIC_FIRST = ("AND2", "OR2", "NAND2", "NOR2", "XOR2", "XNOR2")
BOX_SUFFIX = "_clock_box"


def fail(message):
    sys.exit(f"equiv: {message}")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def top_module(text, top):
    match = re.search(r"\bmodule\s+\\?(\S+?)\s*\((.*?)\)\s*;", text, re.S)
    if not match or match.group(1) != top:
        fail(f"the netlist does not begin with module {top}")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail("the netlist is not flat")
    return match


def master_of(text, instance):
    names = [master for master, name in INSTANCE.findall(text) if name.lstrip("\\") == instance]
    if len(names) > 1:
        fail(f"instance {instance} appears {len(names)} times")
    return names[0] if names else None


def rename_master(text, instance, old, new):
    pattern = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+\\?" + re.escape(instance) + r"\s*\()", re.M)
    return pattern.subn(r"\g<1>" + new + r"\g<2>", text)


def cell_pins(libraries, cell):
    """Pins of a library cell, each with its direction and function."""
    for path in libraries:
        text = read_text(path)
        span = find_cell(text, cell)
        if span:
            break
    else:
        fail(f"no library defines {cell}")
    pins = []
    group = text[span[0]:span[1]]
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", group):
        direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
        if not direction:
            fail(f"pin {pin.group(1)} of {cell} has no direction before its first group")
        pins.append((pin.group(1), direction.group(1), function.group(1) if function else ""))
    inputs = sorted(name for name, direction, _ in pins if direction == "input")
    if not any(direction == "output" for _, direction, _ in pins):
        fail(f"no output pin found on {cell}")
    return sorted((name, direction, truth_table(function, inputs, cell) if function else None)
                  for name, direction, function in pins)


def truth_table(function, inputs, cell):
    """Output values of a Liberty function over every input combination."""
    # Unary ~ binds as tightly as Liberty's !, and the lowest bit of the result is the value.
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s&|^~()]*", expression):
        fail(f"can't read the function '{function}' of {cell}")
    table = []
    for number in range(2 ** len(inputs)):
        values = {name: (number >> bit) & 1 for bit, name in enumerate(inputs)}
        table.append(eval(expression, {"__builtins__": {}}, values) & 1)
    return tuple(table)


def find_cell(text, cell):
    """Span of a cell's group in a Liberty file, braces included."""
    matches = list(re.finditer(r"\n[ \t]*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text))
    if len(matches) != 1:
        return None
    end = matches[0].end()
    depth = 1
    while depth:
        if end >= len(text):
            fail(f"cell {cell} has no closing brace")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return matches[0].start(), end


def print_libraries(args):
    kit = json.loads(read_text(args.kit))
    print(" ".join(f"--lib {path}" for path in kit["libs_slow"] + kit["macro_libs"]))


# Netlist copy

def copy_netlist(args):
    text = read_text(args.source)
    header = top_module(text, args.top)
    ports = [port.strip() for port in header.group(2).split(",")]
    body = text[header.end():]
    for port in args.remove_port:
        if port not in ports:
            fail(f"{args.source} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2 " + port + ";", body, count=1)
        if count != 1:
            fail(f"{args.source} declares no output {port}")

    # Tap, fill and decap cells have no signal pins and leave the netlist unchanged in function.
    body, dropped = UNCONNECTED.subn("", body)

    head = text[:header.start()] + f"module {args.top} (" + ",\n    ".join(ports) + ");"
    Path(args.output).write_text(head + body)
    print(f"equiv: {args.output} written without {' '.join(args.remove_port)}, "
          f"{dropped} unconnected instances left out")


# Job file

def job(args):
    run = Path(args.dir)
    inputs = run / "in"
    kit = json.loads(read_text(args.kit))
    libraries = [str(Path(path).resolve()) for path in kit["libs_slow"] + kit["macro_libs"]]
    reference = read_text(inputs / "ref.v")
    netlist = read_text(inputs / "net.v")

    # Clock muxes as boxes

    # Each named instance gets a box master in the reference, the netlist and the hints alike. The
    # layout may swap the cell for another with the same pins and function (another threshold),
    # which takes the same box. The hints are only a guide to the search, so a change in them
    # can't make a difference pass.
    cells = {}
    renames = []
    for instance in args.clock_box:
        golden = master_of(reference, instance)
        candidate = master_of(netlist, instance)
        if golden is None or candidate is None:
            fail(f"the clock mux {instance} is missing from the {'RTL' if golden is None else 'netlist'}")
        for cell in (golden, candidate):
            if cell not in cells:
                cells[cell] = cell_pins(libraries, cell)
        if cells[candidate] != cells[golden]:
            fail(f"the clock mux {instance} is {golden} in the RTL but {candidate} in the netlist, "
                 "whose pins or function differ")
        renames.append((instance, golden, candidate, golden + BOX_SUFFIX))

    controls = []
    if renames:
        lines = ["library (clock_boxes) {", "  delay_model : table_lookup;",
                 "  time_unit : \"1ps\";", "  capacitive_load_unit (1,ff);"]
        for box in sorted({golden for _, golden, _, _ in renames}):
            lines += [f"  cell ({box}{BOX_SUFFIX}) {{", "    area : 0;"]
            lines += [f"    pin ({pin}) {{ direction : {direction}; }}" for pin, direction, _ in cells[box]]
            lines.append("  }")
            controls += [f"{box}{BOX_SUFFIX}/{pin}" for pin, direction, _ in cells[box]
                         if direction == "output"]
        (inputs / "clock_boxes.lib").write_text("\n".join(lines + ["}"]) + "\n")
        libraries.append("in/clock_boxes.lib")

        stages = sorted((run / args.hints).glob("*.v")) + sorted((run / args.hints).glob("*.v.gz"))
        for path in [inputs / "ref.v", inputs / "net.v"] + stages:
            text = read_text(path)
            for instance, golden, candidate, box in renames:
                master = candidate if path.name == "net.v" else golden
                text, count = rename_master(text, instance, master, box)
                if count != 1 and path.parent == inputs:
                    fail(f"{path.name} has {count} instances {instance}")
            if path.suffix == ".gz":
                with gzip.open(path, "wt") as handle:
                    handle.write(text)
            else:
                path.write_text(text)

    # Keys that the hints ask for
    extra = {}
    hints_file = run / args.hints / "hints.lec"
    for line in read_text(hints_file).splitlines():
        need = re.match(r"#\s*the job needs\s+(\w+):\s*(.+)", line)
        if need:
            extra[need.group(1)] = need.group(2).strip()

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = ", ".join(args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{constants.replace('=', ': ')}}}",
    ]
    if controls:
        lines.append(f"box_controls: {quoted(controls)}")
    lines += [f"{key}: {value}" for key, value in extra.items()]
    lines += [
        f"hints: ['{args.hints}']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


# Broken netlist

def break_netlist(args):
    text = read_text(args.source)
    header = top_module(text, args.top)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w$]+)\s*;", text, re.M):
        outputs.add(match.group(1))
    outputs -= set(args.avoid_port)

    libraries = json.loads(read_text(args.kit))["libs_slow"]
    cells = set()
    for path in libraries:
        cells.update(re.findall(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", read_text(path)))

    choices = []
    for statement in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                                 text[header.end():], re.M | re.S):
        master, name, pins = statement.groups()
        family = re.match(r"([A-Z]+\d?)(x.*)$", master)
        if not family or family.group(1) not in SWAPS:
            continue
        output = re.search(r"\.Y\s*\(\s*\\?([\w$]+)(\s*\[\d+\])?\s*\)", pins)
        if not output or output.group(1) not in outputs:
            continue
        swapped = SWAPS[family.group(1)] + family.group(2)
        if swapped not in cells:
            continue
        port = output.group(1) + (output.group(2) or "").replace(" ", "")
        rank = 0 if family.group(1) in LOGIC_FIRST else 1
        choices.append((rank, name, master, swapped, port))
    if not choices:
        fail("no gate that drives an output port can be swapped")
    _, name, master, swapped, port = min(choices)

    line = re.compile(r"^(\s*)" + re.escape(master) + r"(\s+" + re.escape(name) + r"\s*\()", re.M)
    broken, count = line.subn(r"\1" + swapped + r"\2", text)
    if count != 1:
        fail(f"instance {name} found {count} times")
    Path(args.output).write_text(broken)
    record = {"instance": name, "from": master, "to": swapped, "port": port}
    Path(args.record).write_text(json.dumps(record) + "\n")
    print(f"equiv: {name.lstrip(chr(92))} changed from {master} to {swapped}; it drives {port}")


# Verdict

def verdict(args):
    def say(line, passed):
        print(line)
        if args.out:
            Path(args.out).write_text(line + "\n")
        sys.exit(0 if passed else 1)

    report_path = Path(args.report)
    if not report_path.is_file():
        say(f"{args.name}: no report from the checker (exit {args.status})", False)
    report = json.loads(report_path.read_text())
    result = report.get("verdict", "no verdict")
    seconds = report.get("resources", {}).get("wall_s")
    timing = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
    why = report.get("why") or ""
    summary = f"{result} (exit {args.status}{timing})" + (f": {why}" if why else "")

    if args.expect_difference is None:
        say(f"{args.name}: {args.what} {summary}", args.status == 0 and result == "EQUIVALENT")

    broken = json.loads(Path(args.expect_difference).read_text())
    differences = report.get("comparison", {}).get("differences", [])
    named = any(broken["port"] in (entry.get("golden"), entry.get("candidate")) for entry in differences)
    if args.status == 1 and result == "NOT-EQUIVALENT" and named:
        say(f"{args.name}: failed as expected at {broken['port']}, {summary}", True)
    say(f"{args.name}: the broken netlist gave {summary}, not a difference at {broken['port']}", False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("libs", help="print the libraries as options of the reference writer")
    command.add_argument("--kit", required=True)
    command.set_defaults(run=print_libraries)

    command = commands.add_parser("netlist", help="copy a netlist without some output ports")
    command.add_argument("source")
    command.add_argument("output")
    command.add_argument("--top", required=True)
    command.add_argument("--remove-port", action="append", default=[])
    command.set_defaults(run=copy_netlist)

    command = commands.add_parser("job", help="write the job file")
    command.add_argument("--dir", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--constant", action="append", default=[])
    command.add_argument("--clock-box", action="append", default=[])
    command.add_argument("--hints", required=True)
    command.add_argument("--budget", type=int, required=True)
    command.add_argument("--threads", type=int, required=True)
    command.set_defaults(run=job)

    command = commands.add_parser("break", help="copy a netlist with one gate changed")
    command.add_argument("source")
    command.add_argument("output")
    command.add_argument("--top", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--record", required=True)
    command.add_argument("--avoid-port", action="append", default=[])
    command.set_defaults(run=break_netlist)

    command = commands.add_parser("verdict", help="print the verdict and pass only on exit 0")
    command.add_argument("report")
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--what", default="netlist")
    command.add_argument("--expect-difference")
    command.add_argument("--out")
    command.set_defaults(run=verdict)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
