#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers whose logic changed, from the resynthesized
netlist, as a Tcl script of cells and connections for the routed layout."""

import argparse
import collections
import gzip
import re
import sys

import z3

SIZE = re.compile(r"(x\d+(p\d+)?|xp\d+)$")


def fail(message):
    sys.exit(f"eco_patch: {message}")


def plain(name):
    """A name as the netlist and the DEF both give it, without escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_lef_pins(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index("module"):]
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                self.read_ports(keyword, statement)
                continue
            if keyword == "wire":
                continue
            if keyword == "assign":
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            master, rest = statement.split(None, 1)
            if rest.startswith("\\"):
                name, rest = rest.split(None, 1)
            else:
                name, rest = rest.split("(", 1)
                rest = "(" + rest
            name = plain(name)
            if master not in directions:
                fail(f"{path}: no LEF for {master} ({name})")
            pins = {pin: plain(net) for pin, net in connection.findall(rest)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def read_ports(self, direction, statement):
        words = statement.split()[1:]
        width = None
        if words and words[0].startswith("["):
            high, low = words[0][1:-1].split(":")
            width = (int(high), int(low))
            words = words[1:]
        for word in " ".join(words).split(","):
            port = word.strip()
            if not port:
                continue
            if width:
                for bit in range(min(width), max(width) + 1):
                    self.ports[f"{port}[{bit}]"] = direction
            else:
                self.ports[port] = direction


def function(master):
    return SIZE.sub("", re.sub(r"_ASAP7_75t_\w+$", "", master))


def kind(master, directions):
    """reg for registers, gates and macros (their outputs bound a cone), tie, buffer or logic."""
    if "CLK" in directions[master] or master.startswith("fake"):
        return "reg"
    name = function(master)
    if name in ("TIEHI", "TIELO"):
        return "tie"
    if name in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buffer"
    return "logic"


def read_functions(paths):
    """Output functions of the library's cells, as Liberty gives them."""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if len(words) >= 3 and words[0] == "cell" and words[1] == "(":
                    cell, pin = words[2].strip('"'), None
                elif len(words) >= 3 and words[0] == "pin" and words[1] == "(":
                    pin = words[2].strip('"')
                elif words and words[0] == "function" and cell and pin:
                    functions[cell][pin] = line.split('"')[1]
    return functions


def parse_function(text, values):
    """Evaluates a Liberty function (!, *, +, ^ and parentheses) on z3 terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        value = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = term()
            value = z3.Xor(value, other) if operator == "^" else z3.Or(value, other)
        return value

    def term():
        value = factor()
        while peek() in ("*", "&"):
            take()
            value = z3.And(value, factor())
        return value

    def factor():
        token = take()
        if token == "!":
            return z3.Not(factor())
        if token == "(":
            value = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return value
        if token in ("0", "1"):
            return z3.BoolVal(token == "1")
        return values[token]

    value = expression()
    if position != len(tokens):
        fail(f"function not read to its end: {text}")
    return value


def register_key(name):
    """A register's name without the suffix that synthesis gives its cell."""
    return re.sub(r"\$_[A-Z_]+_$", "", name)


class Logic:
    """The logic ahead of each net down to registers, ports and ties, as z3 terms. Buffers and
    inverters are plain functions, so two netlists of one RTL give equal terms wherever the logic is
    equal, whatever its structure."""

    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if not name:
            return ("port", pin)
        master = self.netlist.cells[name][0]
        form = kind(master, self.directions)
        if form == "reg":
            return ("reg", name, pin)
        if form == "tie":
            return ("const", 1 if function(master) == "TIEHI" else 0)
        return None

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "reg":
                    self.memo[current] = z3.Bool(register_key(leaf[1]) + "/" + leaf[2])
                elif leaf[0] == "port":
                    self.memo[current] = z3.Bool(leaf[1])
                elif leaf[0] == "const":
                    self.memo[current] = z3.BoolVal(leaf[1] == 1)
                else:
                    fail(f"net {current} has no driver")
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {pin: net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"}
            pending = [net for net in inputs.values() if net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = self.functions.get(master, {}).get(out_pin)
            if text is None:
                fail(f"no function for {master} pin {out_pin}")
            self.memo[current] = parse_function(text, {pin: self.memo[net] for pin, net in inputs.items()})
            stack.pop()
        return self.memo[net]


def register_pins(netlist, directions, scope):
    """Data and enable pins of the registers and clock gates inside scope."""
    pins = {}
    for name, (master, connections) in netlist.cells.items():
        if not name.startswith(scope) or kind(master, directions) != "reg":
            continue
        for pin, net in connections.items():
            if directions[master][pin] == "INPUT" and pin not in ("CLK", "SE", "SI"):
                pins[(name, pin)] = net
    return pins


def read_def_places(path):
    places = {}
    dbu = 1000
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                places[plain(match.group(1))] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    return places


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for the cells' functions")
    parser.add_argument("--scope", required=True, help="instance prefix of the changed module")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)
    places = read_def_places(args.def_file)

    # Changed register pins

    old_pins = register_pins(released, directions, args.scope)
    new_pins = register_pins(patched, directions, args.scope)
    if set(old_pins) != set(new_pins):
        only_old = sorted(set(old_pins) - set(new_pins))[:5]
        only_new = sorted(set(new_pins) - set(old_pins))[:5]
        fail(f"the register pins of {args.scope} differ: released only {only_old}, patched only {only_new}")
    functions = read_functions(args.lib)
    old_logic = Logic(released, directions, functions)
    new_logic = Logic(patched, directions, functions)
    changed = []
    for key in sorted(new_pins):
        solver = z3.Solver()
        solver.set("timeout", 60000)
        solver.add(z3.Xor(old_logic.term(old_pins[key]), new_logic.term(new_pins[key])))
        verdict = solver.check()
        if verdict == z3.unknown:
            fail(f"equality of the logic ahead of {key[0]}/{key[1]} was not decided")
        if verdict == z3.sat:
            changed.append(key)
    if not changed:
        fail("no register pin of the patch has a changed cone")
    for name, pin in changed:
        if name not in layout.cells:
            fail(f"register {name} is not in the layout")
        if pin not in layout.cells[name][1]:
            fail(f"register {name} has no pin {pin} in the layout")

    # Cones of the changed pins in the patched netlist

    cone = []
    seen = set()
    leaves = {}
    stack = [new_pins[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = new_logic.leaf(net)
        if leaf is not None:
            if leaf[0] == "undriven":
                fail(f"net {net} of the patched cone has no driver")
            leaves[net] = leaf
            continue
        name, _ = patched.driver[net]
        cone.append(name)
        master, pins = patched.cells[name]
        stack.extend(net for pin, net in pins.items() if directions[master][pin] != "OUTPUT")
    cone = sorted(set(cone))
    for net, leaf in leaves.items():
        if leaf[0] == "reg":
            if leaf[1] not in layout.cells:
                fail(f"cone input {leaf[1]} is not in the layout")
            if leaf[2] not in layout.cells[leaf[1]][1]:
                fail(f"cone input {leaf[1]} has no pin {leaf[2]} in the layout")
        elif leaf[0] == "port" and leaf[1] not in layout.ports:
            fail(f"cone input port {leaf[1]} is not in the layout")

    # First places: each cell at the mean of what it connects to, the changed registers and the cone's
    # inputs held where they stand

    cell_names = {name: f"{args.prefix}{index}" for index, name in enumerate(cone)}
    fixed = {}
    for net, leaf in leaves.items():
        if leaf[0] == "reg":
            fixed[net] = places[leaf[1]]
    sinks = collections.defaultdict(list)
    for name, pin in changed:
        sinks[new_pins[(name, pin)]].append(places[name])
    where = {}
    for name in cone:
        master, pins = patched.cells[name]
        where[name] = [fixed[net] for net in pins.values() if net in fixed] + \
            [point for net in pins.values() for point in sinks.get(net, [])]
    start = [places[name] for name, _ in changed]
    middle = (sum(x for x, _ in start) / len(start), sum(y for _, y in start) / len(start))
    place = {name: middle for name in cone}
    cell_nets = {name: [net for net in patched.cells[name][1].values() if net] for name in cone}
    net_cells = collections.defaultdict(list)
    for name in cone:
        for net in cell_nets[name]:
            net_cells[net].append(name)
    for _ in range(60):
        moved = {}
        for name in cone:
            points = list(where[name])
            for net in cell_nets[name]:
                points += [place[other] for other in net_cells[net] if other != name]
            if points:
                moved[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            else:
                moved[name] = place[name]
        place = moved

    # Tcl for the layout session

    net_names = {}
    for name in cone:
        for pin, net in patched.cells[name][1].items():
            if directions[patched.cells[name][0]][pin] == "OUTPUT":
                net_names[net] = f"{args.prefix}net{len(net_names)}"

    def source(net):
        if net in net_names:
            return "cell " + tcl_word(net_names[net])
        leaf = leaves[net]
        if leaf[0] == "reg":
            return "reg " + tcl_word(leaf[1]) + " " + leaf[2]
        if leaf[0] == "port":
            return "port " + tcl_word(leaf[1])
        return f"const {leaf[1]}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the released and the patched synthesis\n")
        for name in cone:
            master = patched.cells[name][0]
            x, y = place[name]
            out.write(f"eco_cell {cell_names[name]} {master} {x:.3f} {y:.3f}\n")
        for name in cone:
            master, pins = patched.cells[name]
            for pin, net in sorted(pins.items()):
                if not net:
                    continue
                if directions[master][pin] == "OUTPUT":
                    out.write(f"eco_drive {cell_names[name]} {pin} {net_names[net]}\n")
                else:
                    out.write(f"eco_load {cell_names[name]} {pin} {source(net)}\n")
        for name, pin in changed:
            out.write(f"eco_endpoint {tcl_word(name)} {pin} {source(new_pins[(name, pin)])}\n")

    # Report

    masters = collections.Counter(function(patched.cells[name][0]) for name in cone)
    registers = sorted({name for name, _ in changed})
    gates = sorted(name for name, pin in changed if pin == "ENA")
    kinds = collections.Counter(leaf[0] for leaf in leaves.values())
    with open(args.report, "w") as out:
        out.write(f"changed register pins {len(changed)}\n")
        out.write(f"changed registers {len(registers) - len(gates)}\n")
        out.write(f"changed clock gate enables {len(gates)}\n")
        for name in gates:
            out.write(f"  {name}\n")
        groups = collections.Counter(re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name)) for name in registers)
        for group, count in sorted(groups.items()):
            out.write(f"  {group} {count}\n")
        out.write(f"cone cells {len(cone)}\n")
        for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
            out.write(f"  {master} {count}\n")
        out.write(f"cone inputs {len(leaves)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})\n")
    print(f"eco_patch: {len(changed)} changed pins, {len(cone)} cone cells, {len(leaves)} cone inputs")


if __name__ == "__main__":
    main()
