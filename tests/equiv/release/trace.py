#!/usr/bin/env python3
"""Prints a counterexample of the release miter: where the designs part, and the inputs that lead there."""

import argparse
import re
import sys


def read_vcd(path):
    """Values of the miter's signals at each step, by their full names below the miter."""
    codes = {}
    scopes = []
    steps = []
    current = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2].lstrip("\\"))
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and scopes:
                name = ".".join(scopes[1:] + [words[4].lstrip("\\")])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                # the solver writes step n at time 10 n, and only its clock at the half
                if int(words[0][1:]) % 10 == 0:
                    current = dict(current or {})
                    steps.append(current)
            elif current is not None and words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    current[name] = words[0][0]
            elif current is not None and words[0][0] == "b":
                for name in codes.get(words[1], []):
                    current[name] = words[0][1:]
    return steps


def number(value):
    if value is None:
        return None
    if any(c in "xz" for c in value):
        return value
    return int(value, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--miter", required=True)
    args = parser.parse_args()

    failed = re.findall(r"failed assertion \S+ at miter\.sv:(\d+)\.\S+ step (\d+)", open(args.log).read())
    if not failed:
        print("trace: FAIL the log names no failed assertion")
        sys.exit(1)
    lines = open(args.miter).read().splitlines()
    steps = read_vcd(args.vcd)
    step = int(failed[0][1])

    # the points that part
    for line, at in failed:
        text = lines[int(line) - 1]
        match = re.search(r"\\gold\.(\S+)\s+==", text)
        if not match:
            continue
        point = match.group(1)
        gold = steps[min(int(at), len(steps) - 1)].get(f"gold.{point}")
        gate = steps[min(int(at), len(steps) - 1)].get(f"gate.{point}")
        kind = "box pin" if point.startswith("box:") else "output"
        print(f"trace: {kind} {point} parts at step {at}: release 1.2 {number(gold):#x}, release 1.3 {number(gate):#x}"
              if isinstance(number(gold), int) and isinstance(number(gate), int)
              else f"trace: {kind} {point} parts at step {at}: release 1.2 {gold}, release 1.3 {gate}")

    # the inputs, step by step, that are not zero at some step
    ports = re.findall(r"^\s*input (?:\[(\d+):0\] )?\\(\S+) ", "\n".join(lines), re.M)
    ports = [name for high, name in ports if int(high or 0) < 32]
    shown = [p for p in ports if not p.startswith(("cut:", "free:", "box:")) and p != "step"
             and any(number(s.get(p)) not in (0, None) for s in steps[:step + 1])]
    clocks = 0
    print("trace: inputs of 32 bits or fewer that are not zero at some step (clk and ring_clk high mark their edges)")
    for t in range(step + 1):
        state = steps[t] if t < len(steps) else steps[-1]
        clocks += 1 if number(state.get("clk")) == 1 else 0
        values = " ".join(f"{p}={number(state.get(p)):#x}" if isinstance(number(state.get(p)), int)
                          else f"{p}={state.get(p)}" for p in shown)
        print(f"trace: step {t:2d} (clk edge {clocks if number(state.get('clk')) == 1 else '-'}): {values}")


if __name__ == "__main__":
    main()
