#!/usr/bin/env python3
"""Sign-off figures of one level, for the hand-off folder"""

import argparse
import hashlib
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
KEPT = re.compile(r"^(die_|core_|power_mw|.*_power_mw$|workload_|ir_drop_|clock_arrival_|period_|placed_cells|synth_cells|registers)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="sign-off report.json of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF handed off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("verdict") != "PASS":
        sys.exit(f"reference: {args.report} has verdict {report.get('verdict')}, not PASS")

    # Refuse a report of another layout
    signed = {path: digest for path, digest in report["inputs"].items() if path.endswith(".def")}
    with open(args.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in signed.values():
        sys.exit(f"reference: {args.def_file} is not the DEF that {args.report} signed off")

    figures = report["figures"]
    slacks = {}
    for mode in ("func", "shift"):
        for corner, name in CORNERS.items():
            setup = figures.get(f"setup_slack_{mode}_{name}_ns")
            hold = figures.get(f"hold_slack_{mode}_{name}_ns")
            if setup is None or hold is None:
                sys.exit(f"reference: {args.report} has no slack of mode {mode} at {name}")
            slacks[f"{mode}/{corner}"] = {"setup_ns": setup, "hold_ns": hold}

    out = {
        "level": args.level,
        "verdict": report["verdict"],
        "signoff_version": report.get("version"),
        "def_sha256": digest,
        "slack": slacks,
        "figures": {key: value for key, value in figures.items() if KEPT.match(key)},
    }
    with open(args.out, "w") as handle:
        json.dump(out, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"reference: {args.level} signed off {report['verdict']}, "
          f"{len(slacks)} mode and corner slacks in {args.out}")


if __name__ == "__main__":
    main()
