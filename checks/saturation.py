#!/usr/bin/env python3
"""Verdict of the counter saturation run, or of its ID read alone."""
import argparse
import re

from verdict import exit_code, finish


def judge(log, pass_pattern, fail_patterns, missing):
    """Passed and figures of a run: the first failure line it printed, else its pass line and exit."""
    status = exit_code(log)
    try:
        text = open(log).read()
    except OSError:
        return False, "no log"
    for prefix, pattern in fail_patterns:
        failed = re.search(pattern, text, re.M)
        if failed:
            return False, prefix + failed[1]
    if status is None:
        return False, "no exit status"
    passed = re.search(pass_pattern, text, re.M)
    if not passed:
        return False, f"no {missing} (simulator exit {status})"
    if status != 0:
        return False, f"simulator exit {status}"
    return True, passed


def read_run(log):
    passed, result = judge(log, r"^SATURATION PASS (\d+) counters, (\d+) reads as expected$",
                           [("", r"^SATURATION FAIL (.*)$")], "verdict line")
    return (True, f"{result[1]} counters, {result[2]} reads as expected") if passed else (False, result)


def read_id(log):
    passed, result = judge(log, r"^ID PASS (0x[0-9a-f]{8})$",
                           [("ID ", r"^ID FAIL (.*)$"), ("", r"^SATURATION FAIL (.*)$")], "ID verdict line")
    return (True, f"ID reads {result[1]}") if passed else (False, result)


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
