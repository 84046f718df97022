#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import shlex
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

FLOP = re.compile(r"sg13g2_s?df\w*$")
LATCH = re.compile(r"sg13g2_dl\w*$")
RESET_FLOP = re.compile(r"sg13g2_s?dfr\w*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class CheckError(Exception):
    pass


def plain_name(name):
    """Instance name without Verilog or Tcl escapes"""
    return name.lstrip("\\").replace("\\", "")


def read_modules(paths):
    """Instances of each module: {module: {instance: master}}"""
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            instances = {}
            for instance in INSTANCE.finditer(match.group(2)):
                master, name = instance.groups()
                if master not in KEYWORDS:
                    instances[plain_name(name)] = master
            modules[match.group(1)] = instances
    if not modules:
        raise CheckError(f"no module in {' '.join(paths)}")
    return modules


def count_reset_flops(modules, top):
    """Flops with a reset pin under a module, partitions included"""
    total = 0
    for master in modules[top].values():
        if RESET_FLOP.match(master):
            total += 1
        elif master in modules:
            total += count_reset_flops(modules, master)
    return total


def read_chains(path):
    """Chain order file: {chain: [instance, ...]} in position order"""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read chain order {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unread line: {line}")
        chain, position, name = int(fields[0]), int(fields[1]), plain_name(fields[2])
        order = chains.setdefault(chain, [])
        if position != len(order):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain}, expected {len(order)}")
        order.append(name)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {len(chains) - 1} without a gap")
    return chains


def chain_lengths(chains, instances, partition_lengths, path):
    """Flops on each chain, a partition counting with its own chain"""
    lengths = {}
    for chain, order in chains.items():
        length = 0
        for name in order:
            master = instances.get(name)
            if master is None:
                raise CheckError(f"{path}: chain {chain} names {name}, which the netlist lacks")
            if FLOP.match(master):
                length += 1
            elif master in partition_lengths:
                length += partition_lengths[master][chain]
            elif not LATCH.match(master):
                raise CheckError(f"{path}: chain {chain} names {name}, a {master}")
        lengths[chain] = length
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain order of the top module")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MODULE", "CHAINS"),
                        help="chain order of a partition module")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the check fails with a message holding TEXT")
    args = parser.parse_args()

    # Read the netlists and the chain orders
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in the netlists")
    partition_lengths = {}
    for module, path in args.partition:
        if module not in modules:
            raise CheckError(f"no module {module} in the netlists")
        partition_lengths[module] = chain_lengths(read_chains(path), modules[module], {}, path)
        print(f"scan: {module} chains of {', '.join(str(n) for n in partition_lengths[module].values())} "
              f"flops ({path})", flush=True)
    chains = read_chains(args.chains)
    for module, module_lengths in partition_lengths.items():
        if len(module_lengths) != len(chains):
            raise CheckError(f"{module} has {len(module_lengths)} chains, {args.top} {len(chains)}")
    lengths = chain_lengths(chains, modules[args.top], partition_lengths, args.chains)
    reset_flops = count_reset_flops(modules, args.top)
    print(f"scan: {args.top} chains of {', '.join(str(lengths[c]) for c in sorted(lengths))} flops, "
          f"{reset_flops} flops with a reset pin", flush=True)

    # Write the file list and run the shift
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in CELL_MODELS:
            if not os.path.isfile(path):
                raise CheckError(f"cell model {path} is missing")
            out.write(f"-v {path}\n")
        for path in args.netlist:
            out.write(os.path.abspath(path) + "\n")
        out.write(os.path.abspath(os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv")) + "\n")
    command = shlex.split(args.simulator) + [
        "-f", file_list, f"+define+DUT={args.top}", f"+define+SCAN_CHAINS={len(lengths)}",
        *[f"+chain{chain}_length={lengths[chain]}" for chain in sorted(lengths)], f"+reset_cells={reset_flops}"]
    log_path = os.path.join(args.work, "shift.log")
    print(f"scan: simulating, log in {log_path}", flush=True)
    failures = []
    passed = False
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
                if line.startswith("scan: FAIL"):
                    failures.append(line.strip())
                elif line.strip() == "scan: PASS":
                    passed = True
        status = process.wait()
    print(f"scan: simulator exit {status}", flush=True)

    # Judge the run
    if args.expect_fail:
        if status != 0 and any(args.expect_fail in line for line in failures):
            print(f"scan: the bad input failed as it must ({args.expect_fail})")
            return 0
        print(f"scan: FAIL the bad input was not caught by a message with '{args.expect_fail}'")
        return 1
    if status != 0 or failures or not passed:
        print(f"scan: FAIL {args.top}")
        return 1
    print(f"scan: {args.top} passes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan: FAIL {error}")
        sys.exit(1)
