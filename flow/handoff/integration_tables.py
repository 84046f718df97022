#!/usr/bin/env python3
"""Integration guide tables from the hand-off folder"""

import argparse
import collections
import json
import pathlib
import re
import sys

# Sign-off reports power at the typical corner
TYPICAL_VOLTS = 1.20
CORNERS = ("slow", "typ", "fast")


def table(header, rows):
    """An RST simple table"""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def split_port(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def pattern(base):
    return re.sub(r"\d+", "<n>", base)


def ranges(numbers):
    numbers = sorted(set(numbers))
    parts = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if number is not None:
            start = previous = number
    return ",".join(parts)


def group_label(names):
    """Name a group of ports: layer<n>_tdata[0:63] (n = 0 to 3)"""
    bases = collections.defaultdict(list)
    for name in names:
        base, index = split_port(name)
        bases[base].append(index)
    shown = sorted(bases)
    first = shown[0]
    indices = [index for index in bases[first] if index is not None]
    suffix = f"[{ranges(indices)}]" if indices else ""
    if len(shown) == 1:
        return f"``{first}{suffix}``"
    numbers = [int(re.findall(r"\d+", base)[0]) for base in shown if re.findall(r"\d+", base)]
    return f"``{pattern(first)}{suffix}`` (n = {ranges(numbers).replace(':', ' to ')})"


# LEF

def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = found.group(1), found.group(2)
        use = re.search(r"USE (\S+) ;", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and "ANTENNA" not in line:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "", "shapes": shapes}
    blocked = collections.defaultdict(float)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                blocked[layer] += (x2 - x1) * (y2 - y1)
    return width, height, pins, blocked


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


def outline_rows(lefs):
    rows = []
    for level, (width, height, pins, _) in lefs.items():
        signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
        rows.append([f"``{level}``", f"{width:.2f} x {height:.2f}", f"{width * height / 1e6:.3f}", signals])
    return table(["Level", "Outline (um)", "Area (mm2)", "Signal pins"], rows)


def pin_rows(width, height, pins):
    groups = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        groups[(edge, pattern(split_port(name)[0]))].append((name, shape))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows = []
    for (edge, _), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        along = [((shape[2] + shape[4]) / 2) if edge in ("west", "east") else ((shape[1] + shape[3]) / 2)
                 for _, shape in members]
        layers = sorted({shape[0] for _, shape in members})
        axis = "y" if edge in ("west", "east") else "x"
        span = f"{axis} = {min(along):.2f}" if len(members) == 1 else f"{axis} = {min(along):.2f} to {max(along):.2f}"
        rows.append([edge.capitalize(), group_label([name for name, _ in members]), len(members), ", ".join(layers), span])
    return table(["Edge", "Ports", "Pins", "Layers", "Position (um)"], rows)


def supply_rows(lefs):
    rows = []
    for level, (width, height, pins, _) in lefs.items():
        for name, pin in sorted(pins.items()):
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            by_place = collections.defaultdict(list)
            for shape in pin["shapes"]:
                by_place[(shape[0], edge_of(shape, width, height))].append(shape)
            for (layer, edge), shapes in sorted(by_place.items()):
                # A strap ends at a west or east edge with its width along y
                across = [(s[2], s[4]) if edge in ("west", "east") else (s[1], s[3]) for s in shapes]
                along = [(s[1], s[3]) if edge in ("west", "east") else (s[2], s[4]) for s in shapes]
                extent = width if edge in ("west", "east") else height
                place = edge.capitalize()
                if min(high - low for low, high in along) > extent / 2:
                    place = "over the block"
                widths = sorted({round(high - low, 2) for low, high in across})
                starts = sorted(low for low, _ in across)
                steps = sorted(round(b - a, 2) for a, b in zip(starts, starts[1:]))
                pitch = f"{steps[len(steps) // 2]:g}" if steps else "n/a"
                rows.append([f"``{level}``", name, layer, place, len(shapes),
                             ", ".join(f"{value:g}" for value in widths), pitch])
    return table(["Level", "Net", "Layer", "Where", "Shapes", "Width (um)", "Pitch (um)"], rows)


def blockage_rows(lefs):
    rows = []
    for level, (width, height, _, blocked) in lefs.items():
        area = width * height
        for layer, covered in blocked.items():
            rows.append([f"``{level}``", layer, f"{100 * covered / area:.0f} %"])
    return table(["Level", "Layer", "Outline covered"], rows)


# SDC

def read_sdc(path):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    delays = collections.defaultdict(dict)
    clocks = {}
    notes = collections.defaultdict(list)
    for line in text.splitlines():
        found = re.match(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                         r"\[get_ports \{(\S+)\}\]$", line)
        if found:
            kind, value, clock, side, port = found.groups()
            delays[port][side] = float(value)
            clocks[port] = clock
            continue
        found = re.match(r"^set_(false_path|max_delay)(.*)$", line)
        if found and "get_ports" in line:
            command, rest = found.groups()
            ports = re.findall(r"get_ports \{(\S+)\}", rest)
            if command == "false_path":
                side = "no setup check" if "-setup" in rest else "no hold check" if "-hold" in rest else "false path"
                for port in ports:
                    notes[port].append(side)
            else:
                value = float(rest.split()[-1])
                for port in ports:
                    notes[port].append(f"max {value:g} ns")
    return delays, clocks, notes


def budget_cell(port, delays, notes):
    parts = []
    if port in delays:
        late = delays[port].get("max")
        early = delays[port].get("min")
        if late is not None or early is not None:
            parts.append(" / ".join(f"{value + 0.0:g}" for value in (late, early) if value is not None))
    parts += sorted(set(notes.get(port, [])))
    return ", ".join(parts) if parts else "none"


def budget_rows(folder, level, modes, pins):
    parsed = {mode: read_sdc(folder / "sdc" / f"{level}_{mode}_slow.sdc") for mode in modes}
    ports = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
    groups = collections.defaultdict(list)
    for port in ports:
        clock = next((parsed[mode][1][port] for mode in modes if port in parsed[mode][1]), "")
        cells = tuple(budget_cell(port, parsed[mode][0], parsed[mode][2]) for mode in modes)
        if all(cell == "none" for cell in cells):
            continue
        direction = pins[port]["direction"].lower()
        groups[(pattern(split_port(port)[0]), direction, clock, cells)].append(port)
    rows = []
    def order(item):
        (name, direction, _, _), members = item
        return direction, name, min(split_port(member)[1] or 0 for member in members)

    for (_, direction, clock, cells), members in sorted(groups.items(), key=order):
        rows.append([group_label(members), len(members), direction, clock, *cells])
    return table(["Ports", "Bits", "Direction", "Clock", *[f"Mode {mode} (ns)" for mode in modes]], rows)


# Clocks

def read_clocks(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def insertion_rows(folder, levels, partitions):
    header = ["Level", "Corner", "Clock", "Sinks", "Mean (ns)", "Early to late (ns)"]
    registers = []
    block_pins = []
    for level in levels:
        for row in read_clocks(folder / "timing" / f"{level}_clocks.tsv"):
            cells = [f"``{level}``", row["corner"], row["clock"],
                     f"{int(row['pins']):,} registers" if row["where"] == "registers" else f"``{row['where']}``",
                     f"{float(row['mean']):.3f}", f"{float(row['early']):.3f} to {float(row['late']):.3f}"]
            key = (level != levels[0], row["clock"], CORNERS.index(row["corner"]), row["where"])
            if row["where"] == "registers":
                registers.append((key, cells))
            elif level not in partitions:
                block_pins.append((key, cells))
    return (table(header, [cells for _, cells in sorted(registers)]),
            table(header, [cells for _, cells in sorted(block_pins)]))


def macro_clock_rows(folder, partitions):
    rows = []
    for level in partitions:
        spread = collections.defaultdict(list)
        for row in read_clocks(folder / "timing" / f"{level}_clocks.tsv"):
            if row["where"] != "registers":
                spread[(row["corner"], row["clock"])].append(float(row["mean"]))
        for (corner, clock), values in sorted(spread.items(), key=lambda item: CORNERS.index(item[0][0])):
            rows.append([f"``{level}``", corner, clock, f"{len(values)} SRAM clock pins",
                         f"{min(values):.3f} to {max(values):.3f}"])
    return table(["Level", "Corner", "Clock", "Sinks", "Mean (ns)"], rows)


# Scan

def read_chains(path):
    chains = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name = line.split(None, 2)
        chains[int(chain)].append((int(position), name.replace("\\", "")))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


def scan_rows(folder, top, partitions, shift_clocks):
    top_chains = read_chains(folder / "scan" / f"{top}_chains.txt")
    partition_chains = {level: read_chains(folder / "scan" / f"{level}_chains.txt") for level in partitions}
    rows = []
    longest = 0
    for chain, members in sorted(top_chains.items()):
        segments = []
        own = 0
        flops = 0
        latches = 0
        for name in members:
            if name.startswith("scan_lockup"):
                latches += 1
                continue
            instance = next((level for level in partitions if name in instance_names(folder, top, level)), None)
            if instance:
                if chain not in partition_chains[instance]:
                    sys.exit(f"integration_tables: {instance} has no chain {chain}")
                inner = partition_chains[instance][chain]
                inner_flops = sum(1 for item in inner if not item.startswith("scan_lockup"))
                inner_latches = len(inner) - inner_flops
                if own:
                    segments.append(f"{own:,} top")
                    own = 0
                segments.append(f"``{name}`` {inner_flops:,}")
                flops += inner_flops
                latches += inner_latches
            else:
                own += 1
                flops += 1
        if own:
            segments.append(f"{own:,} top")
        longest = max(longest, flops)
        clock = shift_clocks.get(f"scan_in[{chain}]", "?")
        rows.append([chain, clock, f"``scan_in[{chain}]`` to ``scan_out[{chain}]``", f"{flops:,}", latches, ", ".join(segments)])
    text = table(["Chain", "Clock", "Ports", "Flops", "Lockup latches", "Order from scan_in"], rows)
    return text, longest, len(rows)


_instances = {}


def instance_names(folder, top, level):
    """Instances of a hardened level in the top's netlist"""
    if (top, level) not in _instances:
        text = (folder / "netlist" / f"{top}.v").read_text()
        _instances[(top, level)] = set(re.findall(rf"^\s*{level}\s+\\?(\S+)\s*\(", text, re.M))
    return _instances[(top, level)]


# Spare cells

def read_spares(path):
    """Spare cells of a DEF by cluster, each (master, x, y, name) at its lower left corner in um, tie cells left out"""
    text = path.read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    clusters = collections.defaultdict(list)
    for found in re.finditer(r"^\s*- (spare(\d+)_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name, cluster, master, x, y = found.groups()
        if not master.startswith("sg13g2_tie"):
            clusters[int(cluster)].append((master, int(x) / units, int(y) / units, name))
    return clusters


def read_used_spares(path):
    """Spare cells that a level's gate-level patch connects, from its lines of instance, pin and net"""
    used = set()
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            sys.exit(f"integration_tables: unread line in {path}: {line}")
        if words[0].startswith("spare"):
            used.add(words[0])
    return used


def used_rows(level, clusters, used):
    """Spare cells that a patch took from each cluster, and the cells left there"""
    rows = []
    for cluster, members in sorted(clusters.items()):
        taken = sorted(master.replace("sg13g2_", "") for master, _, _, name in members if name in used)
        if taken:
            x = sum(member[1] for member in members) / len(members)
            y = sum(member[2] for member in members) / len(members)
            rows.append([f"``{level}``", cluster, f"{x:.0f}, {y:.0f}", ", ".join(taken), len(members) - len(taken)])
    return rows


def spare_rows(folder, levels):
    """Spare cell mix of each level, its clusters' positions grouped in rows, and the cells that a patch used"""
    mix = []
    places = []
    taken = []
    for level in levels:
        clusters = read_spares(folder / "def" / f"{level}.def")
        if not clusters:
            sys.exit(f"integration_tables: {level} has no spare cells")
        patch = folder / "eco" / f"{level}_patch.txt"
        if patch.is_file():
            used = read_used_spares(patch)
            unknown = used - {name for members in clusters.values() for *_, name in members}
            if unknown:
                sys.exit(f"integration_tables: {patch} uses {sorted(unknown)}, which are no spare cells of {level}")
            taken += used_rows(level, clusters, used)
        masters = collections.Counter(master for members in clusters.values() for master, *_ in members)
        cells = ", ".join(("" if count == len(clusters) else f"{count / len(clusters):g} x ")
                          + master.replace("sg13g2_", "") for master, count in sorted(masters.items()))
        mix.append([f"``{level}``", len(clusters), cells, sum(masters.values())])
        centres = sorted((sum(y for _, _, y, _ in members) / len(members), sum(x for _, x, _, _ in members) / len(members))
                         for members in clusters.values())
        rows = []
        for y, x in centres:
            if rows and y - rows[-1][0][-1] < 20.0:
                rows[-1][0].append(y)
                rows[-1][1].append(x)
            else:
                rows.append(([y], [x]))
        for ys, xs in rows:
            places.append([f"``{level}``", f"{sum(ys) / len(ys):.0f}", len(xs), ", ".join(f"{x:.0f}" for x in sorted(xs))])
    text = (table(["Level", "Clusters", "Spare cells in each cluster", "Spare cells"], mix) + "\n\n"
            + table(["Level", "y (um)", "Clusters", "x (um)"], places))
    if taken:
        text += "\n\n" + table(["Level", "Cluster", "x, y (um)", "Cells used", "Cells left"], taken)
    return text


# Power

def power_rows(references, top, partitions):
    rows = []
    for level in [top] + partitions:
        figures = references[level]["figures"]
        power = figures.get("power_mw")
        if power is None:
            sys.exit(f"integration_tables: no power figure for {level}")
        ir = figures.get("ir_drop_pct")
        rows.append([f"``{level}``", f"{power:.1f}", f"{power / TYPICAL_VOLTS:.1f}", f"{ir:.3f} %" if ir is not None else "n/a",
                     f"{figures.get('ir_drop_mv', float('nan')):.2f}"])
    return table(["Level", "Power (mW)", "VDD and VSS current (mA)", "Static IR drop", "Drop (mV)"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    folder = args.folder

    references = {}
    for path in sorted((folder / "reference").glob("*.json")):
        reference = json.loads(path.read_text())
        references[reference["level"]] = reference
    if not references:
        sys.exit(f"integration_tables: no sign-off reference in {folder}")
    lefs = {level: read_lef(folder / "lef" / f"{level}.lef") for level in references}

    # The top is the level that no other level's netlist places
    placed = {level for level in references for other in references
              if other != level and instance_names(folder, other, level)}
    tops = [level for level in references if level not in placed]
    if len(tops) != 1:
        sys.exit(f"integration_tables: cannot tell the top among {sorted(references)}")
    top = tops[0]
    partitions = sorted(placed)
    levels = [top] + partitions
    modes = sorted({key.split("/")[0] for key in references[top]["slack"]})

    _, shift_clocks, _ = read_sdc(folder / "sdc" / f"{top}_shift_slow.sdc")
    registers, block_pins = insertion_rows(folder, levels, partitions)
    chains, longest, count = scan_rows(folder, top, partitions, shift_clocks)
    run = ", ".join(f"{level} DEF {references[level]['def_sha256'][:8]} signed off {references[level]['verdict']}"
                    for level in levels)

    sections = {
        "outline": outline_rows(lefs),
        "pins": pin_rows(*lefs[top][:3]),
        "supply": supply_rows(lefs),
        "blockages": blockage_rows(lefs),
        "power": power_rows(references, top, partitions),
        "insertion": registers,
        "partition-clocks": block_pins,
        "sram-clocks": macro_clock_rows(folder, partitions),
        "top-budgets": budget_rows(folder, top, modes, lefs[top][2]),
        "partition-budgets": "\n\n".join(budget_rows(folder, level, modes, lefs[level][2]) for level in partitions),
        "scan": chains + f"\n\nThe longest chain has {longest:,} flops, so loading one pattern takes {longest:,} shift cycles.",
        "spares": spare_rows(folder, levels),
    }
    lines = [f".. Generated by flow/handoff/integration_tables.py from the hand-off folder ({run}); do not edit.", ""]
    for name, text in sections.items():
        lines += [f".. {name}-start", "", text, "", f".. {name}-end", ""]
    args.out.write_text("\n".join(lines))
    print(f"integration_tables: {len(sections)} tables, {count} scan chains, in {args.out}")


if __name__ == "__main__":
    main()
