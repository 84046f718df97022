#!/usr/bin/env python3
"""Summary of the five power runs of one build"""

import argparse
import hashlib
import json
import sys

RUNS = ["top", "u_layer0", "u_layer1", "u_layer2", "u_layer3"]
FIGURES = ["total_mw", "internal_mw", "switching_mw", "leakage_mw"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the runs' JSON files")
    parser.add_argument("--input", action="append", default=[], metavar="NAME=FILE",
                        help="an input of the build, recorded with its checksum")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read each run
    runs = {}
    for name in RUNS:
        path = f"{args.folder}/{name}.json"
        try:
            with open(path) as handle:
                run = json.load(handle)
            runs[name] = {key: run[key] for key in FIGURES + ["window_ns", "pins", "pins_annotated"]}
        except (OSError, ValueError, KeyError) as error:
            print(f"summary: FAIL {path}: {error!r}")
            return 1
    inputs = {}
    for item in args.input:
        name, path = item.split("=", 1)
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()[:16]
        except OSError as error:
            print(f"summary: FAIL input {name}: {error}")
            return 1
        inputs[name] = {"file": path, "sha256": digest}

    # Every run must cover the same window
    windows = {run["window_ns"] for run in runs.values()}
    if len(windows) != 1:
        print(f"summary: FAIL the runs cover different windows {sorted(windows)} ns")
        return 1
    window = windows.pop()

    block = {figure: sum(run[figure] for run in runs.values()) for figure in FIGURES}
    summary = {"window_ns": window, "inputs": inputs, "runs": runs, "block": block}
    with open(args.out, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    # Print the table
    print(f"summary: window {window:.3f} ns (the whole workload run)")
    print(f"{'run':<10} {'total':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'annotated pins':>22}")
    for name, run in list(runs.items()) + [("block", dict(block, pins=0, pins_annotated=0))]:
        pins = f"{run['pins_annotated']} of {run['pins']}" if run["pins"] else ""
        print(f"{name:<10} {run['total_mw']:9.3f} {run['internal_mw']:9.3f} {run['switching_mw']:9.3f} "
              f"{run['leakage_mw']:9.4f} {pins:>22}")
    print("summary: figures in mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
