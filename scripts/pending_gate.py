#!/usr/bin/env python3
"""Fail on negative slack or router violations of a flow stage that tb/pending doesn't list."""
import argparse
import fnmatch
import sys

# Figure, what it measures, bound, and the check and item of a pending row that may list a miss.
# A row NAME:CHECK lists every item of its check, and NAME:CHECK:ITEM the items that ITEM matches,
# whole or up to a colon (slack:shift lists both shift figures, slack:*:hold both hold figures).
RULES = [
    ("setup_wns_ps", "func setup", 0.0, "slack", "func:setup"),
    ("hold_wns_ps", "func hold", 0.0, "slack", "func:hold"),
    ("shift_setup_wns_ps", "shift setup", 0.0, "slack", "shift:setup"),
    ("shift_hold_wns_ps", "shift hold", 0.0, "slack", "shift:hold"),
    ("router_violations", "router violations", 0.0, "routing", ""),
]


def fail(message):
    print(f"FAIL gate: {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        figures[words[0]] = words[1]
    return figures


# Rows of the design as (key, check, item pattern or None). Rows with other keys are the project's own.
def read_pending(path, design):
    rows = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read the pending list {path}: {error.strerror}")
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split()[0].split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]):
            continue
        rows.append((text.split()[0], parts[1], parts[2] if len(parts) == 3 else None))
    return rows


def lists(row, check, item):
    _, row_check, pattern = row
    if row_check != check:
        return False
    if pattern is None:
        return True
    fields = item.split(":")
    heads = [":".join(fields[:count]) for count in range(1, len(fields) + 1)]
    return any(fnmatch.fnmatchcase(head, pattern) for head in heads)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--design", default="waterfall_bsid")
    parser.add_argument("--require", nargs="*", default=[])
    args = parser.parse_args()

    pending = read_pending(args.pending, args.design)
    failed = False
    for path in args.figures:
        figures = read_figures(path)
        stage = figures.get("stage", path)
        for name in args.require:
            if name not in figures:
                print(f"FAIL gate: {stage}: no figure {name} in {path}")
                failed = True
        for name, label, bound, check, item in RULES:
            if name not in figures:
                continue
            try:
                value = float(figures[name])
            except ValueError:
                print(f"FAIL gate: {stage}: {label} ({name}) is '{figures[name]}', not a number")
                failed = True
                continue
            negative = value < bound if name.endswith("_ps") else value > bound
            if not negative:
                continue
            key = f"{check}:{item}" if item else check
            listed = [row for row in pending if lists(row, check, item)]
            if listed:
                print(f"OPEN gate: {stage}: {label} {value:g} ({name}), listed as {listed[0][0]}")
            else:
                print(f"FAIL gate: {stage}: {label} {value:g} ({name}), {args.design}:{key} "
                      f"not listed in {args.pending}")
                failed = True
    if failed:
        sys.exit(1)
    print("PASS gate: " + ", ".join(args.figures))


if __name__ == "__main__":
    main()
