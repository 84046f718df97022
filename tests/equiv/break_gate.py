#!/usr/bin/env python3
"""Netlist copy with one gate changed"""

import argparse
import re
import sys

# Cells of the kit and their complements, with the output pin of each
COMPLEMENTS = {
    "and2": ("nand2", "X", "Y"), "and3": ("nand3", "X", "Y"), "and4": ("nand4", "X", "Y"),
    "or2": ("nor2", "X", "Y"), "or3": ("nor3", "X", "Y"), "or4": ("nor4", "X", "Y"),
    "xor2": ("xnor2", "X", "Y"), "a21o": ("a21oi", "X", "Y"), "buf": ("inv", "X", "Y"),
}
COMPLEMENTS.update({new: (old, new_pin, old_pin) for old, (new, old_pin, new_pin) in list(COMPLEMENTS.items())})
CELL = re.compile(r"^[ \t]*(sg13g2_(\w+?)_\d+)[ \t]+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="register whose data cone takes the fault")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        cells[match.group(3)] = (match, pins)
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = match.group(3)

    # Find the register by its synthesized name
    names = [name for name in cells if name.lstrip("\\").startswith(args.register + "$")]
    if len(names) != 1:
        print(f"break_gate: FAIL {len(names)} registers named {args.register} in {args.netlist}")
        return 1

    # Walk back from its data pin to the first gate that has a complement in the kit
    queue = [cells[names[0]][1]["D"]]
    seen = set()
    while queue:
        name = drivers.get(queue.pop(0))
        if name is None or name in seen:
            continue
        seen.add(name)
        match, pins = cells[name]
        if match.group(2) in COMPLEMENTS:
            break
        queue.extend(net for pin, net in pins.items() if pin not in ("X", "Y"))
    else:
        print(f"break_gate: FAIL no gate with a complement drives {args.register}")
        return 1

    # Swap the gate for its complement at the smallest drive, which every such cell has
    kind, old_pin, new_pin = COMPLEMENTS[match.group(2)]
    new_type = f"sg13g2_{kind}_1"
    body = re.sub(rf"\.{old_pin}\(", f".{new_pin}(", match.group(4), count=1)
    cell = match.group(0).replace(match.group(4), body, 1).replace(match.group(1), new_type, 1)
    with open(args.output, "w") as out:
        out.write(text[:match.start()] + cell + text[match.end():])
    print(f"break_gate: {match.group(1)} {name} in the data cone of {args.register} is now {new_type}, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
