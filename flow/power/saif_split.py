#!/usr/bin/env python3
"""Split the workload's SAIF into one file for each instance"""

import argparse
import re
import sys

UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
NET = re.compile(r"\s*\((\S+)\s+\(T0\s+\d+\)\s*\(T1\s+(\d+)\).*\(TC\s+(\d+)\)")


def depth_change(line):
    """Opened less closed parentheses of a line, escaped ones aside."""
    text = re.sub(r"\\.", "", line)
    return text.count("(") - text.count(")")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="path of the design, such as pekan_dcb_tb/dut")
    parser.add_argument("--part", action="append", default=[], metavar="NAME=FILE",
                        help="an instance of the design, written alone to FILE")
    parser.add_argument("--rest", metavar="FILE", help="the design without its parts")
    parser.add_argument("--pins", action="store_true",
                        help="also write each port's and cell pin's toggles and time high beside each file (.pins)")
    args = parser.parse_args()

    scope = args.scope.split("/")
    parts = dict(item.split("=", 1) for item in args.part)
    files = {name: open(path, "w") for name, path in parts.items()}
    if args.rest:
        files[None] = open(args.rest, "w")
    pins = {}
    if args.pins:
        pins = {name: open(handle.name + ".pins", "w") for name, handle in files.items()}

    # Route each line by the instance path that it lies in
    header = []
    timescale = duration = None
    stack = []
    depth = 0
    found = set()
    with open(args.saif) as saif:
        for line in saif:
            opening = re.match(r"\s*\(INSTANCE\s+(\S+)\s*$", line)
            depth += depth_change(line)
            if opening:
                stack.append((opening.group(1), depth))
            path = [name for name, _ in stack]

            if not stack:
                header.append(line)
                match = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)", line)
                if match:
                    timescale = int(match.group(1)) * UNITS_NS[match.group(2)]
                match = re.match(r"\s*\(DURATION\s+(\d+)\s*\)", line)
                if match:
                    duration = int(match.group(1))
            elif path[:len(scope)] == scope:
                found.add(None)
                part = path[len(scope)] if len(path) > len(scope) and path[len(scope)] in parts else None
                if part is not None and part not in found:
                    found.add(part)
                    files[part].writelines(header)
                    for level, name in enumerate(scope):
                        files[part].write(" " * (level + 1) + f"(INSTANCE {name}\n")
                if part is None and None in files and path == scope and opening:
                    files[None].writelines(header)
                    for level, name in enumerate(scope[:-1]):
                        files[None].write(" " * (level + 1) + f"(INSTANCE {name}\n")
                if part is not None or None in files:
                    files[part].write(line)
                    # Keep the instance's own nets and those of the cells just below it
                    cell_depth = len(scope) + (2 if part is not None else 1)
                    net = NET.match(line)
                    if pins and net and len(path) in (cell_depth - 1, cell_depth):
                        name = re.sub(r"\\(.)", r"\1", net.group(1))
                        if len(path) == cell_depth:
                            name = f"{path[-1]}/{name}"
                        pins[part].write(f"{name} {net.group(3)} {net.group(2)}\n")

            while stack and depth < stack[-1][1]:
                stack.pop()

    # Close the ancestors and the file
    for name, handle in files.items():
        handle.write(")\n" * (len(scope) + (1 if name is not None else 0)))
        handle.close()
    for handle in pins.values():
        handle.close()

    missing = sorted(set(parts) - found) + ([] if None in found else [args.scope])
    if missing or timescale is None or duration is None:
        reason = f"no instance {', '.join(missing)}" if missing else "no timescale or duration"
        print(f"saif_split: FAIL {reason} under {args.scope} in {args.saif}")
        return 1
    window_ns = duration * timescale
    print(f"saif_split: window {window_ns:.3f} ns, {len(parts)} parts of {args.scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
