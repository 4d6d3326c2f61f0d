#!/usr/bin/env python3
"""Verdict of the counter saturation run, or of its ID read alone."""
import argparse
import re

from verdict import exit_code, finish


def read_run(log):
    status = exit_code(log)
    try:
        text = open(log).read()
    except OSError:
        return False, "no log"
    passed = re.search(r"^SATURATION PASS (\d+) counters, (\d+) reads as expected$", text, re.M)
    failed = re.search(r"^SATURATION FAIL (.*)$", text, re.M)
    if failed:
        return False, failed[1]
    if status is None:
        return False, "no exit status"
    if not passed:
        return False, f"no verdict line (simulator exit {status})"
    if status != 0:
        return False, f"simulator exit {status}"
    return True, f"{passed[1]} counters, {passed[2]} reads as expected"


def read_id(log):
    status = exit_code(log)
    try:
        text = open(log).read()
    except OSError:
        return False, "no log"
    passed = re.search(r"^ID PASS (0x[0-9a-f]{8})$", text, re.M)
    failed = re.search(r"^ID FAIL (.*)$", text, re.M)
    stopped = re.search(r"^SATURATION FAIL (.*)$", text, re.M)
    if failed:
        return False, "ID " + failed[1]
    if stopped:
        return False, stopped[1]
    if status is None:
        return False, "no exit status"
    if not passed:
        return False, f"no ID verdict line (simulator exit {status})"
    if status != 0:
        return False, f"simulator exit {status}"
    return True, f"ID reads {passed[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="check-saturation")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--expect-fail", metavar="REASON", help="bad case: the failure must show REASON")
    parser.add_argument("--id", action="store_true", help="judge the ID read that +id=HEX asks for")
    parser.add_argument("log")
    args = parser.parse_args()

    passed, figures = (read_id if args.id else read_run)(args.log)
    finish(args.name, passed, figures, args.summary, args.expect_fail)


if __name__ == "__main__":
    main()
