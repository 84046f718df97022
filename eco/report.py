#!/usr/bin/env python3
"""ECO report"""

import argparse
import re
import sys
from collections import Counter

CHANGEABLE_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
HELD_LAYERS = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}


def read_lef_layers(paths):
    """Layer kinds, via layers and output pins of each cell from the LEF files."""
    layer_kinds = {}
    layer_order = []
    via_layers = {}
    outputs = {}
    for path in paths:
        block = None
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                words[0] = words[0].upper()
                if block is None and words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, name = words[0], words[0]
                    continue
                if block is None and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == "LAYER":
                        layer_order.append(name)
                    elif block == "VIA":
                        via_layers[name] = []
                    continue
                if block is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
                    continue
                if block == "LAYER" and words[0] == "TYPE":
                    layer_kinds[name] = words[1].rstrip(";")
                elif block == "VIA" and words[0] == "LAYER":
                    via_layers[name].append(words[1].rstrip(";"))
                elif block == "MACRO" and words[0] == "PIN":
                    pin = words[1]
                elif block == "MACRO" and words[0] == "DIRECTION" and pin is not None:
                    if words[1].rstrip(";") == "OUTPUT":
                        outputs.setdefault(name, set()).add(pin)
    return layer_kinds, layer_order, via_layers, outputs


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
        if match is None:
            sys.exit(f"report: no {name} section in {path}")
        found[name] = match.group(1)
    return found


def statements(text):
    for statement in text.split(";\n"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


class Layout:
    """The parts of a routed DEF that an ECO must keep or may change."""

    def __init__(self, path, lef):
        self.path = path
        self.kinds, _, self.via_layers, self.outputs = lef
        found = sections(path)
        self.pins_text = found["PINS"]
        for tokens in statements(found["VIAS"]):
            if "LAYERS" in tokens:
                at = tokens.index("LAYERS")
                layers = tokens[at + 1:at + 4]
            else:
                layers = [tokens[at + 1] for at, token in enumerate(tokens) if token in ("RECT", "POLYGON")]
            self.via_layers[tokens[1]] = sorted(set(layers))
        self.read_components(found["COMPONENTS"])
        self.shapes = Counter()
        self.net_shapes = {}
        self.wire_length = {}
        self.use = {}
        self.pin_net = {}
        self.read_nets(found["SPECIALNETS"], special=True)
        self.read_nets(found["NETS"], special=False)

    def read_components(self, text):
        self.cells = {}
        for tokens in statements(text):
            place = ("UNPLACED", None, None, None)
            for at, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[at - 1] == "+":
                    place = (token, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            self.cells[tokens[1]] = (tokens[2], place)

    def cut_and_metals(self, via):
        layers = self.via_layers.get(via)
        if not layers:
            sys.exit(f"report: via {via} in {self.path} is in no LEF or VIAS section")
        cut = [layer for layer in layers if self.kinds.get(layer) == "CUT"]
        metals = [layer for layer in layers if self.kinds.get(layer) == "ROUTING"]
        if len(cut) != 1 or len(metals) != 2:
            sys.exit(f"report: via {via} has layers {layers}")
        return cut[0], metals

    def read_nets(self, text, special):
        for tokens in statements(text):
            name = tokens[1]
            at = 2
            while at < len(tokens) and tokens[at] == "(":
                end = tokens.index(")", at)
                if not special and end - at == 3:
                    self.pin_net[(tokens[at + 1], tokens[at + 2])] = name
                at = end + 1
            shapes = []
            length = 0
            while at < len(tokens):
                if tokens[at] == "+" and at + 1 < len(tokens):
                    keyword = tokens[at + 1]
                    if keyword == "USE":
                        self.use[name] = tokens[at + 2]
                    if keyword in WIRING:
                        at, wiring, wire_length = self.read_wiring(name, tokens, at + 2, special)
                        shapes.extend(wiring)
                        length += wire_length
                        continue
                    if special and keyword in ("RECT", "POLYGON", "VIA"):
                        end = at + 2
                        while end < len(tokens) and tokens[end] != "+":
                            end += 1
                        layer = tokens[at + 2]
                        if keyword == "VIA":
                            layer = self.cut_and_metals(tokens[at + 2])[0]
                        shapes.append((layer, " ".join(tokens[at + 1:end])))
                        at = end
                        continue
                at += 1
            key = ("special " if special else "") + name
            self.net_shapes[key] = Counter(shapes)
            self.shapes.update(shapes)
            if not special:
                self.wire_length[name] = length

    def read_wiring(self, name, tokens, at, special):
        """Read the paths from a wiring keyword to the next attribute."""
        shapes = []
        length = 0
        layer = None
        width = ""
        last = None
        start_path = True
        while at < len(tokens):
            token = tokens[at]
            if token == "+":
                if special and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    width += f" {tokens[at + 1]} {tokens[at + 2]}"
                    at += 3
                    continue
                break
            if token == "NEW" or start_path:
                at += token == "NEW"
                layer = tokens[at]
                at += 1
                width = ""
                if special:
                    width = tokens[at]
                    at += 1
                last = None
                start_path = False
                continue
            if token == "(":
                end = tokens.index(")", at)
                values = tokens[at + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = values[2] if len(values) > 2 else ""
                point = (x, y, ext)
                if last is not None:
                    shapes.append((layer, f"{width} {last} {point}"))
                    length += abs(x - last[0]) + abs(y - last[1])
                last = point
                at = end + 1
                continue
            if token == "RECT":
                end = tokens.index(")", at)
                shapes.append((layer, f"rect {last} {' '.join(tokens[at + 2:end])}"))
                at = end + 1
                continue
            if token == "TAPER":
                width += " TAPER"
                at += 1
                continue
            if token == "TAPERRULE":
                width += f" TAPERRULE {tokens[at + 1]}"
                at += 2
                continue
            if token in ("VIRTUAL", "MASK"):
                sys.exit(f"report: net {name} in {self.path} uses {token}, which the report does not read")
            cut, metals = self.cut_and_metals(token)
            array = ""
            if at + 1 < len(tokens) and tokens[at + 1] == "DO":
                array = " " + " ".join(tokens[at + 1:at + 8])
                at += 7
            shapes.append((cut, f"{token} {last}{array}"))
            if layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
            at += 1
        return at, shapes, length


def table(rows, header):
    """Aligned columns, numbers to the right."""
    def numeric(value):
        return re.fullmatch(r"[-+]?\d+(\.\d+)?|none", str(value)) is not None

    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    right = [bool(rows) and all(numeric(row[column]) for row in rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).rjust(width) if right[index] else str(value).ljust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def read_timing(path):
    results = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6:
                sys.exit(f"report: {path} has a line that cannot be read: {line.strip()}")
            group, corner, check, slack, count, endpoint = words
            results[(group, corner, check)] = (slack, count, endpoint)
    if not results:
        sys.exit(f"report: {path} is empty")
    return results


def read_patch(path):
    instances = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and not words[0].startswith("#"):
                instances.append(words[0].lstrip("\\"))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--nets", required=True, help="nets whose pins the patch changes")
    parser.add_argument("--timing-start", required=True)
    parser.add_argument("--timing-eco", required=True)
    parser.add_argument("--masks", required=True, help="GDS layer differences")
    parser.add_argument("--flags-start", required=True, help="dont_touch cells and nets of the start")
    parser.add_argument("--flags-eco", required=True, help="dont_touch cells and nets of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef_layers(args.lef)
    start = Layout(args.start, lef)
    print(f"report: read {args.start}, {len(start.cells)} cells, {len(start.wire_length)} nets")
    eco = Layout(args.eco, lef)
    print(f"report: read {args.eco}, {len(eco.cells)} cells, {len(eco.wire_length)} nets")
    failures = []
    lines = [f"ECO of dcb_layer from {args.start} to {args.eco}", ""]

    # Compare the cells
    added = sorted(set(eco.cells) - set(start.cells))
    removed = sorted(set(start.cells) - set(eco.cells))
    common = set(eco.cells) & set(start.cells)
    resized = sorted(name for name in common if eco.cells[name][0] != start.cells[name][0])
    moved = sorted(name for name in common if eco.cells[name][1][1:] != start.cells[name][1][1:])
    status = sorted(name for name in common if eco.cells[name][1][0] != start.cells[name][1][0])
    lines.append("Cells")
    lines += table([["added", len(added)], ["removed", len(removed)], ["moved", len(moved)],
                    ["resized", len(resized)], ["placement status changed", len(status)]], ["change", "cells"])
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                         ("placement status changed", status)):
        if names:
            failures.append(f"{len(names)} cells {label}: {' '.join(names[:10])}")

    # Count the cells that the ECO must keep
    def kinds(layout):
        counts = Counter()
        for name, (master, _) in layout.cells.items():
            if master.startswith("sg13g2_decap_"):
                counts["decap"] += 1
            elif master.startswith("sg13g2_fill_"):
                counts["filler"] += 1
            elif master in ("sg13g2_tiehi", "sg13g2_tielo"):
                counts["tie"] += 1
            elif re.match(r"sg13g2_(buf|inv)_", master):
                driven = [layout.pin_net.get((name, pin)) for pin in layout.outputs.get(master, ())]
                if any(layout.use.get(net) == "CLOCK" for net in driven):
                    counts["clock buffer"] += 1
        return counts
    start_kinds = kinds(start)
    eco_kinds = kinds(eco)
    lines.append("")
    rows = [[kind, start_kinds[kind], eco_kinds[kind]] for kind in ("decap", "filler", "tie", "clock buffer")]
    lines += table(rows, ["kind", "start", "eco"])
    for kind, before, after in rows:
        if before != after:
            failures.append(f"{kind} cells {before} before and {after} after")
    pins_same = start.pins_text == eco.pins_text
    lines.append(f"  pins: {'unchanged' if pins_same else 'CHANGED'}")
    if not pins_same:
        failures.append("the PINS section differs")

    # Compare the dont_touch flags, which only the used spares may lose
    def held(path):
        with open(path) as handle:
            found = {line.strip() for line in handle if line.strip()}
        if not found:
            sys.exit(f"report: {path} lists nothing")
        return found
    held_before = held(args.flags_start)
    held_after = held(args.flags_eco)
    cleared = sorted(item.split()[1] for item in held_before - held_after)
    gained = sorted(held_after - held_before)
    spares_named = sorted({name for name in read_patch(args.patch) if name.startswith("spare")})
    lines.append(f"  dont_touch: {len(held_before)} cells and nets held before, {len(held_after)} after, "
                 f"cleared on {' '.join(cleared) or 'none'}")
    if cleared != spares_named or gained:
        failures.append(f"dont_touch cleared on {cleared} and set on {gained}, where the patch uses {spares_named}")

    # Compare each net's wiring
    with open(args.nets) as handle:
        expected = sorted(line.strip() for line in handle if line.strip())
    changed = sorted(name for name in set(start.net_shapes) | set(eco.net_shapes)
                     if start.net_shapes.get(name) != eco.net_shapes.get(name))
    lines += ["", f"Nets rerouted: {len(changed)} (the patch changes the pins of {len(expected)})"]
    rows = []
    for name in changed:
        before = start.wire_length.get(name, 0) / 1000
        after = eco.wire_length.get(name, 0) / 1000
        rows.append([name, f"{before:.1f}", f"{after:.1f}", f"{after - before:+.1f}"])
    before_total = sum(start.wire_length.get(name, 0) for name in changed) / 1000
    after_total = sum(eco.wire_length.get(name, 0) for name in changed) / 1000
    rows.append(["total", f"{before_total:.1f}", f"{after_total:.1f}", f"{after_total - before_total:+.1f}"])
    lines += table(rows, ["net", "start um", "eco um", "added um"])
    if changed != expected:
        extra = sorted(set(changed) - set(expected))
        missing = sorted(set(expected) - set(changed))
        failures.append(f"rerouted nets differ from the patch's: extra {extra}, unchanged {missing}")

    # Compare the shapes of each layer, vias counted on their cut layer
    layers = [layer for layer in dict.fromkeys(lef[1]) if lef[0].get(layer) in ("ROUTING", "CUT")]
    lines += ["", "Shapes by layer (wire segments, patches and vias, vias on their cut layer)"]
    rows = []
    for layer in layers:
        before = Counter({key: count for key, count in start.shapes.items() if key[0] == layer})
        after = Counter({key: count for key, count in eco.shapes.items() if key[0] == layer})
        gained = sum((after - before).values())
        lost = sum((before - after).values())
        if not before and not after:
            continue
        rows.append([layer, sum(before.values()), sum(after.values()), gained, lost,
                     "held" if layer in HELD_LAYERS else ""])
        if layer in HELD_LAYERS and (gained or lost):
            failures.append(f"held layer {layer} has {gained} shapes added and {lost} removed")
    lines += table(rows, ["layer", "start", "eco", "added", "removed", ""])
    differing = [row[0] for row in rows if row[3] or row[4]]
    lines.append(f"  layers that differ: {' '.join(differing) if differing else 'none'}")

    # Add the GDS layers that differ, from the XOR of both layouts
    with open(args.masks) as handle:
        masks = [line.split() for line in handle if line.strip()]
    if not masks or any(len(words) != 4 for words in masks):
        sys.exit(f"report: {args.masks} is empty or has a line that cannot be read")
    differ = [words for words in masks if int(words[2])]
    lines += ["", f"GDS layers that differ (XOR of the start and ECO GDS, {len(masks)} layers compared)"]
    lines += table([[source, name, count, area] for source, name, count, area in differ],
                   ["layer", "name", "polygons", "area um2"])
    lines.append(f"  all {len(masks) - len(differ)} other layers are equal")
    for source, name, count, _ in differ:
        if name.split(".")[0] not in CHANGEABLE_LAYERS:
            failures.append(f"GDS layer {source} {name} differs in {count} polygons")

    # Count the spares used and left in each cluster
    patched = {name for name in read_patch(args.patch) if name.startswith("spare")}
    clusters = {}
    for name, (master, _) in eco.cells.items():
        match = re.match(r"spare(\d+)_", name)
        if match is None or master in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        used = any((name, pin) in eco.pin_net for pin in eco.outputs.get(master, ()))
        if used != (name in patched):
            failures.append(f"spare {name} is {'used' if used else 'free'} in the layout, "
                            f"{'but' if used else 'yet'} {'not ' if used else ''}named in the patch")
        cluster = clusters.setdefault(int(match.group(1)), [0, []])
        cluster[0] += 1
        if used:
            cluster[1].append(name)
    lines += ["", "Spares per cluster"]
    rows = [[f"spare{number}", placed, len(used), placed - len(used), " ".join(sorted(used))]
            for number, (placed, used) in sorted(clusters.items())]
    total_used = sum(len(used) for _, used in clusters.values())
    total = sum(placed for placed, _ in clusters.values())
    rows.append(["total", total, total_used, total - total_used, ""])
    lines += table(rows, ["cluster", "placed", "used", "left", "used cells"])

    # Set the slack of the changed paths before and after
    before = read_timing(args.timing_start)
    after = read_timing(args.timing_eco)
    lines += ["", "Slack of the changed paths in ns (the flow's timing on extracted wires)"]
    rows = []
    for key in after:
        start_slack = before.get(key, ("none",))[0]
        slack, count, endpoint = after[key]
        rows.append([*key, count, start_slack, slack, endpoint])
    lines += table(rows, ["group", "corner", "check", "ends", "start", "eco", "worst endpoint after"])
    negative = [" ".join(row[:3]) for row in rows if row[5] != "none" and float(row[5]) < 0]
    if negative:
        failures.append(f"negative slack after the ECO: {', '.join(negative)}")

    # Write the report, then fail on what the ECO must not change
    lines += ["", "Result: " + ("FAIL" if failures else "PASS")]
    lines += [f"  {failure}" for failure in failures]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(f"report: {len(failures)} failures, see {args.out}")


if __name__ == "__main__":
    main()
