#!/usr/bin/env python3
"""PASS or FAIL line of a check, also kept in the summary file."""
import argparse
import fcntl
import os
import sys


def finish(name, passed, figures, summary, expect_fail=None):
    """expect_fail, for a bad case, is a text that the failure must show."""
    if expect_fail is None:
        verdict = "PASS" if passed else "FAIL"
    elif passed:
        verdict, figures = "FAIL", "passed on a bad input: " + figures
    elif expect_fail not in figures:
        verdict, figures = "FAIL", f"failed without '{expect_fail}': " + figures
    else:
        verdict, figures = "PASS", "failed as expected: " + figures
    line = f"{name} {verdict}: {figures}"
    print(line)
    # Targets may run side by side, so the summary is rewritten under a lock.
    os.makedirs(os.path.dirname(summary) or ".", exist_ok=True)
    with open(summary + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        lines = []
        if os.path.exists(summary):
            with open(summary) as old:
                lines = [text for text in old.read().splitlines() if not text.startswith(name + " ")]
        lines.append(line)
        with open(summary, "w") as new:
            new.write("\n".join(sorted(lines)) + "\n")
    sys.exit(0 if verdict == "PASS" else 1)


def exit_code(log):
    """Exit status that the make recipe wrote beside a simulation log, or None."""
    try:
        with open(log + ".rc") as status:
            return int(status.read().strip())
    except (OSError, ValueError):
        return None


if __name__ == "__main__":
    # A step before the check's own verdict failed.
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("name")
    parser.add_argument("reason")
    args = parser.parse_args()
    finish(args.name, False, args.reason, args.summary)
