#!/usr/bin/env python3
"""Top netlist copy for the equivalence proof"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--port", default="scan_in")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Read the width of the top's scan input port
    declared = re.search(rf"^\s*input\s+\[(\d+):(\d+)\]\s+{args.port}\s*;", text, re.M)
    if not declared:
        sys.exit(f"equiv_netlist: no input bus {args.port} in {args.netlist}")
    high, low = int(declared.group(1)), int(declared.group(2))
    bits = ", ".join(f"{args.port}[{index}]" for index in range(high, low - 1, -1))

    # Feed the first partition's scan inputs from the scan ports, as the RTL does
    # The stitched chain feeds them from the top's last scan flops, and inside the
    # partition they reach only scan flops' SCD pins, which scan_en = 0 deselects.
    start = text.find(f" {args.instance} (")
    if start < 0:
        sys.exit(f"equiv_netlist: no instance {args.instance} in {args.netlist}")
    end = text.find(");", start)
    block = text[start:end]
    connection = re.search(rf"\.{args.port}\(\{{([^}}]*)\}}\)", block)
    if not connection or block.count(f".{args.port}(") != 1:
        sys.exit(f"equiv_netlist: {args.instance} has no single {args.port} connection")
    width = len(connection.group(1).split(","))
    if width != high - low + 1:
        sys.exit(f"equiv_netlist: {args.instance}.{args.port} has {width} bits, the port {high - low + 1}")
    block = block[:connection.start()] + f".{args.port}({{{bits}}})" + block[connection.end():]
    with open(args.output, "w") as out:
        out.write(text[:start] + block + text[end:])
    print(f"equiv_netlist: {args.instance} {args.port} fed from the {width} scan ports in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
