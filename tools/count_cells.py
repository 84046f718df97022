#!/usr/bin/env python3
"""Cell count of a synthesized level"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    # Read the first module's totals and its macro rows
    total = None
    macros = 0
    macro_area = 0.0
    for line in open(args.report):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
        if match and total is None:
            total = (int(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(RM_IHPSG13_\S+|dcb_layer)\s*$", line)
        if match and total is not None:
            macros += int(match.group(1))
            macro_area += float(match.group(2))
        elif total is not None and line.startswith("==="):
            break
    if total is None:
        sys.exit(f"count_cells: no cell total in {args.report}")
    cells = total[0] - macros
    area = total[1] - macro_area
    print(f"cells: {cells} standard cells, {area:.0f} um2, "
          f"{100.0 * cells / args.budget:.0f} % of the {args.budget} estimate, {macros} macros")


if __name__ == "__main__":
    main()
