#!/usr/bin/env python3
"""Power of the block by group and by unit, register loads and SRAM accesses"""

import argparse
import collections
import csv
import re
import sys

PARTITION_RUNS = ["u_layer0", "u_layer1", "u_layer2", "u_layer3"]
RUNS = ["top"] + PARTITION_RUNS
GROUPS = ["SRAMs", "registers", "clock tree", "clock gates", "hold and repair buffers", "other logic",
          "physical cells"]
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clock_trim|sram_clock_buffer|cts)")
REPAIR_NAMES = re.compile(r"^(hold|load_slew|rebuffer|split|fanout|max_cap|max_length|max_slew|input|output"
                          r"|scan_in_buffer|wire|place)(?=\d|_)")
REGISTER_CELLS = re.compile(r"^sg13g2_(s?df|dl[hl])")
PHYSICAL_CELLS = re.compile(r"^sg13g2_(decap|fill|antenna)")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
DATA_PINS = ("Q", "Q_N")


def read_table(path):
    with open(path) as handle:
        return [(row["instance"], row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                 float(row["leakage_w"]), float(row["total_w"])) for row in csv.DictReader(handle, delimiter="\t")]


def read_toggles(path):
    """Toggles and time high of each port and cell pin of a run's SAIF, by name."""
    toggles = {}
    high = {}
    with open(path) as handle:
        for line in handle:
            name, count, time = line.split()
            toggles[name] = int(count)
            high[name] = int(time)
    return toggles, high


def read_window(path):
    """Time unit and length of a SAIF, in seconds."""
    units = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
    timescale = duration = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)", line)
            if match:
                timescale = int(match.group(1)) * units[match.group(2)]
            match = re.match(r"\s*\(DURATION\s+(\d+)\s*\)", line)
            if match:
                duration = int(match.group(1))
                break
    if timescale is None or duration is None:
        raise ValueError(f"{path}: no timescale or duration")
    return timescale, duration * timescale


def read_clock_energies(path):
    """Energy of an SRAM clock edge in each state of (MEN, WEN, REN), from the Liberty's conditions."""
    text = open(path).read()
    start = text.index("pin(A_CLK)")
    block = text[start:text.index("bus(A_DIN)", start)]
    energies = [0.0] * 8
    found = 0
    for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.eE+-]+)\)',
                                  block):
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
        for state in range(8):
            names = {"A_MEN": state >> 2 & 1, "A_WEN": state >> 1 & 1, "A_REN": state & 1}
            if eval(expression, {}, names):
                energies[state] = float(value) * 1e-12
                found += 1
    if found != 8:
        raise ValueError(f"{path}: {found} of the 8 clock states of A_CLK have an energy")
    return energies


def read_outputs(paths):
    """Output ports of every module in the Verilog files, by module."""
    outputs = collections.defaultdict(set)
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+([\w$]+)", line)
                if match:
                    module = match.group(1)
                    continue
                match = re.match(r"\s*output\s+(?:wire|reg|logic)?\s*(?:\[[^]]*\])?\s*([^;)]+)", line)
                if module and match:
                    for name in match.group(1).split(","):
                        if name.strip():
                            outputs[module].add(name.strip().lstrip("\\"))
    return outputs


def read_netlist(path, outputs):
    """Each instance's input nets and output nets."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    connections = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        ins, outs = set(), set()
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            nets = set(re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression))
            nets = {net.lstrip("\\") for net in nets}
            (outs if pin in outputs.get(cell, ()) else ins).update(nets)
        connections[name] = (cell, ins, outs)
    return connections


def read_clock_nets(path):
    """Names of the nets that the layout marks as clock nets."""
    nets = set()
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets and line.startswith("    - ") and "+ USE CLOCK" in line:
                nets.add(line.split()[1].replace("\\", ""))
    return nets


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def attribute_units(connections, partitions):
    """Unit of each instance: from its name, else from the units of the cells it drives or reads."""
    units = {name: unit_of(name) for name in connections}
    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for name, (_, ins, outs) in connections.items():
        for net in outs:
            drivers[net].add(name)
        for net in ins:
            loads[net].add(name)
    for _ in range(50):
        changed = False
        for name, (cell, ins, outs) in connections.items():
            if units[name] is not None or cell in partitions:
                continue
            votes = collections.Counter(units[other] for net in outs for other in loads[net]
                                        if units.get(other) and connections[other][0] not in partitions)
            if not votes:
                votes = collections.Counter(units[other] for net in ins for other in drivers[net]
                                            if units.get(other) and connections[other][0] not in partitions)
            if votes:
                units[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                changed = True
        if not changed:
            break
    return units


def group_of(name, cell, connections, clock_nets):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell == "sg13g2_slgcp_1":
        return "clock gates"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if PHYSICAL_CELLS.match(cell) or "diode" in name:
        return "physical cells"
    if CLOCK_NAMES.match(name):
        return "clock tree"
    if name in connections and connections[name][1] & clock_nets:
        return "clock tree"
    if REPAIR_NAMES.match(name):
        return "hold and repair buffers"
    return "other logic"


def register_base(name):
    base = name.split("$", 1)[0]
    while re.search(r"\[\d+\]$", base):
        base = re.sub(r"\[\d+\]$", "", base)
    if "." not in base:
        base = re.sub(r"[_\d]+$", "", base) or base
    return base


def table(headers, rows, aligns=None):
    """A table in Markdown, which reStructuredText's grid readers also take as a simple layout."""
    aligns = aligns or ["l"] + ["r"] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) if cells else len(headers[index])
              for index in range(len(headers))]

    def line(values):
        parts = [value.ljust(width) if align == "l" else value.rjust(width)
                 for value, width, align in zip(values, widths, aligns)]
        return "| " + " | ".join(parts) + " |"

    rule = "|" + "|".join(("-" * (width + 1) + ":" if align == "r" else ":" + "-" * (width + 1))
                          for width, align in zip(widths, aligns)) + "|"
    return "\n".join([line(headers), rule] + [line(row) for row in cells]) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the build's power runs")
    parser.add_argument("--layer-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--layer-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog of the cells and the SRAM")
    parser.add_argument("--sram-lib", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = args.folder

    # Read the runs, the netlists and the bench's counts
    try:
        outputs = read_outputs(args.models + [args.layer_netlist])
        netlists = {"layer": read_netlist(args.layer_netlist, outputs), "top": read_netlist(args.top_netlist, outputs)}
        clock_nets = {"layer": read_clock_nets(args.layer_def), "top": read_clock_nets(args.top_def)}
        tables = {run: read_table(f"{folder}/{run}.tsv") for run in RUNS}
        toggles, high = {}, {}
        for run in RUNS:
            toggles[run], high[run] = read_toggles(f"{folder}/activity/{run}.saif.pins")
        energies = read_clock_energies(args.sram_lib)
        timescale, window = read_window(f"{folder}/activity/top.saif")
        bench_log = open(f"{folder}/activity/run.log").read()
    except (OSError, ValueError, KeyError) as error:
        print(f"groups: FAIL {error}")
        return 1
    pixels = sum(int(count) for count in re.findall(r"^tb: line \d+, (\d+) of \d+ pixels", bench_log, re.M))
    sram_counts = {}
    for path, states in re.findall(r"^power: sram (\S+)\.u_power_count states ([\d ]+)$", bench_log, re.M):
        sram_counts[path] = [int(count) for count in states.split()]
    cycles = toggles["top"]["clk"] // 2
    if not pixels or not sram_counts or not cycles:
        print("groups: FAIL the bench log holds no pixel or SRAM counts")
        return 1
    units = {level: attribute_units(netlists[level], {"dcb_layer"}) for level in netlists}

    # Sum each run by group and by unit
    by_group = {run: collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0]) for run in RUNS}
    by_unit = {run: collections.defaultdict(lambda: [0.0, 0, 0]) for run in RUNS}
    repair = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    register_units = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    srams = []
    for run in RUNS:
        level = "top" if run == "top" else "layer"
        for name, cell, internal, switching, leakage, total in tables[run]:
            group = group_of(name, cell, netlists[level], clock_nets[level])
            for index, value in enumerate((internal, switching, leakage, total)):
                by_group[run][group][index] += value
            unit = units[level].get(name)
            if group == "physical cells":
                unit = "(physical cells)"
            elif unit is None:
                unit = "(unattributed)"
            entry = by_unit[run][unit]
            entry[0] += total
            entry[1] += 1
            entry[2] += unit_of(name) is None
            if group == "hold and repair buffers":
                kind = REPAIR_NAMES.match(name).group(1)
                repair[kind][0] += 1
                repair[kind][1] += total
            if group == "registers":
                clock = next((toggles[run][f"{name}/{pin}"] for pin in CLOCK_PINS
                              if f"{name}/{pin}" in toggles[run]), None)
                data = next((toggles[run][f"{name}/{pin}"] for pin in DATA_PINS
                             if f"{name}/{pin}" in toggles[run]), None)
                if clock is None or data is None:
                    print(f"groups: FAIL no clock or data toggles of register {run}/{name}")
                    return 1
                side = "partitions" if run != "top" else "top"
                for key, store in (((side, unit, register_base(name)), registers), ((side, unit), register_units)):
                    store[key][0] += 1
                    store[key][1] += total
                    store[key][2] += clock // 2
                    store[key][3] += data
            if group == "SRAMs":
                path = f"pekan_dcb_tb.dut.{run}.{name}"
                if path not in sram_counts:
                    print(f"groups: FAIL no access count of {path}")
                    return 1
                # The timer takes the enables as independent, and REN is the inverse of WEN
                duty = {pin: high[run][f"{name}/{pin}"] * timescale / window for pin in ("A_MEN", "A_WEN", "A_REN")}
                timer = 0.0
                for state in range(8):
                    chance = 1.0
                    for bit, pin in ((4, "A_MEN"), (2, "A_WEN"), (1, "A_REN")):
                        chance *= duty[pin] if state & bit else 1.0 - duty[pin]
                    timer += chance * energies[state] * toggles[run][f"{name}/A_CLK"] / 2 / window
                counts = sram_counts[path]
                counted = sum(count * energy for count, energy in zip(counts, energies)) / window
                srams.append((run, name, counts[5], counts[6] + counts[7], total, timer, counted))

    # Write the tables
    out = []
    out.append("Power by group\n==============\n")
    out.append(f"Workload run: {cycles} rising clock edges, {pixels} cycles of them with an output pixel. "
               "Figures in mW, typical corner.\n")
    rows = []
    for group in GROUPS:
        values = [by_group[run][group][3] for run in RUNS]
        rows.append([group] + [mw(value) for value in values] + [mw(sum(values))])
    totals = [sum(by_group[run][group][3] for group in GROUPS) for run in RUNS]
    rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(totals))])
    leakage = [sum(by_group[run][group][2] for group in GROUPS) for run in RUNS]
    rows.append(["leakage (in the groups above)"] + [mw(value) for value in leakage] + [mw(sum(leakage))])
    out.append(table(["group"] + RUNS + ["block"], rows))

    out.append("\nInternal, switching and leakage power of the block by group, in mW:\n")
    rows = []
    for group in GROUPS:
        parts = [sum(by_group[run][group][index] for run in RUNS) for index in range(4)]
        rows.append([group] + [mw(value) for value in parts])
    out.append(table(["group", "internal", "switching", "leakage", "total"], rows))

    out.append("\nHold and repair buffers of the block by name, in mW:\n")
    rows = [[kind, count, mw(power)] for kind, (count, power) in sorted(repair.items(), key=lambda item: -item[1][1])]
    out.append(table(["name", "cells", "power"], rows))

    out.append("\nPower by unit\n=============\n")
    out.append("A cell without a unit in its name (synthesized, repair and clock cells) takes the unit of the "
               "cells that it drives, or else of those that drive it.\n")
    for title, runs in (("Top", ["top"]), ("Partitions", PARTITION_RUNS)):
        names = sorted({unit for run in runs for unit in by_unit[run]},
                       key=lambda unit: -sum(by_unit[run][unit][0] for run in runs))
        rows = []
        for unit in names:
            values = [by_unit[run][unit][0] for run in runs]
            cells = by_unit[runs[0]][unit][1]
            attributed = by_unit[runs[0]][unit][2]
            rows.append([unit, cells, attributed] + [mw(value) for value in values]
                        + ([mw(sum(values))] if len(runs) > 1 else []))
        headers = ["unit", "cells", "attributed by connection"] + runs + (["sum"] if len(runs) > 1 else [])
        out.append(f"\n{title}:\n\n" + table(headers, rows))

    out.append("\nRegister loads\n==============\n")
    out.append(f"Clock edges per cycle is the share of the {cycles} cycles in which a register's clock pin rises. "
               "New value per edge is the share of those edges on which its output changes (output toggles over "
               f"clock edges), and new value per pixel the output toggles over the {pixels} pixel cycles. The "
               "partitions' figures add up all four instances. Registers on ring_clk see at most 0.25 edges per "
               "cycle. Output toggles include those of reset and of the start from unknown values, so a "
               "register clocked only a few times can show more than one new value per edge.\n")
    for side in ("partitions", "top"):
        rows = []
        for (key_side, unit), (count, power, edges, data) in sorted(
                register_units.items(), key=lambda item: -item[1][1]):
            if key_side != side:
                continue
            rows.append([unit, count, mw(power), f"{edges / count / cycles:.4f}",
                         f"{data / edges if edges else 0:.3f}", f"{data / count / pixels:.3f}"])
        out.append(f"\n{side.capitalize()}, by unit:\n\n" + table(
            ["unit", "registers", "power", "clock edges per cycle", "new value per edge", "new value per pixel"], rows))
    for side in ("partitions", "top"):
        rows = []
        rest = [0, 0, 0.0]
        for (key_side, unit, base), (count, power, edges, data) in sorted(
                registers.items(), key=lambda item: -item[1][1]):
            if key_side != side:
                continue
            if power < 5e-6:
                rest = [rest[0] + 1, rest[1] + count, rest[2] + power]
                continue
            rows.append([base, count, mw(power), f"{edges / count / cycles:.4f}",
                         f"{data / edges if edges else 0:.3f}", f"{data / count / pixels:.3f}"])
        rows.append([f"{rest[0]} registers below 0.005 mW", rest[1], mw(rest[2]), "", "", ""])
        out.append(f"\n{side.capitalize()}, by register:\n\n" + table(
            ["register", "bits", "power", "clock edges per cycle", "new value per edge", "new value per pixel"], rows))

    out.append("\nSRAM accesses\n=============\n")
    out.append(f"Accesses are the clock edges with the chip enable high, over the {pixels} output pixels. "
               "The timer weighs the clock pin's energy of each enable state by the enables' duties as if "
               "they were independent; the last column weighs it by the states counted in the run.\n\n")
    rows = []
    sums = [0.0, 0.0, 0.0]
    for run, name, reads, writes, power, timer, counted in srams:
        rows.append([f"{run}.{name}", reads, writes, f"{reads / pixels:.3f}", f"{writes / pixels:.3f}",
                     f"{(reads + writes) / pixels:.3f}", mw(power), mw(timer), mw(counted)])
        sums = [sums[0] + power, sums[1] + timer, sums[2] + counted]
    rows.append(["all", "", "", "", "", "", mw(sums[0]), mw(sums[1]), mw(sums[2])])
    out.append(table(["SRAM", "reads", "writes", "reads per pixel", "writes per pixel", "accesses per pixel",
                      "power", "clock pin, timer", "clock pin, counted"], rows))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"groups: wrote {args.out}")
    print("\n".join(out[:3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
