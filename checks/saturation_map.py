#!/usr/bin/env python3
"""Deposit tasks of the saturation testbench for the counter flops of a flat netlist."""
import re
import sys

WIDTH = 32
REASONS = 8
SCOPE = "u_control_regs"
COUNTERS = ["count_accepted", "count_forwarded", "count_dropped"] + \
    [f"count_reason[{r}]" for r in range(REASONS)]
SINGLE = ["accept_q", "take_q", "dropped_q", "read_pending"]

# The kit's flop models hold their state in a UDP behind the inverted data net int_fwire_d and a
# clock net delayed_CLK of their own. Forcing both gives the one flop an edge without touching
# its clock net, and QN then shows the inverted state.
CELL = re.compile(r"(SDFH|DFFHQN)x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+\\" + re.escape(SCOPE) +
                      r"\.([a-z_]+)((?:\[\d+\])*)(\$\S*)?\s+\(")


def read_flops(path):
    flops = {}
    with open(path) as netlist:
        for text in netlist:
            match = INSTANCE.match(text)
            if not match:
                continue
            cell, register, indices, suffix = match.groups()
            name = "\\" + SCOPE + "." + register + indices + (suffix or "")
            key = register + indices
            if key in flops:
                sys.exit(f"{path}: {key} is held by two flops")
            flops[key] = (cell, name)
    return flops


def main(path):
    flops = read_flops(path)

    def flop(key):
        if key not in flops:
            sys.exit(f"{path}: no flop for {SCOPE}.{key}")
        cell, name = flops[key]
        if not CELL.match(cell):
            sys.exit(f"{path}: {SCOPE}.{key} is a {cell}, whose model has no known state nets")
        return f"dut.{name} "

    def bits(register, width):
        return [flop(f"{register}[{bit}]") for bit in range(width)]

    def load(lines, indent, targets):
        for path_name, value in targets:
            lines.append(f"{indent}force {path_name}.int_fwire_d = ~({value});")
        for path_name, _ in targets:
            lines.append(f"{indent}force {path_name}.delayed_CLK = 1'b0;")
        lines.append(f"{indent}#0.001;")
        for path_name, _ in targets:
            lines.append(f"{indent}force {path_name}.delayed_CLK = 1'b1;")
        lines.append(f"{indent}#0.001;")
        for path_name, _ in targets:
            lines.append(f"{indent}release {path_name}.int_fwire_d;")
            lines.append(f"{indent}release {path_name}.delayed_CLK;")

    lines = [f"// Written by checks/saturation_map.py from {path}", ""]

    # counter deposits
    lines.append("task deposit_counter(input int counter, input logic [31:0] value);")
    lines.append("  case (counter)")
    for index, register in enumerate(COUNTERS):
        lines.append(f"    {index}: begin")
        load(lines, "      ", [(name, f"value[{bit}]") for bit, name in enumerate(bits(register, WIDTH))])
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "  #0.001;", "endtask", ""]

    # event deposits
    lines.append("task deposit_event(input logic take, input logic dropped, input logic [3:0] reason);")
    lines.append("  if (take) begin")
    targets = [(flop("take_q"), "1'b1"), (flop("dropped_q"), "dropped")]
    targets += [(name, f"reason[{bit}]") for bit, name in enumerate(bits("reason_q", 4))]
    load(lines, "    ", targets)
    lines.append("  end else begin")
    load(lines, "    ", [(flop("accept_q"), "1'b1")])
    lines += ["  end", "  #0.001;", "endtask", ""]

    # state by name
    lines.append("function automatic logic capture_cycle();")
    lines.append(f"  return ~{flop('read_pending')}.QN;")
    lines += ["endfunction", ""]
    lines.append("function automatic logic [31:0] counter_state(int counter);")
    lines.append("  case (counter)")
    for index, register in enumerate(COUNTERS):
        outputs = ", ".join(f"{name}.QN" for name in reversed(bits(register, WIDTH)))
        lines.append(f"    {index}: return ~{{{outputs}}};")
    lines += ["    default: return 'x;", "  endcase", "endfunction"]
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: saturation_map.py NETLIST")
    main(sys.argv[1])
