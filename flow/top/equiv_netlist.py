#!/usr/bin/env python3
"""Top netlist copy for the equivalence proof"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Feed the first partition's scan inputs from the scan ports, as the RTL does
    # The stitched chain feeds them from the top's last scan flops, and inside the
    # partition they reach only scan flops' SCD pins, which scan_en = 0 deselects.
    text = open(args.netlist).read()
    start = text.find(f" {args.instance} (")
    if start < 0:
        sys.exit(f"equiv_netlist: no instance {args.instance} in {args.netlist}")
    end = text.find(");", start)
    block = text[start:end]
    tied, count = re.subn(r"\.scan_in\(\{[^}]*\}\)", ".scan_in({scan_in[1], scan_in[0]})", block)
    if count != 1:
        sys.exit(f"equiv_netlist: {args.instance} has {count} scan_in connections")
    with open(args.output, "w") as out:
        out.write(text[:start] + tied + text[end:])
    print(f"equiv_netlist: {args.instance} scan_in fed from the scan ports in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
