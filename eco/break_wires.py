#!/usr/bin/env python3
"""Routed ECO nets with a short or an open, for the rule check's self-test"""

import argparse
import sys


def net_block(lines, net):
    """Index of the first path line of a net, and of the line that closes it."""
    header = f"  {{{net}}} {{"
    if header not in lines:
        sys.exit(f"break: no net {net} in the wires")
    first = lines.index(header) + 1
    return first, lines.index("  }", first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--short-to", help="net whose first two-point path the net takes")
    parser.add_argument("--open", action="store_true", help="drop the net's first two-point Metal3 path")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.wires) as handle:
        lines = handle.read().splitlines()
    first, end = net_block(lines, args.net)

    # Copy a wire of the other net onto the net, which shorts the two
    if args.short_to:
        other_first, other_end = net_block(lines, args.short_to)
        copied = [line for line in lines[other_first:other_end] if line.count("{p ") == 2]
        if not copied:
            sys.exit(f"break: no two-point path on {args.short_to}")
        lines.insert(first, copied[0])
        print(f"break: {args.net} takes {copied[0].strip()} from {args.short_to}")

    # Drop a wire of the net, which opens it
    elif args.open:
        dropped = [index for index in range(first, end)
                   if lines[index].strip().startswith("{Metal3 ") and lines[index].count("{p ") == 2]
        if not dropped:
            sys.exit(f"break: no two-point Metal3 path on {args.net}")
        print(f"break: {args.net} loses {lines[dropped[0]].strip()}")
        del lines[dropped[0]]
    else:
        sys.exit("break: give --short-to or --open")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
