#!/usr/bin/env python3
"""Chain map (scan_chains.rpt) to the shift test's plusargs."""
import re
import sys

CHAINS = 16
LINE = re.compile(r"chain (\d+): (\d+) flops, (inverting|non-inverting), (\d+) lockup latches, \S+ to \S+$")


def main(path):
    chains = {}
    with open(path) as report:
        for number, text in enumerate(report, 1):
            text = text.strip()
            if not text:
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"{path}:{number}: unparsed line: {text}")
            index, length, polarity = int(match[1]), int(match[2]), match[3]
            if index in chains:
                sys.exit(f"{path}:{number}: chain {index} listed twice")
            chains[index] = (length, polarity == "inverting")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    words = []
    for index, (length, invert) in sorted(chains.items()):
        words += [f"+length{index}={length}", f"+invert{index}={int(invert)}"]
    print(" ".join(words))


if __name__ == "__main__":
    main(sys.argv[1])
