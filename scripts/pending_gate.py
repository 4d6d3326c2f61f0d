#!/usr/bin/env python3
"""Fail on negative slack or router violations of a flow stage that signoff/pending doesn't list."""
import argparse
import sys

# figure, bound, pending key prefix that may list a miss
RULES = [
    ("setup_wns_ps", 0.0, "slack"),
    ("hold_wns_ps", 0.0, "slack"),
    ("router_violations", 0.0, "routing"),
]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"FAIL gate: {path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = words[1]
    return figures


def read_pending(path, design):
    keys = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if key.startswith(design + ":"):
                keys.append(key[len(design) + 1:])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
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
        for name, bound, check in RULES:
            if name not in figures:
                continue
            value = float(figures[name])
            negative = value < bound if name.endswith("_ps") else value > bound
            if not negative:
                continue
            listed = [key for key in pending if key == check or key.startswith(check + ":")]
            if listed:
                print(f"OPEN gate: {stage}: {name} {value:g}, listed as {args.design}:{listed[0]}")
            else:
                print(f"FAIL gate: {stage}: {name} {value:g}, not listed in {args.pending}")
                failed = True
    if failed:
        sys.exit(1)
    print("PASS gate: " + ", ".join(args.figures))


if __name__ == "__main__":
    main()
