#!/usr/bin/env python3
"""Port slacks of the hand-off views against flat timing of the layout, corner by corner."""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

GROUPS = [("in_*", "intake"), ("out_*", "descriptor"), ("s_axi_*", "AXI4-Lite"), ("scan_*", "scan")]
CHECKS = [("setup_ps", "setup"), ("hold_ps", "hold")]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Ports whose slack is no port budget, so that the views cannot be held to flat timing there
SET_ASIDE = {
    "clock": "a clock port's slack is that of the worst path of its clock, inside the block",
    "reset": "the views fold the synchronizer's clock latency into the reset arc, which "
             "set_max_delay -ignore_clock_latency cannot take out at the top (about 300 ps looser at SS)",
}


def fail(message):
    print(f"FAIL consistency: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path, newline="") as file:
        rows = {row["port"]: row for row in csv.DictReader(file, delimiter="\t")}
    if not rows:
        fail(f"{path} holds no port")
    return rows


def read_paths(path):
    """{(port, check): [(slack, credit, startpoint)]}, worst first, of the flat timing."""
    if not path.is_file():
        fail(f"missing {path}")
    paths = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                entry = (float(row["slack_ps"]), float(row["credit_ps"]), row["startpoint"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            paths.setdefault((row["port"], row["check"]), []).append(entry)
    for entries in paths.values():
        entries.sort()
    return paths


def explain(paths, flat_slack, view_slack, tolerance):
    """The view slack that the paths predict, and whether a second path's credit explains the view.

    The view takes the latest (setup) or earliest (hold) arrival at the port without its common-path
    credit, and the budget adds the worst path's credit, so it reads min(slack - credit) + worst credit.
    """
    if not paths or abs(paths[0][0] - flat_slack) > 0.01:
        return None, False
    worst_credit = paths[0][1]
    predicted = min(slack - credit for slack, credit, _ in paths) + worst_credit
    # Below the flat slack only where a path other than the worst one gives the minimum
    by_second = predicted < flat_slack - 0.001
    return predicted, by_second and abs(view_slack - predicted) <= tolerance


def group_of(port, direction):
    for pattern, name in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return f"{name} {direction}s"
    return None


def slack(text):
    return None if text == "INF" else float(text)


def compare(mode, corner, flat, views, paths, clocks, resets, tolerance, pessimism):
    """Rows of the table, the failures, the port checks beyond the tolerance with their paths, and the
    number of port checks compared."""
    failures = []
    beyond = []
    groups = {}
    compared = 0
    for port in sorted(set(flat) | set(views)):
        if port not in views:
            failures.append(f"{mode} {corner}: {port} is missing from the views")
            continue
        if port not in flat:
            failures.append(f"{mode} {corner}: {port} is a port of the views only")
            continue
        if port in clocks or port in resets:
            continue
        direction = flat[port]["direction"]
        if views[port]["direction"] != direction:
            failures.append(f"{mode} {corner}: {port} is an {direction} in flat timing but not in the views")
            continue
        group = group_of(port, direction)
        if group is None:
            failures.append(f"{mode} {corner}: {port} belongs to no port group")
            continue
        for column, check in CHECKS:
            view_slack, flat_slack = slack(views[port][column]), slack(flat[port][column])
            entry = groups.setdefault((group, check), {"view": None, "flat": None, "worst": None, "ports": 0})
            if view_slack is None and flat_slack is None:
                continue
            if view_slack is None or flat_slack is None:
                failures.append(f"{mode} {corner}: {check} of {port} is timed in only one of view and flat timing")
                continue
            compared += 1
            entry["ports"] += 1
            entry["view"] = view_slack if entry["view"] is None else min(entry["view"], view_slack)
            entry["flat"] = flat_slack if entry["flat"] is None else min(entry["flat"], flat_slack)
            difference = view_slack - flat_slack
            if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
                entry["worst"] = (difference, port)
            if abs(difference) <= tolerance:
                continue
            port_paths = paths.get((port, check), [])
            figures = f"{view_slack:.1f} ps in the views and {flat_slack:.1f} ps flat ({difference:+.1f} ps)"
            if difference > tolerance:
                verdict = f"optimistic beyond {tolerance:g} ps"
            elif -difference > pessimism:
                verdict = f"pessimistic beyond {pessimism:g} ps"
            elif direction == "input":
                verdict = "pessimistic at an input, where no common-path credit applies"
            else:
                predicted, explained = explain(port_paths, flat_slack, view_slack, tolerance)
                if explained:
                    verdict = f"pessimistic, explained by a second path's credit (paths predict {predicted:.1f} ps)"
                elif predicted is None:
                    verdict = "pessimistic, and the flat paths of the port are missing"
                else:
                    verdict = f"pessimistic, and no second path's credit explains it (paths predict {predicted:.1f} ps)"
            beyond.append((f"{mode} {corner}: {check} of {port} is {figures}: {verdict}", port_paths))
            if not verdict.startswith("pessimistic, explained"):
                failures.append(f"{mode} {corner}: {check} of {port} is {figures}: {verdict}")
    rows = []
    untimed = set()
    order = [name for _, name in GROUPS]
    for (group, check), entry in sorted(groups.items(), key=lambda item: (order.index(item[0][0].rsplit(" ", 1)[0]),
                                                                          item[0][0], item[0][1] != "setup")):
        if not entry["ports"]:
            untimed.add(group)
            continue
        difference, port = entry["worst"]
        rows.append([mode, corner, group, check, f"{entry['view']:.1f}", f"{entry['flat']:.1f}",
                     f"{entry['view'] - entry['flat']:+.1f}", f"{difference:+.1f}", port])
    return rows, failures, beyond, compared, untimed


def signoff_slacks(path, ports):
    """{port: {side: ps}} from a sign-off run's timing facts: exact at outputs, and at inputs only
    where the port starts the worst path of an endpoint."""
    found = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            side, top, value, end, start = fields[1], fields[3], float(fields[4]) * 1000, fields[5], fields[6]
            port = end if top == "1" else start
            if port in ports:
                sides = found.setdefault(port, {})
                sides[side] = min(sides.get(side, value), value)
    return found


def against_signoff(mode, corner, flat, slacks, skipped):
    rows = []
    groups = {}
    for port, row in flat.items():
        group = group_of(port, row["direction"])
        if group is None or port in skipped or port not in slacks:
            continue
        for column, check in CHECKS:
            side = "max" if check == "setup" else "min"
            if row[column] == "INF" or side not in slacks[port]:
                continue
            entry = groups.setdefault((group, check), [None, None, None, None])
            mine, theirs = float(row[column]), slacks[port][side]
            entry[0] = mine if entry[0] is None else min(entry[0], mine)
            entry[1] = theirs if entry[1] is None else min(entry[1], theirs)
            entry[2] = theirs - mine if entry[2] is None else min(entry[2], theirs - mine)
            entry[3] = theirs - mine if entry[3] is None else max(entry[3], theirs - mine)
    order = [name for _, name in GROUPS]
    for (group, check), entry in sorted(groups.items(), key=lambda item: (order.index(item[0][0].rsplit(" ", 1)[0]),
                                                                          item[0][0], item[0][1] != "setup")):
        rows.append([mode, corner, group, check, f"{entry[0]:.1f}", f"{entry[1]:.1f}",
                     f"{entry[2]:+.1f} to {entry[3]:+.1f}"])
    return rows


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path,
                        help="folder with flat_MODE_CORNER.tsv and views_MODE_CORNER.tsv")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--tolerance", required=True, type=float,
                        help="ps a view may read optimistic, or pessimistic without an explanation")
    parser.add_argument("--pessimism", required=True, type=float,
                        help="ps a view may read pessimistic where a second path's credit explains it")
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--resets", nargs="*", default=[])
    parser.add_argument("--label", default="", help="the run that made the figures")
    parser.add_argument("--signoff", type=Path, help="a sign-off run of the same layout, for comparison only")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows, failures, beyond, compared, untimed = [], [], [], 0, {}
    signoff_rows, signoff_missing = [], []
    for mode in args.modes:
        for corner in args.corners:
            flat = read(args.work / f"flat_{mode}_{corner}.tsv")
            if args.signoff:
                facts = args.signoff / "timing" / mode / CORNER_NAMES[corner] / "sta.tsv"
                if facts.is_file():
                    signoff_rows += against_signoff(mode, corner, flat, signoff_slacks(facts, flat),
                                                    set(args.clocks) | set(args.resets))
                else:
                    signoff_missing.append(f"{mode} {corner}")
            views = read(args.work / f"views_{mode}_{corner}.tsv")
            paths = read_paths(args.work / f"paths_{mode}_{corner}.tsv")
            corner_rows, corner_failures, corner_beyond, corner_compared, corner_untimed = compare(
                mode, corner, flat, views, paths, set(args.clocks), set(args.resets), args.tolerance,
                args.pessimism)
            beyond += corner_beyond
            if not corner_compared:
                corner_failures.append(f"{mode} {corner}: no port slack was compared")
            rows += corner_rows
            failures += corner_failures
            compared += corner_compared
            for group in corner_untimed:
                untimed.setdefault(mode, set()).add(group)

    header = ["mode", "corner", "ports", "check", "view_ps", "flat_ps", "diff_ps", "worst_port_diff_ps", "at"]
    lines = [f"Port slacks of the timing views against flat timing of the final layout{args.label}",
             f"A view may read at most {args.tolerance:g} ps optimistic at any port and check. It may read up to "
             f"{args.pessimism:g} ps pessimistic where a second path to the port shares more clock path with the "
             f"reference register than the worst path does (its common-path credit), and otherwise at most "
             f"{args.tolerance:g} ps. view_ps and flat_ps are the worst slack of the group, diff_ps their "
             "difference, and worst_port_diff_ps the largest difference of one port.", ""]
    lines += table(rows, header)
    lines.append("")
    if beyond:
        lines.append(f"Port checks beyond {args.tolerance:g} ps, with the flat paths to the port (slack, credit, "
                     "startpoint; a view reads min(slack - credit) plus the worst path's credit):")
        for text, port_paths in beyond:
            lines.append(f"  {text}")
            lines += [f"      {slack:9.3f}  {credit:7.3f}  {start}" for slack, credit, start in port_paths[:4]]
        lines.append("")
    for mode, groups in sorted(untimed.items()):
        lines.append(f"In {mode} mode no check reaches the {' or the '.join(sorted(groups))} (constant there).")
    if untimed:
        lines.append("")
    aside = [(port, SET_ASIDE["clock"]) for port in args.clocks] + [(port, SET_ASIDE["reset"]) for port in args.resets]
    if aside:
        lines.append("Not compared:")
        lines += [f"  {port}: {reason}" for port, reason in aside]
        lines.append("")
    if args.signoff:
        lines.append(f"Flat timing of the flow against the sign-off run in {args.signoff}, for comparison only. "
                     "signoff_ps is the run's worst slack of the group, at outputs exact and at inputs only where a "
                     "port starts an endpoint's worst path; the last column gives the range of signoff_ps less "
                     "flat_ps over single ports.")
        lines.append("")
        lines += table(signoff_rows, ["mode", "corner", "ports", "check", "flat_ps", "signoff_ps", "signoff_less_flat_ps"])
        if signoff_missing:
            lines.append(f"The sign-off run has no timing of {', '.join(signoff_missing)}.")
        lines.append("")
    verdict = "FAIL" if failures else "PASS"
    lines += [f"  {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"  and {len(failures) - 50} more")
    explained = sum(1 for text, _ in beyond if "explained by" in text)
    lines.append(f"{verdict} consistency: {compared} port checks in {', '.join(args.modes)} at {', '.join(args.corners)}, "
                 f"{explained} pessimistic beyond {args.tolerance:g} ps and explained, {len(failures)} failed or unmatched")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
