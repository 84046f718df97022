#!/usr/bin/env python3
"""Flat timing and skew summary"""

import argparse
import itertools
import os
import re
import statistics
import sys

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECKS = {"slow": ["setup", "hold"], "fast": ["hold"]}
EDGES = ["u_layer0 west", "u_layer1 west", "u_layer2 west", "u_layer3 west", "u_layer3 east"]
BUSES = ["chain", "video", "setup", "ring", "scan", "control"]


class CheckError(Exception):
    pass


def read_rows(path, width):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != width:
            raise CheckError(f"{path}:{number}: unread line: {line}")
        rows.append(fields)
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def required(edge, bus, mode):
    """Whether an edge must carry timed paths of a bus in a mode"""
    east = edge.endswith("east")
    if bus in ("chain", "ring"):
        return True
    if bus == "scan":
        return mode == "shift"
    if bus == "control":
        return mode == "func"
    return not east


def timing(directory, out, sessions):
    failures = []
    table = {}
    columns = [(mode, corner, check) for mode, corner in sessions for check in CHECKS[corner]]
    out.append("| mode | corner | check | worst between registers (ns) | worst with ports (ns) "
               "| total negative (ns) | loaded nets without parasitics | partly annotated |")
    out.append("|---|---|---|---|---|---|---|---|")
    for mode, corner in sessions:
        session = os.path.join(directory, f"{mode}_{corner}")
        rows = {}
        for fields in read_rows(os.path.join(session, "summary.tsv"), 8):
            rows[fields[2]] = fields
        for check in CHECKS[corner]:
            if check not in rows:
                raise CheckError(f"no {check} row in {session}/summary.tsv")
            _, _, _, internal, worst, tns, unannotated, partial = rows[check]
            out.append(f"| {mode} | {corner} | {check} | {float(internal):.3f} | {float(worst):.3f} | {float(tns):.3f} "
                       f"| {unannotated} | {partial} |")
            if float(internal) < 0:
                failures.append(f"{mode} {corner} {check} misses by {-float(internal):.3f} ns between registers")
            if int(unannotated) and check == CHECKS[corner][0]:
                failures.append(f"{mode} {corner}: {unannotated} loaded nets without parasitics")
        for fields in read_rows(os.path.join(session, "edges.tsv"), 8):
            table[(fields[3], fields[4], mode, corner, fields[2])] = fields

    # Worst slack at each partition edge, by bus and check
    out.append("")
    out.append("| edge | bus | " + " | ".join(" ".join(column) for column in columns) + " |")
    out.append("|---|---|" + "---|" * len(columns))
    for edge, bus in itertools.product(EDGES, BUSES):
        if bus == "control" and edge.endswith("east"):
            continue
        cells = []
        for mode, corner, check in columns:
            fields = table.get((edge, bus, mode, corner, check))
            if fields is None:
                raise CheckError(f"no row for {edge} {bus} in {mode} {corner} {check}")
            slack = fields[5]
            if slack == "none":
                cells.append("no path")
                if required(edge, bus, mode):
                    failures.append(f"{edge} {bus}: no timed path in {mode} {corner} {check}")
                continue
            cells.append(f"{float(slack):.3f}")
            if float(slack) < 0:
                failures.append(f"{edge} {bus} {mode} {corner} {check}: {float(slack):.3f} ns, "
                                f"{fields[6]} -> {fields[7]}")
        out.append(f"| {edge} | {bus} | " + " | ".join(cells) + " |")
    return failures


def skew(directory, out, limit):
    failures = []
    out.append("| corner | clock | group | flops | mean (ns) | min (ns) | max (ns) | spread (ns) |")
    out.append("|---|---|---|---|---|---|---|---|")
    for corner in ("slow", "fast"):
        arrivals = {}
        for fields in read_rows(os.path.join(directory, f"func_{corner}", "clock_arrivals.tsv"), 6):
            arrivals.setdefault((fields[2], fields[3]), []).append(float(fields[5]))
        for clock in ("clk", "ring_clk"):
            means = {}
            for group in ("u_layer0", "u_layer1", "u_layer2", "u_layer3", "top"):
                values = arrivals.get((clock, group))
                if not values:
                    raise CheckError(f"no {clock} flops of {group} at {corner}")
                means[group] = statistics.fmean(values)
                out.append(f"| {corner} | {clock} | {group} | {len(values)} | {means[group]:.3f} | "
                           f"{min(values):.3f} | {max(values):.3f} | {max(values) - min(values):.3f} |")
            for first, second in itertools.combinations(means, 2):
                difference = abs(means[first] - means[second])
                if difference > limit:
                    failures.append(f"{corner} {clock}: skew {first} against {second} is {difference * 1000:.0f} ps "
                                    f"(means {means[first]:.3f} and {means[second]:.3f} ns)")
            worst = max(means.values()) - min(means.values())
            out.append(f"| {corner} | {clock} | between means | | {worst:.3f} | | | |")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", help="folder of the flat sessions")
    parser.add_argument("--check", choices=["timing", "skew"], required=True)
    parser.add_argument("--sessions", nargs="+", default=[f"{mode}_{corner}" for mode, corner in SESSIONS],
                        help="sessions to judge, as MODE_CORNER")
    parser.add_argument("--limit", type=float, default=0.1, help="skew limit between means, ns")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails with a message holding TEXT")
    parser.add_argument("--baseline", metavar="REPORT",
                        help="with --expect-fail, count only failures that this clean run's report lacks")
    args = parser.parse_args()

    out = []
    note = os.path.join(args.directory, "parasitics.txt")
    try:
        out.extend(open(note).read().splitlines())
        if args.check == "timing":
            failures = timing(args.directory, out, [tuple(name.split("_")) for name in args.sessions])
        else:
            failures = skew(args.directory, out, args.limit)
    except (CheckError, OSError, ValueError) as error:
        failures = [f"cannot judge: {error}"]
    out.extend(f"{args.check}: FAIL {failure}" for failure in failures)
    out.append(f"{args.check}: {'FAIL' if failures else 'PASS'}")
    with open(args.report, "w") as report:
        report.write("\n".join(out) + "\n")
    print("\n".join(out))

    if args.expect_fail:
        # Compare failures without their figures, so that a miss already in the clean run counts for nothing
        def shape(text):
            return re.sub(r"-?\d+(\.\d+)?", "#", text)
        known = set()
        if args.baseline:
            prefix = f"{args.check}: FAIL "
            known = {shape(line[len(prefix):]) for line in open(args.baseline).read().splitlines()
                     if line.startswith(prefix)}
        if any(args.expect_fail in failure and shape(failure) not in known for failure in failures):
            print(f"{args.check}: the bad input failed as it must ({args.expect_fail})")
            return 0
        print(f"{args.check}: FAIL the bad input added no failure with '{args.expect_fail}'")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
