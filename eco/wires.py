#!/usr/bin/env python3
"""Routed ECO nets for the splice"""

import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def net_statements(path):
    """Yield the text of each statement in the NETS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if match is None:
        sys.exit(f"wires: no NETS section in {path}")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def parse_routing(name, tokens):
    """Turn the tokens after ROUTED into paths of points, vias and patches."""
    paths = []
    path = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or path is None:
            if token == "NEW":
                index += 1
            path = [tokens[index]]
            paths.append(path)
            last = None
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                sys.exit(f"wires: net {name} has a point that cannot be read: {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            path.append(("p", x, y) if len(values) == 2 else ("e", x, y, int(values[2])))
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:end]]
            if len(values) != 4:
                sys.exit(f"wires: net {name} has a patch that cannot be read")
            path.append(("r", *values))
            index = end + 1
        elif token in ("TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK") or token in ORIENTATIONS:
            sys.exit(f"wires: net {name} uses {token}, which the splice does not carry")
        else:
            path.append(("v", token))
            index += 1
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--others-unrouted", action="store_true",
                        help="fail on wires of a net that is not listed")
    args = parser.parse_args()
    with open(args.nets) as handle:
        wanted = [line.strip() for line in handle if line.strip()]

    # Read the routing of every net, and keep that of the routed nets
    wires = {}
    for statement in net_statements(args.def_file):
        tokens = statement.split()
        name = tokens[1]
        if "ROUTED" not in tokens:
            continue
        start = tokens.index("ROUTED")
        end = start + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        if name not in wanted:
            if args.others_unrouted:
                sys.exit(f"wires: net {name} has wires in {args.def_file}, but it was held")
            continue
        wires[name] = parse_routing(name, tokens[start + 1:end])
    missing = [name for name in wanted if name not in wires]
    if missing:
        sys.exit(f"wires: no wires for {' '.join(missing)} in {args.def_file}")

    # Write them as a Tcl dictionary of paths
    with open(args.out, "w") as out:
        out.write("set eco_wires {\n")
        for name in wanted:
            out.write(f"  {{{name}}} {{\n")
            for path in wires[name]:
                items = " ".join("{" + " ".join(str(value) for value in item) + "}" for item in path[1:])
                out.write(f"    {{{path[0]} {items}}}\n")
            out.write("  }\n")
        out.write("}\n")
    segments = sum(len(paths) for paths in wires.values())
    print(f"wires: {len(wires)} nets, {segments} paths from {args.def_file}")


if __name__ == "__main__":
    main()
