#!/usr/bin/env python3
"""Writer gap counts of bench runs"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

LAYERS = 4
TOTAL = re.compile(r"^probe: \S*\.u_layer(\d)\.u_writer\.u_gap_probe: (\d+) cycles$", re.M)
DETAIL = re.compile(r"^probe: \S*\.u_layer(\d)\.u_writer\.u_gap_probe: cycle (\d+): line (\d+),", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL.*)$", re.M)


class ProbeError(Exception):
    pass


def design_runs(path):
    """Run names from the bench's plusargs in a design JSON"""
    plusargs = json.loads(Path(path).read_text())["bench"]["plusargs"]
    return [re.fullmatch(r"\+test=(\w+)", entry).group(1) for entry in plusargs]


def probe_run(simulator, sources, run, log):
    """Counts per layer, the hits' layers, cycles and lines, and the bench's verdict"""
    command = shlex.split(simulator) + sources + ["--top", "pekan_dcb_tb", f"+test={run}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ProbeError(f"run {run}: the simulator did not run: {error}")
    text = Path(log).read_text()
    verdict = VERDICT.search(text)
    if status != 0 or not verdict:
        tail = "\n".join(text.splitlines()[-8:])
        raise ProbeError(f"run {run}: simulator exit {status}, no verdict; see {log}\n{tail}")
    counts = {int(layer): int(count) for layer, count in TOTAL.findall(text)}
    if sorted(counts) != list(range(LAYERS)):
        raise ProbeError(f"run {run}: the probe reported layers {sorted(counts)}, not 0 to {LAYERS - 1}; see {log}")
    hits = [(int(layer), int(cycle), int(line)) for layer, cycle, line in DETAIL.findall(text)]
    return counts, hits, verdict.group(1)


def main():
    parser = argparse.ArgumentParser(description="Run the bench with the writer gap probe and count its cycles per run and layer.")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--design", help="design JSON whose bench runs are all run")
    parser.add_argument("--run", action="append", default=[], help="a run to add")
    parser.add_argument("--work", required=True, type=Path, help="folder of the logs and the summary")
    parser.add_argument("--label", required=True, help="name of this set of runs in the summary")
    parser.add_argument("--expect", choices=("pass", "any"), default="pass", help="the bench's verdict required")
    parser.add_argument("--nonzero", action="store_true", help="every layer must count at least one cycle in every run")
    parser.add_argument("sources", nargs="+", help="sources of the design, bench and probe, and defines")
    args = parser.parse_args()

    runs = (design_runs(args.design) if args.design else []) + args.run
    if not runs:
        parser.error("no run given")
    args.work.mkdir(parents=True, exist_ok=True)
    summary = []
    failures = []
    try:
        for run in runs:
            print(f"probe: {args.label}: run {run} ...", flush=True)
            counts, hits, verdict = probe_run(args.simulator, args.sources, run, args.work / f"{args.label}-{run}.log")
            layers = ", ".join(f"layer {layer} {counts[layer]}" for layer in range(LAYERS))
            print(f"probe: {args.label}: run {run}: {layers}; BENCH {verdict}", flush=True)
            for layer, cycle, line in hits:
                print(f"probe:   layer {layer}, cycle {cycle}, header line {line}")
            summary.append({"label": args.label, "run": run, "counts": [counts[layer] for layer in range(LAYERS)],
                            "hits": hits, "verdict": verdict})
            if args.expect == "pass" and verdict != "PASS":
                failures.append(f"run {run} did not pass: BENCH {verdict}")
            if args.nonzero and not all(counts.values()):
                failures.append(f"run {run} never reaches the cycle on some layer: {layers}")
    except ProbeError as error:
        print(f"probe: FAIL {error}")
        return 1

    (args.work / f"{args.label}.json").write_text(json.dumps(summary, indent=1) + "\n")
    for failure in failures:
        print(f"probe: FAIL {failure}")
    if failures:
        return 1
    total = sum(sum(entry["counts"]) for entry in summary)
    print(f"probe: {args.label}: {len(runs)} runs, {total} cycles with the bank one word short and no beat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
