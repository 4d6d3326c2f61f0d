#!/usr/bin/env python3
"""Placed cells and macros in a layout DEF, against the targets."""
import argparse
import fnmatch
import json

from verdict import finish


def components(path):
    """(name, master) of every component, from the COMPONENTS section."""
    words = []
    declared = None
    inside = False
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if not inside:
                if fields[:1] == ["COMPONENTS"]:
                    declared = int(fields[1])
                    inside = True
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                break
            words += fields
        else:
            raise ValueError(f"{path}: no complete COMPONENTS section")
    statements = " ".join(words).split(" ;")
    found = []
    for statement in statements:
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise ValueError(f"{path}: unparsed component: {statement.strip()[:80]}")
        found.append((fields[1], fields[2]))
    if len(found) != declared:
        raise ValueError(f"{path}: {len(found)} components, {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="check-count")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--design", required=True, help="design.json, whose macros list names the macros")
    parser.add_argument("--exclude", default="TAPCELL*,FILLER*,DECAP*", help="masters left out of the count")
    parser.add_argument("--cells", type=int, default=82000)
    parser.add_argument("--tolerance", type=float, default=0.15)
    parser.add_argument("--macros", type=int, default=28)
    parser.add_argument("--expect-fail", metavar="REASON", help="bad case: the failure must show REASON")
    parser.add_argument("def_file")
    args = parser.parse_args()

    macro_masters = set(json.load(open(args.design))["macros"])
    excluded = args.exclude.split(",")
    try:
        placed = components(args.def_file)
    except (OSError, ValueError) as error:
        finish(args.name, False, str(error), args.summary, args.expect_fail)

    macros = sum(1 for _, master in placed if master in macro_masters)
    left_out = sum(1 for _, master in placed if any(fnmatch.fnmatchcase(master, pattern) for pattern in excluded))
    cells = len(placed) - macros - left_out
    deviation = cells / args.cells - 1
    passed = macros == args.macros and abs(deviation) <= args.tolerance
    figures = (f"{cells} cells ({deviation:+.1%} against {args.cells}, limit {args.tolerance:.0%}), "
               f"{macros} macros (expected {args.macros}), {left_out} taps, fill and decap left out, "
               f"in {args.def_file}")
    finish(args.name, passed, figures, args.summary, args.expect_fail)


if __name__ == "__main__":
    main()
