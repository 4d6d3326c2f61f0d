#!/usr/bin/env python3
"""Verdict of the scan shift run on the placed netlist."""
import argparse
import re

from verdict import exit_code, finish

CHAINS = 16
CHAIN = re.compile(r"^SCAN chain (\d+) length (\d+) invert (\d) checked (\d+) mismatches (\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="check-scan")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--bits", type=int, default=64, help="bits checked on each chain")
    parser.add_argument("--failing", help="bad case: the chains that must fail, such as 2,5")
    parser.add_argument("log")
    args = parser.parse_args()

    status = exit_code(args.log)
    try:
        text = open(args.log).read()
    except OSError:
        text = ""
    chains = {int(m[1]): m for m in CHAIN.finditer(text)}
    flops = sum(int(m[2]) for m in chains.values())
    failing = sorted(index for index, m in chains.items()
                     if int(m[5]) != 0 or int(m[4]) != args.bits)

    problems = []
    if status is None:
        problems.append("no exit status")
    elif status != 0:
        problems.append(f"simulator exit {status}")
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"{len(chains)} of {CHAINS} chains reported")
    if failing:
        problems.append("chains " + ", ".join(map(str, failing)) + " mismatched")
    if not re.search(r"^SCAN PASS ", text, re.M):
        problems.append("no SCAN PASS line")
    passed = not problems
    figures = f"{len(chains)} chains, {flops} flops, {args.bits} bits checked on each"
    if problems:
        figures += " (" + ", ".join(problems) + ")"

    if args.failing is not None:
        expected = sorted(int(index) for index in args.failing.split(","))
        if not passed and (failing != expected or sorted(chains) != list(range(CHAINS))):
            finish(args.name, False, f"failed, but not on chains {expected} alone: {figures}", args.summary)
        finish(args.name, passed, figures, args.summary, expect_fail="mismatched")
    finish(args.name, passed, figures, args.summary)


if __name__ == "__main__":
    main()
