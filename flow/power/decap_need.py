#!/usr/bin/env python3
"""Decap that a cycle carrying pixels needs, against the decap placed.

Reads sign-off's power of one level over a window of one line's pixels, takes
the switched capacitance C_sw = (P - leakage) / (V^2 f), and needs
C_d >= C_sw (V / dV - 1) - C_i for a droop dV of at most 7 % of the supply
(design specification, section Decoupling). The placed decap comes from the
layout's route log. Fails when the placed decap is short of the need.
"""

import argparse
import json
import re
import sys

VOLTS = 1.2
DROOP = 0.07


def fail(message):
    print(f"decap: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the pixel window's power run")
    parser.add_argument("--own", action="store_true", help="leave the macros' power out (the top's own logic)")
    parser.add_argument("--intrinsic-pf", type=float, required=True, help="capacitance of the nets at rest")
    parser.add_argument("--route-log", required=True, help="layout log whose decap line gives the placed decap")
    parser.add_argument("--setting-pf", type=float, required=True, help="the flow's decap target")
    parser.add_argument("--period-ns", type=float, required=True, help="the core clock's period, one pixel a cycle")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        figures = report["figures"]
        power = figures["power_mw"]
        leakage = figures["leakage_power_mw"]
        macros = figures["macro_power_mw"] if args.own else 0.0
        window = figures["workload_ns"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report} cannot be read: {error}")
    placed = None
    try:
        for line in open(args.route_log):
            match = re.match(r"^route: (\d+) decap cells, (\d+) um2, (\d+) pF", line)
            if match:
                placed = float(match.group(3))
    except OSError as error:
        fail(f"{args.route_log} cannot be read: {error}")
    if placed is None:
        fail(f"{args.route_log} has no decap line")

    switched_pf = (power - macros - leakage) * 1e-3 * args.period_ns * 1e-9 / VOLTS ** 2 * 1e12
    need_pf = switched_pf * (1.0 / DROOP - 1.0) - args.intrinsic_pf
    droop = switched_pf / (switched_pf + placed + args.intrinsic_pf)
    print(f"decap: {args.level} window {window:.0f} ns ({window / args.period_ns:.0f} cycles), power {power - macros:.3f} mW, leakage {leakage:.3f} mW, "
          f"C_sw {switched_pf:.1f} pF")
    print(f"decap: {args.level} needs {need_pf:.0f} pF with C_i {args.intrinsic_pf:.0f} pF; "
          f"setting {args.setting_pf:.0f} pF, placed {placed:.0f} pF, droop {100 * droop:.2f} % (limit {100 * DROOP:.0f} %)")
    if placed < need_pf:
        fail(f"{args.level} placed {placed:.0f} pF is short of the {need_pf:.0f} pF that a pixel cycle needs")
    print(f"decap: {args.level} placed decap covers a pixel cycle")


if __name__ == "__main__":
    main()
