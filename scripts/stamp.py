#!/usr/bin/env python3
"""Content stamps for make: a stage is redone when the hash of its inputs changes, never by dates."""

import hashlib
import sys
from pathlib import Path


def digest(inputs):
    total = hashlib.sha256()
    for item in inputs:
        if item.startswith("="):
            total.update(b"text\0" + item[1:].encode() + b"\0")
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp: input {item} is missing")
        total.update(b"file\0" + item.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("same", "write"):
        sys.exit("usage: stamp.py same|write STAMP [FILE | =TEXT]...")
    action, stamp = sys.argv[1], Path(sys.argv[2])
    value = digest(sys.argv[3:])
    if action == "same":
        sys.exit(0 if stamp.is_file() and stamp.read_text().strip() == value else 1)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value + "\n")


if __name__ == "__main__":
    main()
