#!/usr/bin/env python3
"""Block power of a build against an earlier release's, within a bound"""

import argparse
import json
import math
import sys

RUNS = ["top", "u_layer0", "u_layer1", "u_layer2", "u_layer3"]
FIGURES = ["total_mw", "internal_mw", "switching_mw", "leakage_mw"]


class Unreadable(Exception):
    pass


def run_totals(path):
    """Each run's total in mW; every figure of every run must be a finite number."""
    try:
        with open(path) as handle:
            summary = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    totals = {}
    for run in RUNS:
        for figure in FIGURES:
            try:
                value = summary["runs"][run][figure]
            except (KeyError, TypeError):
                raise Unreadable(f"{path}: no runs.{run}.{figure}")
            if isinstance(value, bool) or not isinstance(value, (int, float)) \
                    or not math.isfinite(value) or value < 0:
                raise Unreadable(f"{path}: runs.{run}.{figure} is {value!r}")
        totals[run] = summary["runs"][run]["total_mw"]
    return totals


def made_up(reference, factor, drop, path):
    """A summary with every figure of the reference scaled, one field left out if asked."""
    with open(reference) as handle:
        runs = json.load(handle)["runs"]
    summary = {"runs": {run: {figure: runs[run][figure] * factor for figure in FIGURES} for run in RUNS}}
    if drop:
        run, figure = drop.split(".")
        del summary["runs"][run][figure]
    with open(path, "w") as handle:
        json.dump(summary, handle, indent=2)


def write_reference(summary_path, source, path, label):
    """The committed figures of an earlier release, taken from its measurement."""
    with open(summary_path) as handle:
        summary = json.load(handle)
    run_totals(summary_path)
    reference = {
        "release": label.removeprefix("release "),
        "source": source,
        "window_ns": summary["window_ns"],
        "inputs": summary["inputs"],
        "runs": {run: {figure: round(summary["runs"][run][figure], 4) for figure in FIGURES} for run in RUNS},
        "block_mw": round(sum(summary["runs"][run]["total_mw"] for run in RUNS), 4),
    }
    with open(path, "w") as handle:
        json.dump(reference, handle, indent=2)
        handle.write("\n")
    print(f"block_power: wrote {path}, block {reference['block_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary.json of the build's power runs")
    parser.add_argument("--reference", required=True, help="the earlier release's figures")
    parser.add_argument("--label", default="release 1.2", help="the earlier release's name")
    parser.add_argument("--bound", type=float, default=0.90, help="the largest ratio of the block's power to the reference's")
    parser.add_argument("--made-up", type=float, metavar="FACTOR",
                        help="write a summary of the reference's figures times FACTOR and stop")
    parser.add_argument("--drop", metavar="RUN.FIGURE", help="with --made-up, leave this field out")
    parser.add_argument("--write-reference", metavar="SOURCE",
                        help="write the reference from the summary, SOURCE naming the build and run")
    args = parser.parse_args()

    if args.made_up is not None:
        made_up(args.reference, args.made_up, args.drop, args.summary)
        return 0
    if args.write_reference:
        write_reference(args.summary, args.write_reference, args.reference, args.label)
        return 0

    # Read both sides
    try:
        new = run_totals(args.summary)
        old = run_totals(args.reference)
    except Unreadable as error:
        print(f"block_power: FAIL unreadable {error}")
        return 2

    # Compare the blocks: the top's own logic and the four partition instances
    print(f"{'run':<10} {'build':>10} {args.label:>12}")
    for run in RUNS:
        print(f"{run:<10} {new[run]:10.3f} {old[run]:12.3f}")
    new_block = sum(new.values())
    old_block = sum(old.values())
    ratio = new_block / old_block
    print(f"{'block':<10} {new_block:10.3f} {old_block:12.3f}   mW")
    print(f"block_power: {new_block:.3f} mW is {100 * ratio:.1f} % of {args.label}'s {old_block:.3f} mW "
          f"(bound {100 * args.bound:.0f} %, {args.bound * old_block:.1f} mW)")
    if ratio > args.bound:
        print("block_power: FAIL the block draws more than the bound")
        return 1
    print("block_power: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
