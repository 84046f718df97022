#!/usr/bin/env python3
"""Broken top netlist copies for the flat timing and skew checks"""

import argparse
import re
import sys

# Port of a partition, and delay cells put in front of it
FAULTS = {
    "late-clock": ("u_layer2", "clk", 2),
    "slow-link": ("u_layer2", "chain_in_valid", 24),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    partition, port, cells = FAULTS[args.fault]

    # Find the partition's connection of the port
    start = re.search(rf"^\s*dcb_layer\s+{partition}\s*\(", text, re.M)
    if not start:
        print(f"break: FAIL no partition {partition} in {args.netlist}")
        return 1
    end = text.index(");", start.end())
    block = text[start.start():end]
    pin = re.search(rf"\.{port}\(([^(){{}},]+)\)", block)
    if not pin:
        print(f"break: FAIL no single-bit connection of {partition}/{port}")
        return 1
    net = pin.group(1).strip()

    # Drive the port through a string of delay cells
    wires = [f"check_delay_{index}" for index in range(cells)]
    block = block[:pin.start(1)] + wires[-1] + block[pin.end(1):]
    cells_text = []
    source = net
    for index, wire in enumerate(wires):
        cells_text.append(f" sg13g2_dlygate4sd3_1 check_delay_cell_{index} (.A({source}),\n    .X({wire}));\n")
        source = wire
    text = text[:start.start()] + block + text[end:]
    close = text.index("endmodule", start.start())
    text = text[:close] + "".join(cells_text) + text[close:]

    # Declare the new wires behind the top's port list
    header = re.search(r"^module\s+pekan_dcb\b.*?\);\n", text, re.M | re.S)
    if not header:
        print(f"break: FAIL no module pekan_dcb in {args.netlist}")
        return 1
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    text = text[:header.end()] + declarations + text[header.end():]
    with open(args.output, "w") as out:
        out.write(text)
    print(f"break: {partition}/{port} now behind {cells} delay cells from {net}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
