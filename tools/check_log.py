#!/usr/bin/env python3
"""Layout log check"""

import re
import sys

# Messages that mean a constraint or command matched nothing, or a step failed
FAILURES = [
    (re.compile(r"\[WARNING STA-0(349|36[0-9])\] .* not found"), "a constraint names nothing"),
    (re.compile(r"\[WARNING STA-0471\]"), "an exception does nothing"),
    (re.compile(r"\[WARNING STA-0101\]"), "a command names a cell that no library holds"),
    (re.compile(r"\[ERROR "), "a step failed"),
    (re.compile(r"\[WARNING PSM-0039\]"), "an unconnected supply pin"),
    (re.compile(r"\[WARNING DPL-"), "an illegal placement"),
    (re.compile(r"\[WARNING DRT-9953\]"), "an open or dead end in the wiring"),
]


def main():
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_log: cannot read {path}: {error}")
    if not lines:
        sys.exit(f"check_log: {path} is empty")
    found = 0
    for line in lines:
        for pattern, meaning in FAILURES:
            if pattern.search(line):
                print(f"check_log: {meaning}: {line.strip()}")
                found += 1
    if found:
        sys.exit(f"check_log: {found} failures in {path}")
    print(f"check_log: {path} clean")


if __name__ == "__main__":
    main()
