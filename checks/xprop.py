#!/usr/bin/env python3
"""Verdict of the X-propagation runs."""
import argparse
import re

from verdict import exit_code, finish


def read_run(log):
    status = exit_code(log)
    try:
        text = open(log).read()
    except OSError:
        return False, "no log"
    passed = re.search(r"^XPROP PASS \d+ control bits known over (\d+) cycles$", text, re.M)
    failed = re.search(r"^XPROP FAIL (.*)$", text, re.M)
    if failed:
        return False, failed[1]
    if status is None:
        return False, "no exit status"
    if status != 0:
        return False, f"simulator exit {status}"
    if not passed:
        return False, "no verdict line"
    return True, f"0 unknown in {passed[1]} cycles"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="check-xprop")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--expect-fail", metavar="REASON", help="bad case: the failure must show REASON")
    parser.add_argument("runs", nargs="+", help="START=LOG")
    args = parser.parse_args()

    results = []
    passed = True
    for run in args.runs:
        start, log = run.split("=", 1)
        ok, figure = read_run(log)
        passed &= ok
        results.append(f"{start} start {figure}")
    finish(args.name, passed, ", ".join(results), args.summary, args.expect_fail)


if __name__ == "__main__":
    main()
