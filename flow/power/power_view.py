#!/usr/bin/env python3
"""Macro Liberty for power, without clock-to-output arcs"""

import argparse
import re
import sys

# The timer carries switching activity forward through combinational arcs only, and
# starts again behind registers but not behind a macro. A macro output fed by its clock
# alone would keep no activity, whatever the SAIF says, so its arcs are dropped and the
# output becomes a start point that takes the annotated activity.
EDGE_TYPES = {"rising_edge", "falling_edge"}


def group_end(text, start):
    """Index just past the brace that closes the group opening at text[start]."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        elif char == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        index += 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = open(args.liberty).read()
    except OSError as error:
        print(f"power_view: FAIL {error}")
        return 1

    pieces = []
    done = 0
    dropped = 0
    for match in re.finditer(r"\btiming\s*\(\s*[^)]*\)\s*\{", text):
        if match.start() < done:
            continue
        end = group_end(text, match.end() - 1)
        kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)\"?", text[match.start():end])
        if kind and kind.group(1) in EDGE_TYPES:
            pieces.append(text[done:match.start()])
            done = end
            dropped += 1
    pieces.append(text[done:])

    if dropped == 0:
        print(f"power_view: FAIL no clock-to-output arc in {args.liberty}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"power_view: {args.output}, {dropped} clock-to-output arcs dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
