#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import collections
import json
import math
import re
import sys

# Floorplan and scan targets
START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 0.5
MAX_CHANNEL_UM = 40.0
PARTITION_SIGNAL_TOP = "Metal5"
PARTITION_GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
PARTITION_SUPPLY_PIN_LAYER = "TopMetal1"
TOP_SIGNAL_TOP = "TopMetal1"
TOP_SUPPLY_LAYER = "TopMetal2"
TOP_STRAP_LAYERS = {"Metal4", "TopMetal1"}
FEED_LENGTH_UM = 20.0
PARTITION_MACRO = "dcb_layer"
PARTITIONS = ["u_layer0", "u_layer1", "u_layer2", "u_layer3"]
SOUTH_PORTS = {"clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"}
MAX_CHAIN_FLOPS = 2000
CHAIN_BALANCE = 0.10
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Spare cells: share of the level's other cells, and the reach of a cluster
# A cluster stands at the centre of each tile of at most a pitch square, so no
# point of the rows lies further than half the tile's diagonal, pitch / sqrt(2),
# from one. Legalization may move a cluster's centre by up to SPARE_SHIFT_UM.
SPARE_NAME = re.compile(r"spare(\d+)_")
SPARE_SHARE_PCT = (1.0, 2.0)
SPARE_SHIFT_UM = 20.0
SPARE_SAMPLE_UM = 10.0
SPARE_SETTINGS = {"partition": ("LAYER_SPARE_PITCH_UM", "LAYER_SPARE_CELLS"),
                  "top": ("TOP_SPARE_PITCH_UM", "TOP_SPARE_CELLS")}

# Settings that the check reads from the flow, by level
SETTING_KEYS = {
    "top": {"min_layer": "signal_min_layer", "max_layer": "signal_max_layer",
            "supply_layer": "TOP_SUPPLY_LAYER", "halo_x": "TOP_HALO_UM", "halo_y": "TOP_HALO_UM"},
    "partition": {"min_layer": "signal_min_layer", "max_layer": "signal_max_layer",
                  "halo_x": "halo.pin_edge", "halo_y": "halo.band_edge"},
}

ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS",
           "MXR90": "FW", "MYR90": "FE"}


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, rule, ok, message, details=()):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {rule}: {message}")
        if not ok:
            self.failures += 1
            for line in list(details)[:10]:
                print(f"    {line}")
            if len(details) > 10:
                print(f"    ... {len(details) - 10} more")


# Readers

def lef_words(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    words = []
    for line in text.splitlines():
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


def read_lef(path, macros, sites):
    words = lef_words(path)
    index = 0

    def skip_statement():
        nonlocal index
        while words[index] != ";":
            index += 1
        index += 1

    try:
        while index < len(words):
            word = words[index]
            if word == "PROPERTYDEFINITIONS":
                while not (words[index] == "END" and words[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
            elif word == "SITE" and words[index + 2] != ";":
                name = words[index + 1]
                index += 2
                while not (words[index] == "END" and words[index + 1] == name):
                    if words[index] == "SIZE":
                        sites[name] = (float(words[index + 1]), float(words[index + 3]))
                    index += 1
                index += 2
            elif word == "MACRO":
                name = words[index + 1]
                macro = {"class": "", "size": None, "pins": {}}
                index += 2
                while not (words[index] == "END" and words[index + 1] == name):
                    key = words[index]
                    if key == "CLASS":
                        macro["class"] = words[index + 1]
                        skip_statement()
                    elif key == "SIZE":
                        macro["size"] = (float(words[index + 1]), float(words[index + 3]))
                        skip_statement()
                    elif key == "PIN":
                        pin_name = words[index + 1]
                        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                        index += 2
                        layer = None
                        while not (words[index] == "END" and words[index + 1] == pin_name):
                            key = words[index]
                            if key == "DIRECTION":
                                pin["direction"] = words[index + 1]
                                skip_statement()
                            elif key == "USE":
                                pin["use"] = words[index + 1]
                                skip_statement()
                            elif key == "LAYER":
                                layer = words[index + 1]
                                skip_statement()
                            elif key == "RECT":
                                values = [w for w in words[index + 1:index + 6] if w != "MASK"]
                                pin["rects"].append((layer, tuple(float(v) for v in values[:4])))
                                skip_statement()
                            elif key in ("PORT", "END"):
                                index += 1
                            else:
                                skip_statement()
                        macro["pins"][pin_name] = pin
                        index += 2
                    elif key == "OBS":
                        while words[index] != "END":
                            index += 1
                        index += 1
                    else:
                        skip_statement()
                if macro["size"] is None:
                    raise ParseError(f"{path}: macro {name} has no SIZE")
                macros[name] = macro
                index += 2
            else:
                index += 1
    except (IndexError, ValueError) as error:
        raise ParseError(f"{path}: cannot parse near word {index}: {error}")


def def_statements(path):
    """Yield (section, statement words) from a DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS",
                        "VIAS", "GROUPS", "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        yield section, words


def special_segments(words):
    """Split a special net into (layer, wire) pieces; a wire has width, points and a via name or None."""
    pieces = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(words) \
                and re.fullmatch(r"\d+", words[index + 2]):
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            shape = None
            points = []
            via = None
            while index < len(words) and words[index] not in ("NEW", "+", ";") or \
                    (index < len(words) and words[index] == "+" and index + 1 < len(words)
                     and words[index + 1] == "SHAPE"):
                if words[index] == "+":
                    shape = words[index + 2]
                    index += 3
                    continue
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    points.append(tuple(values[:2]))
                    index = close + 1
                    continue
                via = words[index]
                index += 1
            pieces.append((layer, {"width": width, "shape": shape, "points": points, "via": via}))
        else:
            index += 1
    return pieces


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": {}, "blockages": [], "name": None}
    for section, words in def_statements(path):
        try:
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    x, y = float(words[3]), float(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = float(words[11]) if len(words) > 11 else 0.0
                    design["rows"].append({"site": words[2], "x": x, "y": y, "nx": count_x, "ny": count_y,
                                           "step": step_x})
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
                for status in ("PLACED", "FIXED", "COVER", "FIRM"):
                    if status in words:
                        at = words.index(status)
                        component.update(status=status, x=float(words[at + 2]), y=float(words[at + 3]),
                                         orient=words[at + 5])
                design["components"][name] = component
            elif section == "PINS" and words[0] == "-":
                pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "ports": []}
                index = 2
                port = None
                while index < len(words):
                    word = words[index]
                    if word == "+" and words[index + 1] == "NET":
                        pin["net"] = words[index + 2]
                        index += 3
                    elif word == "+" and words[index + 1] == "DIRECTION":
                        pin["direction"] = words[index + 2]
                        index += 3
                    elif word == "+" and words[index + 1] == "USE":
                        pin["use"] = words[index + 2]
                        index += 3
                    elif word == "+" and words[index + 1] == "PORT":
                        port = {"shapes": [], "at": None}
                        pin["ports"].append(port)
                        index += 2
                    elif word == "+" and words[index + 1] == "LAYER":
                        if port is None:
                            port = {"shapes": [], "at": None}
                            pin["ports"].append(port)
                        coords = [float(w) for w in words[index + 3:index + 13] if re.fullmatch(r"-?\d+", w)]
                        port["shapes"].append((words[index + 2], tuple(coords[:4])))
                        index += 3
                    elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                        if port is None:
                            port = {"shapes": [], "at": None}
                            pin["ports"].append(port)
                        port["at"] = (float(words[index + 3]), float(words[index + 4]), words[index + 6])
                        index += 7
                    else:
                        index += 1
                design["pins"][words[1]] = pin
            elif section == "NETS" and words[0] == "-":
                connections = []
                layers = set()
                index = 2
                while index < len(words) and words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                for position, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                        layers.add(words[position + 1])
                design["nets"][words[1]] = {"connections": connections, "layers": layers}
            elif section == "SPECIALNETS" and words[0] == "-":
                shapes = design["special_layers"].setdefault(words[1], {})
                for layer, wire in special_segments(words):
                    shapes.setdefault(layer, []).append(wire)
            elif section == "BLOCKAGES" and words[0] == "-":
                kind = words[1]
                layer = words[2] if kind == "LAYER" else None
                coords = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                for start in range(0, len(coords) - 3, 4):
                    design["blockages"].append({"kind": kind, "layer": layer, "box": tuple(coords[start:start + 4])})
        except (IndexError, ValueError) as error:
            raise ParseError(f"{path}: cannot parse {section or 'header'} statement '{' '.join(words[:8])}': {error}")
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        raise ParseError(f"{path}: no COMPONENTS")
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(f"cannot read settings {path}: {error}")
        if path.endswith(".json"):
            def flatten(prefix, value):
                if isinstance(value, dict):
                    for key, item in value.items():
                        flatten(f"{prefix}{key}.", item)
                else:
                    settings[prefix[:-1]] = str(value)
            flatten("", json.loads(text))
            continue
        for line in text.replace("\\\n", " ").splitlines():
            line = line.split("#", 1)[0].strip()
            match = re.fullmatch(r"(?:export\s+)?([A-Za-z_]\w*)\s*[?:]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
                continue
            match = re.fullmatch(r"set\s+([A-Za-z_]\w*)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
                continue
            match = re.match(r"set_routing_layers\s.*-signal\s+(\S+)", line)
            if match:
                layers = match.group(1)
                names = re.findall(r"\$::env\((\w+)\)|\$\{?(\w+)\}?|([A-Za-z]\w*)", layers)
                if len(names) != 2:
                    raise ParseError(f"{path}: cannot read the layers of '{line}'")
                settings["signal_min_layer"], settings["signal_max_layer"] = (
                    {"env": a, "var": b, "name": c} for a, b, c in names)
    for key in ("signal_min_layer", "signal_max_layer"):
        value = settings.get(key)
        if isinstance(value, dict):
            if value["name"]:
                settings[key] = value["name"]
            elif (value["env"] or value["var"]) in settings:
                settings[key] = settings[value["env"] or value["var"]]
            else:
                raise ParseError(f"the routing layer setting {value['env'] or value['var']} is in no settings file")
    return settings


# Geometry

def transform(point, size, origin, orient):
    x, y = point
    width, height = size
    x0, y0 = origin
    table = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise ParseError(f"unknown orientation {orient}")
    dx, dy = table[orient]
    return x0 + dx, y0 + dy


def placed_box(component, macro, units):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = component["x"] / units, component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def pin_box(macro, pin_name, component, units):
    boxes = []
    for _, rect in macro["pins"][pin_name]["rects"]:
        corners = [transform(p, macro["size"], (component["x"] / units, component["y"] / units), component["orient"])
                   for p in ((rect[0], rect[1]), (rect[2], rect[3]))]
        boxes.append((min(c[0] for c in corners), min(c[1] for c in corners),
                      max(c[0] for c in corners), max(c[1] for c in corners)))
    if not boxes:
        raise ParseError(f"pin {pin_name} of {component['master']} has no shape")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def port_boxes(pin, units):
    """Every shape of a design pin as (layer, box) in microns."""
    boxes = []
    for port in pin["ports"]:
        if port["at"] is None:
            continue
        ax, ay, orient = port["at"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [transform((x, y), (0.0, 0.0), (0.0, 0.0), orient) for x, y in ((x0, y0), (x1, y1))]
            xs = [ax + c[0] for c in corners]
            ys = [ay + c[1] for c in corners]
            boxes.append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
    return boxes


def port_box(pin, units):
    boxes = port_boxes(pin, units)
    return boxes[0] if boxes else (None, None)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def layer_rank(layer):
    if layer not in LAYER_ORDER:
        raise ParseError(f"unknown routing layer {layer}")
    return LAYER_ORDER.index(layer)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# Rules

def check_utilization(level, design, macros, sites, report, stage):
    units = design["units"]
    row_area = 0.0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise ParseError(f"site {row['site']} of the rows is in no LEF")
        width, height = sites[row["site"]]
        row_area += row["nx"] * row["ny"] * width * height
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise ParseError(f"component {name}: master {component['master']} is in no LEF")
        area = macro["size"][0] * macro["size"][1]
        if macro["class"] == "BLOCK":
            macro_area += area
        elif not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += area
    if row_area <= 0:
        report.result("utilization", False, "the design has no rows")
        return
    if level == "partition":
        # Count the SRAMs in and divide by the core, as the outline's derivation does
        boxes = []
        for row in design["rows"]:
            width, height = sites[row["site"]]
            x0, y0 = row["x"] / units, row["y"] / units
            boxes.append((x0, y0, x0 + row["nx"] * width, y0 + row["ny"] * height))
        core_area = ((max(b[2] for b in boxes) - min(b[0] for b in boxes))
                     * (max(b[3] for b in boxes) - min(b[1] for b in boxes)))
        utilization = 100.0 * (cell_area + macro_area) / core_area
        low = START_UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
        high = START_UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
        report.result("utilization", low <= utilization <= high,
                      f"at the {stage}, cells {cell_area:.0f} um2 and SRAMs {macro_area:.0f} um2 over the core "
                      f"{core_area:.0f} um2 is {utilization:.2f} % (start target {START_UTILIZATION_PCT:.0f} % "
                      f"+- {UTILIZATION_TOLERANCE_PCT:.1f}); the rows outside the SRAMs are "
                      f"{100.0 * cell_area / row_area:.1f} % full")
    else:
        report.result("utilization", True, f"at the {stage}, cells {cell_area:.0f} um2 over the top's own rows "
                      f"{row_area:.0f} um2 is {100.0 * cell_area / row_area:.1f} % (no target at the top)")


def check_keepouts(level, design, macros, sites, settings, report):
    units = design["units"]
    keys = SETTING_KEYS[level]
    try:
        halo_x = float(settings[keys["halo_x"]])
        halo_y = float(settings[keys["halo_y"]])
    except KeyError as error:
        raise ParseError(f"setting {error} not found")
    blocks = {name: placed_box(c, macros[c["master"]], units) for name, c in design["components"].items()
              if macros[c["master"]]["class"] == "BLOCK" and c["x"] is not None}
    if not blocks:
        report.result("keep-outs", False, "no placed macro found")
        return
    problems = []
    for row in design["rows"]:
        site_width, site_height = sites[row["site"]]
        box = (row["x"] / units, row["y"] / units,
               row["x"] / units + site_width * row["nx"], row["y"] / units + site_height * row["ny"])
        for name, block in blocks.items():
            if overlaps(box, grow(block, halo_x - 0.01, halo_y - 0.01)):
                problems.append(f"row at ({box[0]:.2f} {box[1]:.2f}) lies inside the keep-out of {name}")
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "BLOCK" or component["x"] is None:
            continue
        box = placed_box(component, macro, units)
        for block_name, block in blocks.items():
            if overlaps(box, grow(block, halo_x - 0.01, halo_y - 0.01)):
                problems.append(f"cell {name} lies inside the keep-out of {block_name}")
    if level == "top":
        hard = [b["box"] for b in design["blockages"] if b["kind"] == "PLACEMENT"]
        for name, block in blocks.items():
            wanted = tuple(v * units for v in grow(block, halo_x, halo_y))
            if not any(h[0] <= wanted[0] + 1 and h[1] <= wanted[1] + 1 and h[2] >= wanted[2] - 1
                       and h[3] >= wanted[3] - 1 for h in hard):
                problems.append(f"no placement blockage covers {name} and its halo")
    report.result("keep-outs", not problems,
                  f"{len(blocks)} macros, halo {halo_x:g} um across and {halo_y:g} um up, free of rows and cells",
                  problems)


def pin_side(box, die, units):
    x0, y0, x1, y1 = (v / units for v in die)
    if abs(box[0] - x0) < 1e-3:
        return "west"
    if abs(box[2] - x1) < 1e-3:
        return "east"
    if abs(box[1] - y0) < 1e-3:
        return "south"
    if abs(box[3] - y1) < 1e-3:
        return "north"
    return "inside"


def wanted_side(level, name):
    base = name.split("[", 1)[0]
    if base in SOUTH_PORTS:
        return "south"
    if level == "partition":
        if base == "scan_in" or "_in_" in base:
            return "west"
        if base == "scan_out" or "_out_" in base:
            return "east"
    else:
        if re.fullmatch(r"layer\d_\w+|ref_\w+|ring_in_\w+|scan_in", base):
            return "west"
        if re.fullmatch(r"pix_\w+|ring_out_\w+|scan_out", base):
            return "east"
    return None


def partition_partner(name):
    """East partner of a partition west pin: the pin that the next partition's west pin faces.

    Output slot j of one partition feeds input slot j of the next, so input slot 3 has no partner.
    """
    match = re.fullmatch(r"vid_in_(tdata)\[(\d+)\]", name)
    if match:
        slot = int(match.group(2)) // 64
        return f"vid_out_tdata[{match.group(2)}]" if slot < 3 else None
    match = re.fullmatch(r"vid_in_(tvalid|tuser|tlast|tready)\[(\d+)\]", name)
    if match:
        slot = int(match.group(2))
        return f"vid_out_{match.group(1)}[{slot}]" if slot < 3 else None
    match = re.fullmatch(r"vid_in_tag\[(\d+)\]", name)
    if match:
        return f"vid_out_tag[{match.group(1)}]" if int(match.group(1)) < 6 else None
    for west, east in (("chain_in_", "chain_out_"), ("setup_in_", "setup_out_"), ("ring_in_", "ring_out_"),
                       ("scan_in", "scan_out")):
        if name.startswith(west):
            return east + name[len(west):]
    return None


def top_partner(name):
    """Pin of u_layer0 (west) or u_layer3 (east) that a top port lines up with."""
    match = re.fullmatch(r"layer(\d)_tdata\[(\d+)\]", name)
    if match:
        return "u_layer0", f"vid_in_tdata[{64 * int(match.group(1)) + int(match.group(2))}]"
    match = re.fullmatch(r"layer(\d)_(tvalid|tuser|tlast|tready)", name)
    if match:
        return "u_layer0", f"vid_in_{match.group(2)}[{match.group(1)}]"
    if name.startswith(("ring_in_", "scan_in")):
        return "u_layer0", name
    if name.startswith(("ring_out_", "scan_out")):
        return "u_layer3", name
    return None


def check_pins(level, design, macros, report):
    units = design["units"]
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    if not signal_pins:
        report.result("pin sides", False, "the design has no signal pins")
        return
    problems = []
    counts = {}
    boxes = {}
    for name, pin in signal_pins.items():
        layer, box = port_box(pin, units)
        side = wanted_side(level, name)
        if box is None:
            problems.append(f"{name} is not placed")
            continue
        boxes[name] = (layer, box)
        if side is None:
            problems.append(f"{name} belongs to no edge")
            continue
        actual = pin_side(box, design["die"], units)
        counts[side] = counts.get(side, 0) + 1
        if actual != side:
            problems.append(f"{name} lies on the {actual} edge, not the {side} edge")
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    report.result("pin sides", not problems, f"{summary} pins on their edges", problems)

    problems = []
    pairs = 0
    if level == "partition":
        for name, (layer, box) in boxes.items():
            if wanted_side(level, name) != "west":
                continue
            partner = partition_partner(name)
            if partner is None:
                continue
            if partner not in boxes:
                problems.append(f"{name} has no east partner {partner}")
                continue
            pairs += 1
            west_y = (box[1] + box[3]) / 2
            east_layer, east_box = boxes[partner]
            east_y = (east_box[1] + east_box[3]) / 2
            if abs(west_y - east_y) > 0.001 or layer != east_layer:
                problems.append(f"{name} at {west_y:.3f} on {layer}, {partner} at {east_y:.3f} on {east_layer}")
        report.result("pin partners", not problems and pairs > 0,
                      f"{pairs} west pins level with their east partners", problems)
    else:
        for name, (layer, box) in boxes.items():
            partner = top_partner(name)
            if partner is None:
                continue
            instance, pin_name = partner
            component = design["components"].get(instance)
            if component is None or component["x"] is None:
                problems.append(f"{instance} is not placed")
                continue
            macro = macros[component["master"]]
            if pin_name not in macro["pins"]:
                problems.append(f"{instance} has no pin {pin_name}")
                continue
            target = pin_box(macro, pin_name, component, units)
            pairs += 1
            if abs((box[1] + box[3]) / 2 - (target[1] + target[3]) / 2) > 0.001:
                problems.append(f"{name} at {(box[1] + box[3]) / 2:.3f}, {instance}/{pin_name} at "
                                f"{(target[1] + target[3]) / 2:.3f}")
        report.result("pin partners", not problems and pairs > 0,
                      f"{pairs} top ports level with their partition pins", problems)


def check_macros(level, design, macros, report):
    units = design["units"]
    die = tuple(v / units for v in design["die"])
    spine = (die[0] + die[2]) / 2
    middle = (die[1] + die[3]) / 2
    problems = []
    blocks = {n: c for n, c in design["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    if level == "top":
        found = sorted((c["x"], n) for n, c in blocks.items() if c["master"] == PARTITION_MACRO and c["x"] is not None)
        order = [n for _, n in found]
        if order != PARTITIONS:
            problems.append(f"partitions west to east are {order}, not {PARTITIONS}")
        for name, component in blocks.items():
            if component["orient"] != "N":
                problems.append(f"{name} is placed {component['orient']}, not R0")
        boxes = [placed_box(blocks[n], macros[blocks[n]["master"]], units) for n in order]
        for (west, west_box), (east, east_box) in zip(zip(order, boxes), zip(order[1:], boxes[1:])):
            if east_box[0] - west_box[2] > MAX_CHANNEL_UM + 1e-6:
                problems.append(f"the channel between {west} and {east} is {east_box[0] - west_box[2]:.2f} um wide, "
                                f"over {MAX_CHANNEL_UM:.0f} um")
        heights = {c["y"] for c in blocks.values() if c["master"] == PARTITION_MACRO}
        if len(heights) != 1:
            problems.append("the partitions do not stand at one height, so their pins do not line up")
        report.result("macro orientation", not problems,
                      f"{len(found)} partitions in a row west to east, all R0, channels at most "
                      f"{MAX_CHANNEL_UM:.0f} um", problems)
        return
    srams = {n: c for n, c in blocks.items()}
    if len(srams) != 4:
        problems.append(f"{len(srams)} SRAMs, the partition holds 4")
    for name, component in sorted(srams.items()):
        if component["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        macro = macros[component["master"]]
        box = placed_box(component, macro, units)
        signals = [p for p, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["rects"]]
        pins = [pin_box(macro, p, component, units) for p in signals]
        edges = {"west": sum(abs(p[0] - box[0]) < 1e-3 for p in pins),
                 "east": sum(abs(p[2] - box[2]) < 1e-3 for p in pins),
                 "south": sum(abs(p[1] - box[1]) < 1e-3 for p in pins),
                 "north": sum(abs(p[3] - box[3]) < 1e-3 for p in pins)}
        pin_edge = max(edges, key=edges.get)
        facing = "east" if (box[0] + box[2]) / 2 < spine else "west"
        if pin_edge != facing:
            problems.append(f"{name} ({component['orient']}) has its pins on the {pin_edge} edge, "
                            f"away from the spine")
        bank = re.search(r"(vbuf|mdbuf)", name)
        if bank is None:
            problems.append(f"{name} belongs to no bank")
        elif (bank.group(1) == "vbuf") != ((box[1] + box[3]) / 2 > middle):
            problems.append(f"{name} is in the wrong half (video pair north, mask and depth pair south)")
    report.result("macro orientation", not problems,
                  f"{len(srams)} SRAMs with their pin edges facing the spine", problems)


def trace_clock(design, macros, drivers, net, seen=None):
    """Name of the clock port behind a clock net, through buffers, inverters and clock gates."""
    seen = seen or set()
    while True:
        if net in seen:
            raise ParseError(f"clock net {net} loops")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise ParseError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = design["components"][instance]["master"]
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            net = design["input_nets"][instance].get("A")
        elif re.match(r"sg13g2_s?lgcp", master):
            net = design["input_nets"][instance].get("CLK")
        else:
            raise ParseError(f"clock net {net} is driven by {instance} ({master}), which the check cannot trace")
        if net is None:
            raise ParseError(f"clock input of {instance} is not connected")


def clock_path(design, drivers, net):
    """Clock nets from a sink's net up to the clock port, through buffers, inverters and clock gates."""
    path = []
    while net is not None and net not in path:
        path.append(net)
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            break
        master = design["components"][driver[0]]["master"]
        pin = "CLK" if re.match(r"sg13g2_s?lgcp", master) else "A"
        net = design["input_nets"][driver[0]].get(pin)
    return path


def read_block_chains(path):
    """Flops of each chain inside the partition, from its chain order file."""
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                raise ParseError(f"{path}:{number}: unread chain line")
            if not fields[2].startswith("scan_lockup"):
                lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    if not lengths:
        raise ParseError(f"{path} lists no chain")
    return lengths


def chain_length_problems(lengths):
    """Chains over the length limit, or out of balance with the others of their clock."""
    problems = []
    for clock in sorted({clock for clock, _ in lengths.values()}):
        counts = [length for chain_clock, length in lengths.values() if chain_clock == clock]
        if max(counts) > MAX_CHAIN_FLOPS:
            problems.append(f"a {clock} chain holds {max(counts)} flops, over {MAX_CHAIN_FLOPS}")
        if max(counts) - min(counts) > CHAIN_BALANCE * max(counts):
            problems.append(f"the {clock} chains hold {min(counts)} to {max(counts)} flops, "
                            f"more than {100 * CHAIN_BALANCE:.0f} % apart")
    return problems


def check_scan(level, design, macros, report, scan_clocks, block_chains):
    components = design["components"]
    flops = {n: c for n, c in components.items() if re.match(r"sg13g2_s?df", c["master"]) and not SPARE_NAME.match(n)}
    plain = sorted(n for n, c in flops.items() if not c["master"].startswith("sg13g2_sdf"))
    if not flops:
        report.result("scan", False, "the design has no flops")
        return

    # Find each net's driver and sinks
    drivers = {}
    sinks = {}
    input_nets = {}
    output_nets = {}
    for net, record in design["nets"].items():
        for instance, pin in record["connections"]:
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
                continue
            component = components.get(instance)
            if component is None:
                raise ParseError(f"net {net} joins unknown instance {instance}")
            mpin = macros[component["master"]]["pins"].get(pin)
            if mpin is None:
                raise ParseError(f"net {net} joins unknown pin {instance}/{pin}")
            if mpin["direction"] == "OUTPUT":
                drivers[net] = (instance, pin)
                output_nets.setdefault(instance, {})[pin] = net
            else:
                sinks.setdefault(net, []).append((instance, pin))
                input_nets.setdefault(instance, {})[pin] = net
    design["input_nets"] = input_nets

    def scan_source(net):
        """Instance behind a net, through buffers and delay cells."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = components[driver[0]]["master"]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master):
                return driver
            net = input_nets.get(driver[0], {}).get("A")
        return None

    stitched = [n for n, c in flops.items() if n not in plain
                and scan_source(input_nets.get(n, {}).get("SCD")) not in (None, (n, "Q"))]
    if not stitched:
        report.result("scan", not plain,
                      f"chains not stitched yet: {len(flops) - len(plain)} of {len(flops)} flops are scan flops",
                      [f"{n} ({flops[n]['master']}) is no scan flop" for n in plain])
        return

    # Trace each chain from its scan input
    problems = [f"{n} ({flops[n]['master']}) is no scan flop" for n in plain]
    on_chain = {}
    chains = sorted((bus_index(p), p) for p in design["pins"] if p.split("[", 1)[0] == "scan_in")
    if len(chains) != len(scan_clocks):
        problems.append(f"{len(chains)} scan inputs, but the scan domains give {len(scan_clocks)} chains")
    lengths = {}
    lockups = 0
    after_partition = 0
    for index, port in chains:
        clock = scan_clocks[index] if index < len(scan_clocks) else None
        net = next((n for n, d in drivers.items() if d == ("PIN", port)), None)
        length = 0
        inside = 0
        ended = False
        last_flop = None
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            candidates = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                for instance, pin in sinks.get(current, []):
                    if instance == "PIN":
                        if pin.split("[", 1)[0] == "scan_out":
                            candidates.append(("end", pin, None))
                        continue
                    master = components[instance]["master"]
                    if master.startswith("sg13g2_sdf") and pin == "SCD":
                        candidates.append(("flop", instance, output_nets.get(instance, {}).get("Q")))
                    elif master.startswith("sg13g2_dl") and pin == "D":
                        candidates.append(("latch", instance, output_nets.get(instance, {}).get("Q")))
                    elif macros[master]["class"] == "BLOCK" and pin.startswith("scan_in"):
                        out_pin = "scan_out" + pin[len("scan_in"):]
                        candidates.append(("block", instance, output_nets.get(instance, {}).get(out_pin)))
                        if block_chains is None:
                            raise ParseError(f"chain {index} runs through {instance}, whose chains are not given")
                        inside += block_chains.get(bus_index(pin), 0)
                    elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                        following = list(output_nets.get(instance, {}).values())
                        if len(following) == 1:
                            frontier.append(following[0])
            if len(candidates) != 1:
                problems.append(f"chain {index} splits or breaks after {length} elements at net {net} "
                                f"({len(candidates)} next elements)")
                break
            kind, name, net = candidates[0]
            if kind == "block":
                last_flop = None
            if kind == "latch" and last_flop is None:
                after_partition += 1
            elif kind == "latch":
                # A lockup latch must hang on its last flop's clock path, so that it opens half a cycle after it
                latch_clock = input_nets.get(name, {}).get("GATE_N")
                flop_path = clock_path(design, drivers, input_nets[last_flop].get("CLK"))
                if latch_clock not in flop_path:
                    problems.append(f"lockup {name} of chain {index} is clocked from {latch_clock}, "
                                    f"off the clock path of its last flop {last_flop} ({' < '.join(flop_path[:3])})")
                else:
                    lockups += 1
            if kind == "end":
                ended = bus_index(name) == index
                if not ended:
                    problems.append(f"chain {index} ends at {name}")
                break
            if kind == "flop":
                last_flop = name
                length += 1
                if name in on_chain:
                    problems.append(f"{name} is on chains {on_chain[name]} and {index}")
                on_chain[name] = index
                try:
                    flop_clock = trace_clock(design, macros, drivers, input_nets[name].get("CLK"))
                except ParseError as error:
                    problems.append(f"the clock of {name} cannot be traced: {error}")
                    continue
                if flop_clock != clock:
                    problems.append(f"chain {index} holds {name}, clocked by {flop_clock}, not {clock}")
        if not ended and not any(p.startswith(f"chain {index} ") for p in problems):
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        lengths[index] = (clock, length + inside)
        print(f"check_floorplan: chain {index} ({clock}) holds {length} flops of this level, "
              f"{length + inside} in all")
    missing = sorted(n for n in flops if n not in on_chain and n not in plain)
    problems.extend(f"{n} is on no chain" for n in missing)
    problems.extend(chain_length_problems(lengths))
    report.result("scan", not problems, f"{len(chains)} chains hold {len(on_chain)} of {len(flops)} flops, "
                  f"one clock each, {lockups} lockup latches on their last flop's clock path"
                  f"{f' and {after_partition} after a partition' if after_partition else ''}, "
                  f"at most {max([l for _, l in lengths.values()] or [0])} flops a chain, "
                  f"balanced within {100 * CHAIN_BALANCE:.0f} % in each clock", problems)


def check_layers(level, design, settings, report):
    units = design["units"]
    keys = SETTING_KEYS[level]
    problems = []
    try:
        min_layer = settings[keys["min_layer"]]
        max_layer = settings[keys["max_layer"]]
    except KeyError as error:
        raise ParseError(f"setting {error} not found")
    signal_top = PARTITION_SIGNAL_TOP if level == "partition" else TOP_SIGNAL_TOP
    if layer_rank(max_layer) > layer_rank(signal_top):
        problems.append(f"the flow routes signals up to {max_layer}, above {signal_top}")
    if layer_rank(min_layer) > layer_rank(max_layer):
        problems.append(f"the lowest signal layer {min_layer} lies above the highest {max_layer}")
    for name, pin in design["pins"].items():
        for port in pin["ports"]:
            for layer, _ in port["shapes"]:
                if pin["use"] in ("POWER", "GROUND"):
                    wanted = PARTITION_SUPPLY_PIN_LAYER if level == "partition" else settings.get(keys.get("supply_layer", ""), TOP_SUPPLY_LAYER)
                    if layer != wanted:
                        problems.append(f"supply pin {name} on {layer}, not {wanted}")
                elif layer_rank(layer) > layer_rank(signal_top):
                    problems.append(f"signal pin {name} on {layer}, above {signal_top}")
    for net, record in design["nets"].items():
        for layer in record["layers"]:
            if layer in LAYER_ORDER and layer_rank(layer) > layer_rank(signal_top):
                problems.append(f"signal net {net} routed on {layer}")
    special = set()
    for net, layers in design["special_layers"].items():
        for layer, wires in layers.items():
            if any(wire["via"] is None and wire["width"] > 0 and wire["shape"] != "DRCFILL" for wire in wires):
                special.add(layer)
    if level == "partition":
        extra = special - PARTITION_GRID_LAYERS
        if extra:
            problems.append(f"supply wires on {sorted(extra)}, the grid uses {sorted(PARTITION_GRID_LAYERS)}")
    else:
        supply_layer = settings.get(keys["supply_layer"])
        if supply_layer != TOP_SUPPLY_LAYER:
            problems.append(f"the flow's supply layer is {supply_layer}, not {TOP_SUPPLY_LAYER}")
        if TOP_SUPPLY_LAYER not in special:
            problems.append(f"no supply wire on {TOP_SUPPLY_LAYER}")
        partitions = [c for c in design["components"].values() if c["master"] == PARTITION_MACRO]
        covered = [b for b in design["blockages"] if b["kind"] == "LAYER" and b["layer"] == TOP_SIGNAL_TOP]
        if len(covered) < len(partitions):
            problems.append(f"{len(covered)} {TOP_SIGNAL_TOP} blockages over {len(partitions)} partitions")
    report.result("routing layers", not problems,
                  f"signals {min_layer} to {max_layer} (limit {signal_top}), supply wires on {sorted(special)}",
                  problems)


def read_used_spares(path):
    """Spare cells that a gate-level patch connects: its instances whose names start with spare.

    Each line of the patch is an instance, a pin and a net.
    """
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read the used spares {path}: {error}")
    used = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise ParseError(f"{path}:{number}: unread patch line '{line.strip()}'")
        if words[0].startswith("spare"):
            used.add(words[0])
    if not used:
        raise ParseError(f"{path} names no spare cell")
    return used


def spare_clusters(design, macros, used=None):
    """Spare cells of each cluster, and the problems of their pins.

    A free spare's inputs must each come from a tie cell, and its outputs must drive
    nothing. A spare in the used list must have left its ties.
    """
    units = design["units"]
    drivers = {}
    loads = {}
    pin_nets = {}
    for net, record in design["nets"].items():
        for instance, pin in record["connections"]:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                loads.setdefault(net, []).append((instance, pin))
                continue
            mpin = macros[design["components"][instance]["master"]]["pins"].get(pin)
            if mpin is not None and mpin["direction"] == "OUTPUT":
                drivers[net] = instance
            else:
                loads.setdefault(net, []).append((instance, pin))
    clusters = {}
    problems = []
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if not match or component["master"].startswith("sg13g2_tie"):
            continue
        if component["x"] is None:
            problems.append(f"spare {name} is not placed")
            continue
        macro = macros[component["master"]]
        box = placed_box(component, macro, units)
        clusters.setdefault(int(match.group(1)), []).append(
            (name, component["master"], ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))

        # Find the pins that have left the ties
        departed = []
        for pin_name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((name, pin_name))
            if pin["direction"] == "OUTPUT":
                if net is not None and loads.get(net):
                    departed.append(f"spare {name} drives {net}")
            elif net is None:
                problems.append(f"spare {name}/{pin_name} is open")
            elif not design["components"].get(drivers.get(net), {}).get("master", "").startswith("sg13g2_tie"):
                departed.append(f"spare {name}/{pin_name} is on {net}, which no tie cell drives")

        # Judge them against the list
        if used is None:
            problems.extend(departed)
        elif name not in used:
            problems.extend(f"{text}, and {name} is not listed as used" for text in departed)
        elif not departed:
            problems.append(f"spare {name} is listed as used, but its inputs are tied and its outputs open")
    if used:
        spares = {name for members in clusters.values() for name, _, _ in members}
        problems.extend(f"the used spare {name} is no placed spare cell of the layout" for name in sorted(used - spares))
    return clusters, problems


def row_points(design, macros):
    """Points of the rows clear of the blocks, every SPARE_SAMPLE_UM along each row's middle."""
    units = design["units"]
    blocks = [placed_box(c, macros[c["master"]], units) for c in design["components"].values()
              if macros[c["master"]]["class"] == "BLOCK" and c["x"] is not None]
    sites = design["sites"]
    points = []
    for row in design["rows"]:
        width, height = sites[row["site"]]
        x0, y0 = row["x"] / units, row["y"] / units
        x1 = x0 + row["nx"] * width
        y = y0 + row["ny"] * height / 2
        steps = max(1, math.ceil((x1 - x0) / SPARE_SAMPLE_UM))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            if not any(b[0] < x < b[2] and b[1] < y < b[3] for b in blocks):
                points.append((x, y))
    return points


def spare_problems(clusters, cells, others, pitch, points, used=frozenset()):
    """Problems of the spares' mix, count and spread, and the figures for the report line.

    Used spares count towards the share. A cluster's free cells must be its mix less
    its used cells, and only clusters that still hold a free cell count for the reach.
    """
    problems = []
    wanted = collections.Counter(cells)
    for cluster, members in sorted(clusters.items()):
        given = collections.Counter(master for name, master, _ in members if name in used)
        free = collections.Counter(master for name, master, _ in members if name not in used)
        expected = wanted - given
        if free != expected or given - wanted:
            missing = sorted((expected - free).elements())
            extra = sorted((free - expected + (given - wanted)).elements())
            less = f" less its used {sorted(given.elements())}" if given else ""
            problems.append(f"cluster {cluster} lacks {missing} and holds {extra} beyond the mix{less}")
    spares = sum(len(members) for members in clusters.values())
    taken = sum(1 for members in clusters.values() for name, _, _ in members if name in used)
    share = 100.0 * spares / others if others else 0.0
    low, high = SPARE_SHARE_PCT
    if not low <= share <= high:
        problems.append(f"{spares} spare cells are {share:.2f} % of the other {others} cells, "
                        f"outside {low:g} to {high:g} %")
    reach = pitch / math.sqrt(2) + SPARE_SHIFT_UM
    centres = [(sum(p[0] for _, _, p in members) / len(members), sum(p[1] for _, _, p in members) / len(members))
               for members in clusters.values() if any(name not in used for name, _, _ in members)]
    farthest = 0.0
    far_point = None
    for x, y in points:
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > farthest:
            farthest, far_point = distance, (x, y)
    if not points:
        problems.append("the design has no rows to hold spares")
    elif not centres:
        problems.append("the design holds no spare cluster with a free cell")
    elif farthest > reach:
        problems.append(f"the row point ({far_point[0]:.1f} {far_point[1]:.1f}) lies {farthest:.1f} um from the "
                        f"nearest cluster with a free cell, over {reach:.1f} um")
    return problems, {"spares": spares, "used": taken, "free": spares - taken, "share": share,
                      "farthest": farthest, "reach": reach}


def check_spares(level, design, macros, settings, report, used=None):
    pitch_key, cells_key = SPARE_SETTINGS[level]
    try:
        pitch = float(settings[pitch_key])
        cells = settings[cells_key].split()
    except KeyError as error:
        raise ParseError(f"setting {error} not found")
    except ValueError:
        raise ParseError(f"unread spare pitch '{settings[pitch_key]}'")
    clusters, problems = spare_clusters(design, macros, used)
    others = sum(1 for name, c in design["components"].items()
                 if macros[c["master"]]["class"] != "BLOCK" and not SPARE_NAME.match(name)
                 and not re.match(r"sg13g2_(fill|decap)", c["master"]))
    more, figures = spare_problems(clusters, cells, others, pitch, row_points(design, macros), used or frozenset())
    problems.extend(more)

    # Print the cells that each cluster gave
    for cluster, members in sorted(clusters.items()):
        given = sorted(name for name, _, _ in members if name in (used or ()))
        if given:
            print(f"check_floorplan: cluster {cluster} gave {', '.join(given)}, "
                  f"{len(members) - len(given)} of its {len(members)} spares free")
    farthest = f"{figures['farthest']:.1f} um" if clusters else "no distance"
    count = f"{figures['spares']} spares"
    pins = "inputs tied and outputs open"
    if used is not None:
        count += f" ({figures['used']} used, {figures['free']} free)"
        pins = "free spares with " + pins
    report.result("spares", not problems,
                  f"{len(clusters)} clusters of {len(cells)} cells, {count} are "
                  f"{figures['share']:.2f} % of the other {others} cells (wanted {SPARE_SHARE_PCT[0]:g} to "
                  f"{SPARE_SHARE_PCT[1]:g} %), the farthest row point at {farthest} from a cluster "
                  f"(limit {figures['reach']:.1f} um at a {pitch:g} um pitch), {pins}",
                  problems)


def check_supply(design, macros, settings, report):
    """Top only: rails in each own area reach the supply layer through vertical straps."""
    units = design["units"]
    halo = float(settings[SETTING_KEYS["top"]["halo_x"]])
    blocks = sorted((placed_box(c, macros[c["master"]], units), n) for n, c in design["components"].items()
                    if c["master"] == PARTITION_MACRO and c["x"] is not None)
    if not blocks:
        report.result("supply", False, "no placed partition")
        return
    die = tuple(v / units for v in design["die"])
    areas = {"west region": (die[0], blocks[0][0][0]), "east region": (blocks[-1][0][2], die[2])}
    for (left, name), (right, _) in zip(blocks, blocks[1:]):
        areas[f"channel east of {name}"] = (left[2], right[0])
    south_top = min(b[0][1] for b in blocks)
    problems = []
    straps = {}
    for net in ("VDD", "VSS"):
        for layer, wires in design["special_layers"].get(net, {}).items():
            if layer not in TOP_STRAP_LAYERS:
                continue
            for wire in wires:
                if wire["via"] is not None or len(wire["points"]) != 2:
                    continue
                (x0, y0), (x1, y1) = wire["points"]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
                if abs(x1 - x0) < 1e-6 and y1 != y0:
                    straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    for area, (x0, x1) in areas.items():
        for net in ("VDD", "VSS"):
            if not any(x0 < x < x1 for x, _, _ in straps.get(net, [])):
                problems.append(f"no vertical {net} strap in the {area}")
    for box, name in blocks:
        for net in ("VDD", "VSS"):
            if not any(box[0] < x < box[2] and low < south_top for x, low, high in straps.get(net, [])):
                problems.append(f"no vertical {net} strap in the south channel under {name}")
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        shapes = port_boxes(pin, units) if pin else []
        sides = {pin_side(box, design["die"], units) for layer, box in shapes if layer == TOP_SUPPLY_LAYER}
        if not {"west", "east"} <= sides:
            problems.append(f"{net} is not fed at {TOP_SUPPLY_LAYER} strap ends on both the west and east edges")
        for layer, box in shapes:
            if layer != TOP_SUPPLY_LAYER or box[2] - box[0] > FEED_LENGTH_UM:
                problems.append(f"{net} pin shape on {layer} {box[2] - box[0]:.1f} um long is no strap end")
                break
    report.result("supply", not problems,
                  f"straps join the rails to {TOP_SUPPLY_LAYER} in {len(areas)} own areas and under "
                  f"{len(blocks)} partitions, fed on the west and east edges", problems)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to the floorplan and scan targets.")
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", help="design at the floorplan, for the start utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--scan-domains", required=True, help="clock and chain count pairs, in chain order")
    parser.add_argument("--block-chains", help="the partition's chain order, for the chains that cross it")
    parser.add_argument("--spares", action="store_true", help="the stage must hold the spare cells")
    parser.add_argument("--used-spares", help="gate-level patch whose spare cells have left their ties")
    args = parser.parse_args()
    report = Report()
    try:
        macros, sites = {}, {}
        for path in args.lef:
            read_lef(path, macros, sites)
        print(f"check_floorplan: read {len(macros)} macros from {len(args.lef)} LEF files")
        settings = read_settings(args.settings)
        used = None
        if args.used_spares:
            used = read_used_spares(args.used_spares)
            print(f"check_floorplan: {len(used)} used spares in {args.used_spares}: {', '.join(sorted(used))}")
        design = read_def(args.def_file)
        print(f"check_floorplan: {args.level} {design['name']}: {len(design['components'])} instances, "
              f"{len(design['pins'])} pins, {len(design['rows'])} rows")
        for component in design["components"].values():
            if component["master"] not in macros:
                raise ParseError(f"master {component['master']} is in no LEF")
        start = read_def(args.floorplan_def) if args.floorplan_def else design
        stage = "floorplan" if args.floorplan_def else "placement"
        check_utilization(args.level, start, macros, sites, report, stage)
        check_keepouts(args.level, design, macros, sites, settings, report)
        check_pins(args.level, design, macros, report)
        check_macros(args.level, design, macros, report)
        words = args.scan_domains.split()
        if len(words) % 2 or not all(w.isdigit() for w in words[1::2]):
            raise ParseError(f"unread scan domains '{args.scan_domains}'")
        scan_clocks = [clock for clock, count in zip(words[::2], words[1::2]) for _ in range(int(count))]
        block_chains = read_block_chains(args.block_chains) if args.block_chains else None
        check_scan(args.level, design, macros, report, scan_clocks, block_chains)
        check_layers(args.level, design, settings, report)
        if args.spares or used is not None or any(SPARE_NAME.match(name) for name in design["components"]):
            design["sites"] = sites
            check_spares(args.level, design, macros, settings, report, used)
        else:
            print("check_floorplan: no spare cells at this stage, and none asked for")
        if args.level == "top":
            check_supply(design, macros, settings, report)
    except ParseError as error:
        print(f"check_floorplan: ERROR {error}")
        return 2
    if report.failures:
        print(f"check_floorplan: {report.failures} rules failed")
        return 1
    print("check_floorplan: all rules pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
