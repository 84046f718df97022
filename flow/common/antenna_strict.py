#!/usr/bin/env python3
"""Stricter antenna deck: a run-time copy of the kit's deck in which a diode
protects a gate only in the ratios of the layers that already join the two."""

import argparse
import sys
from pathlib import Path


# Evaluate the diode with the connections made so far, after each layer's ratio
LOOP_OLD = """  antenna_ratios[ratio_name] = evaluate_nets(
    gate,
    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)"
  )
"""
LOOP_NEW = LOOP_OLD + """  diode_by_layer[ratio_name] = evaluate_nets(
    gate,
    { 'd' => diode },
    "put('has_diode_#{ratio_name}', area(d) > 0.16 ? 1 : 0)"
  )
"""

# Join the per-layer diode flags to the ratios instead of the one flag of every layer
MERGE_EDITS = [
    ("""diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")\n""", ""),
    ("antenna_ratios.values.reduce(:+) + diode_presence)", "antenna_ratios.values.reduce(:+) + diode_by_layer.values.reduce(:+))"),
    ("diode_presence.forget\n", "diode_by_layer.values.each(&:forget)\n"),
]

# Each metal and via check reads the flag of its own layer
STEP_OLD = "value('has_diode') == {flag} && value('#{{ratio}}')"
STEP_NEW = "value('has_diode_#{{step[:add] || step[:ratio]}}') == {flag} && value('#{{ratio}}')"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True, type=Path, help="the kit's antenna deck")
    parser.add_argument("--out", required=True, type=Path, help="the stricter copy, outside the project")
    args = parser.parse_args()
    text = args.deck.read_text()

    # Make every substitution, and stop on one that finds nothing
    edits = [("diode flags by layer", LOOP_OLD, LOOP_NEW)]
    edits += [(f"flags joined, part {index}", old, new) for index, (old, new) in enumerate(MERGE_EDITS, 1)]
    for flag in (0, 1):
        edits.append((f"checks with has_diode {flag}", STEP_OLD.format(flag=flag), STEP_NEW.format(flag=flag)))
    for name, old, new in edits:
        count = text.count(old)
        if count == 0:
            sys.exit(f"antenna: FAIL the kit's deck has no text for the substitution '{name}'")
        text = text.replace(old, new)
        print(f"antenna: {name}: {count} places")
    text = text.replace("antenna_ratios = {}\n", "antenna_ratios = {}\ndiode_by_layer = {}\n", 1)
    if "has_diode'" in text:
        sys.exit("antenna: FAIL a check still reads the flag of every layer")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"antenna: wrote {args.out}")


if __name__ == "__main__":
    main()
