#!/usr/bin/env python3
"""Sign-off configuration for the power of one line's pixels, its window set in cycles.

The window starts a number of cycles after a given ref_sol of the workload's
raster and lasts a number of cycles. Both are converted to nanoseconds with the
core clock's period, so the window covers the same cycles at any period.
"""

import argparse
import sys


def fail(message):
    sys.exit(f"pixel_window: FAIL {message}")


def sol_cycles(raster):
    values = []
    for line in open(raster):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        values.append(int(line, 16))
    if len(values) < 2 or values[0] & 0xFFFFFFFF != 0xDCBCA5E:
        fail(f"{raster} has no case header")
    count = values[1] & 0xFFFFFFFF
    entries = values[2:]
    if len(entries) != count:
        fail(f"{raster} lists {len(entries)} entries, its header {count}")
    return [entry >> 32 for entry in entries]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--raster", required=True, help="raster.hex of the workload run")
    parser.add_argument("--sol", type=int, required=True, help="which ref_sol, counted from 1")
    parser.add_argument("--skip", type=int, required=True, help="cycles from that ref_sol to the window")
    parser.add_argument("--cycles", type=int, required=True, help="cycles in the window")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--include", required=True, help="the level's sign-off configuration")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cycles = sol_cycles(args.raster)
    if args.sol < 1 or args.sol > len(cycles):
        fail(f"the raster has {len(cycles)} ref_sol entries, not {args.sol}")
    first = cycles[args.sol - 1] + args.skip
    last = first + args.cycles
    if args.sol < len(cycles) and last > cycles[args.sol]:
        fail(f"the window ends at cycle {last}, after the next ref_sol at cycle {cycles[args.sol]}")
    start_ns = round(first * args.period_ns, 3)
    end_ns = round(last * args.period_ns, 3)
    with open(args.out, "w") as handle:
        handle.write(f"# Written by flow/power/pixel_window.py: cycles {first} to {last} of the workload,\n"
                     f"# {args.skip} cycles after ref_sol {args.sol}, at {args.period_ns} ns a cycle\n")
        handle.write(f'include = "{args.include}"\nname = "{args.name}"\n\n[power]\n')
        handle.write(f"from_ns = {start_ns}\nto_ns = {end_ns}\n")
    print(f"pixel_window: {args.name} cycles {first} to {last}, {start_ns} to {end_ns} ns")


if __name__ == "__main__":
    main()
