#!/usr/bin/env python3
"""Activity windows from the bench's figures, and the idle against full-load verdict."""
import argparse
import re
import sys

from verdict import exit_code, finish

# Share of pins that may go without activity from the dump
MAX_UNANNOTATED = 0.01

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def window(args):
    status = exit_code(args.log)
    text = open(args.log).read()
    lines = [line for line in text.splitlines() if line.strip()]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        sys.exit(f"{args.log}: the run did not pass (exit {status})")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    for name in (args.begin, args.end):
        if name not in figures:
            sys.exit(f"{args.log}: no FIGURE {name}")

    # The dump's time unit, from its header
    with open(args.vcd) as dump:
        header = ""
        for line in dump:
            header += line
            if "$enddefinitions" in line:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        sys.exit(f"{args.vcd}: no timescale in the header")
    tick = int(match[1]) * UNITS[match[2]]
    begin, end = (round(float(figures[name]) * 1e-9 / tick) for name in (args.begin, args.end))
    if end <= begin:
        sys.exit(f"{args.log}: empty window {begin} to {end}")
    print(f"POWER_BEGIN={begin} POWER_END={end}")


def standard_cell_watts(report):
    """Total less macros and pads, after a check that the dump reached nearly every pin."""
    rows = {}
    counts = {}
    with open(report) as text:
        for line in text:
            fields = line.split()
            if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                rows[fields[0]] = float(fields[4])
            elif len(fields) == 2 and fields[1].isdigit():
                counts[fields[0]] = int(fields[1])
    missing = [name for name in ("Macro", "Pad", "Total") if name not in rows]
    if missing:
        raise ValueError(f"{report}: no {' or '.join(missing)} row")
    if "vcd" not in counts or "unannotated" not in counts:
        raise ValueError(f"{report}: no activity annotation counts")
    share = counts["unannotated"] / max(1, counts["vcd"] + counts["unannotated"])
    if share > MAX_UNANNOTATED:
        raise ValueError(f"{report}: {share:.1%} of pins have no activity from the dump")
    return rows["Total"] - rows["Macro"] - rows["Pad"]


def compare(args):
    try:
        idle = standard_cell_watts(args.idle)
        full = standard_cell_watts(args.full)
    except (OSError, ValueError, IndexError) as error:
        finish(args.name, False, str(error), args.summary, args.expect_fail)
    if full <= 0:
        finish(args.name, False, f"full-load power is {full} W", args.summary, args.expect_fail)
    ratio = idle / full
    figures = (f"idle {idle * 1e3:.3f} mW, full load {full * 1e3:.3f} mW, ratio {ratio:.1%} "
               f"(limit {args.max_ratio:.0%}), standard cells at the typical corner")
    finish(args.name, ratio <= args.max_ratio, figures, args.summary, args.expect_fail)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    part = commands.add_parser("window", help="dump times of a run's window")
    part.add_argument("log")
    part.add_argument("vcd")
    part.add_argument("begin", help="name of the FIGURE that opens the window")
    part.add_argument("end", help="name of the FIGURE that closes it")
    part = commands.add_parser("compare", help="idle against full load")
    part.add_argument("--name", default="check-power")
    part.add_argument("--summary", required=True)
    part.add_argument("--max-ratio", type=float, default=0.15)
    part.add_argument("--expect-fail", metavar="REASON", help="bad case: the failure must show REASON")
    part.add_argument("idle")
    part.add_argument("full")
    args = parser.parse_args()
    if args.command == "window":
        window(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
