#!/usr/bin/env python3
"""Broken netlist copies for the scan shift check"""

import argparse
import re
import sys

from scan_shift import CheckError, read_chains


def instance_text(text, name):
    """Span of one instance's connection list"""
    for written in (f"\\{name} ", f" {name} "):
        start = text.find(written)
        if start >= 0:
            end = text.find(");", start)
            return start, end + 2
    raise CheckError(f"no instance {name} in the netlist")


def connection(block, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", block)
    if not match:
        raise CheckError(f"no pin {pin} in {block[:60]}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", choices=["broken-link", "toggling-reset"], required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = read_chains(args.chains)

    # Pick a flop halfway along the chain
    chain = 1 if args.fault == "broken-link" else 0
    name = chains[chain][len(chains[chain]) // 2]
    start, end = instance_text(text, name)
    block = text[start:end]

    # Feed the flop's scan input from its own output, or its reset from the clock
    if args.fault == "broken-link":
        pin, net = "SCD", connection(block, "Q").group(1)
    else:
        pin, net = "RESET_B", "clk"
    old = connection(block, pin)
    block = block[:old.start(1)] + net + block[old.end(1):]
    with open(args.output, "w") as out:
        out.write(text[:start] + block + text[end:])
    print(f"break: {name} {pin} now on {net.strip()} (was {old.group(1).strip()}), written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"break: FAIL {error}")
        sys.exit(1)
