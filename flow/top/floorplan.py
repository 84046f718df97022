#!/usr/bin/env python3
# Top-level floorplan generator

import argparse
import json
import math
import re
import sys


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr)
    sys.exit(1)


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def snap_near(value, step):
    return round(value / step) * step


def tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def read_lef(path):
    """Return sites, layers and macros of a LEF, with pin rectangles by layer."""
    sites, layers, macros = {}, {}, {}
    stream = tokens(path)
    words = list(stream)
    index = 0
    count = len(words)
    units = 1.0

    def until(word):
        nonlocal index
        while index < count and words[index] != word:
            index += 1
        index += 1

    while index < count:
        word = words[index]
        if word == "PROPERTYDEFINITIONS":
            while not (words[index] == "END" and words[index + 1] == "PROPERTYDEFINITIONS"):
                index += 1
            index += 2
        elif word == "MANUFACTURINGGRID":
            layers["_grid"] = float(words[index + 1])
            index += 2
        elif word == "SITE":
            name = words[index + 1]
            index += 2
            while words[index] != "END":
                if words[index] == "SIZE":
                    sites[name] = (float(words[index + 1]), float(words[index + 3]))
                until(";")
            index += 2
        elif word == "LAYER" and index + 2 < count and words[index + 2] == "TYPE":
            name = words[index + 1]
            layer = {"type": words[index + 3]}
            index += 4
            while not (words[index] == "END" and words[index + 1] == name):
                key = words[index]
                if key in ("DIRECTION", "PITCH", "OFFSET", "WIDTH") and words[index + 2] == ";":
                    layer[key.lower()] = words[index + 1]
                until(";")
            layers[name] = layer
            index += 2
        elif word == "MACRO":
            name = words[index + 1]
            macro = {"pins": {}, "obs": {}}
            index += 2
            while not (words[index] == "END" and words[index + 1] == name):
                key = words[index]
                if key == "SIZE":
                    macro["size"] = (float(words[index + 1]), float(words[index + 3]))
                    until(";")
                elif key == "CLASS":
                    macro["class"] = words[index + 1]
                    until(";")
                elif key == "PIN":
                    pin_name = words[index + 1]
                    pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                    index += 2
                    layer = None
                    while not (words[index] == "END" and words[index + 1] == pin_name):
                        key = words[index]
                        if key == "DIRECTION":
                            pin["direction"] = words[index + 1]
                            until(";")
                        elif key == "USE":
                            pin["use"] = words[index + 1]
                            until(";")
                        elif key == "LAYER":
                            layer = words[index + 1]
                            until(";")
                        elif key == "RECT":
                            box = tuple(float(w) for w in words[index + 1:index + 5])
                            pin["rects"].append((layer, box))
                            until(";")
                        elif key in ("PORT", "END"):
                            index += 1
                        else:
                            until(";")
                    macro["pins"][pin_name] = pin
                    index += 2
                elif key == "OBS":
                    index += 1
                    layer = None
                    while words[index] != "END":
                        if words[index] == "LAYER":
                            layer = words[index + 1]
                        elif words[index] == "RECT":
                            box = tuple(float(w) for w in words[index + 1:index + 5])
                            macro["obs"].setdefault(layer, []).append(box)
                        until(";")
                    index += 1
                else:
                    until(";")
            macros[name] = macro
            index += 2
        else:
            index += 1
    return sites, layers, macros


def read_ports(path, top):
    """Return the bit-blasted ports of module top in a netlist, in order."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"module {top} not found in {path}")
    body = match.group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                fail(f"cannot read port declaration '{name}' in {path}")
            if msb == "":
                ports.append((name, direction))
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports.append((f"{name}[{bit}]", direction))
    if not ports:
        fail(f"no ports read from module {top} in {path}")
    return ports


def own_cells(path, top, macros):
    """Return (instance, master) of the top's own standard cells."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    cells = []
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", match.group(1), re.M):
        macro = macros.get(master)
        if macro is None or macro.get("class") == "BLOCK":
            continue
        cells.append((name.lstrip("\\"), master))
    if not cells:
        fail(f"no standard cells of the top found in {path}")
    return cells


def scan_area(master, macros):
    """Area of a cell once its flops are swapped for scan flops."""
    width, height = macros[master]["size"]
    twin = master.replace("sg13g2_df", "sg13g2_sdf", 1)
    if twin != master and twin in macros:
        width, height = macros[twin]["size"]
    return width * height


def pin_centre(pin):
    layer, box = pin["rects"][0]
    return layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def pin_edge(pin, width, height):
    layer, box = pin["rects"][0]
    if box[0] <= 0.0:
        return "west"
    if box[2] >= width:
        return "east"
    if box[1] <= 0.0:
        return "south"
    if box[3] >= height:
        return "north"
    return "inside"


def west_partner(port):
    """Name of u_layer0's west pin that a west top port feeds, or None."""
    match = re.fullmatch(r"layer(\d)_tdata\[(\d+)\]", port)
    if match:
        return f"vid_in_tdata[{64 * int(match.group(1)) + int(match.group(2))}]"
    match = re.fullmatch(r"layer(\d)_t(valid|user|last|ready)", port)
    if match:
        return f"vid_in_t{match.group(2)}[{match.group(1)}]"
    if port.startswith(("ring_in_", "scan_in")):
        return port
    return None


def east_partner(port):
    """Name of u_layer3's east pin that an east top port follows, or None."""
    if port.startswith(("ring_out_", "scan_out")):
        return port
    return None


def port_side(port):
    base = port.split("[", 1)[0]
    if re.fullmatch(r"layer\d_\w+|ref_\w+|ring_in_\w+|scan_in", base):
        return "west"
    if re.fullmatch(r"pix_\w+|ring_out_\w+|scan_out", base):
        return "east"
    if base in ("clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"):
        return "south"
    return None


def free_slots(centre, used, pitch, count, low, high):
    """Pick count positions on the pitch grid nearest centre, clear of used ones."""
    taken = sorted(used)
    chosen = []
    step = 0
    start = snap_near(centre, pitch)
    while len(chosen) < count:
        for candidate in ((start + step * pitch,) if step == 0 else (start + step * pitch, start - step * pitch)):
            if not low <= candidate <= high:
                continue
            if all(abs(candidate - other) >= pitch - 1e-6 for other in taken + chosen):
                chosen.append(round(candidate, 3))
        step += 1
        if step * pitch > high - low:
            fail("no free pin slots left on an edge")
    return chosen[:count]


def main():
    parser = argparse.ArgumentParser(description="Top-level floorplan generator")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pekan_dcb")
    parser.add_argument("--partition", default="dcb_layer")
    parser.add_argument("--instances", default="u_layer0 u_layer1 u_layer2 u_layer3")
    parser.add_argument("--west-min-um", type=float, required=True)
    parser.add_argument("--east-min-um", type=float, required=True)
    parser.add_argument("--region-density", type=float, required=True)
    parser.add_argument("--east-units", default="u_resolve u_east_node")
    parser.add_argument("--channel-um", type=float, required=True)
    parser.add_argument("--south-um", type=float, required=True)
    parser.add_argument("--margin-um", type=float, required=True)
    parser.add_argument("--halo-um", type=float, required=True)
    parser.add_argument("--strap-pitch-um", type=float, required=True)
    parser.add_argument("--south-strap-pitch-um", type=float, required=True)
    parser.add_argument("--strap-edge-um", type=float, required=True)
    parser.add_argument("--reset-rows", type=int, required=True)
    parser.add_argument("--south-pin-pitch-um", type=float, default=4.8)
    parser.add_argument("--clock-ports", default="clk ring_clk")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # Read views
    tech_sites, tech_layers, _ = read_lef(args.tech_lef)
    cell_sites, _, cell_macros = read_lef(args.cell_lef)
    _, _, blocks = read_lef(args.partition_lef)
    sites = {**tech_sites, **cell_sites}
    if "CoreSite" not in sites:
        fail("site CoreSite not found in the LEF files")
    site_width, row_height = sites["CoreSite"]
    block = blocks.get(args.partition)
    if block is None or "size" not in block:
        fail(f"macro {args.partition} not found in {args.partition_lef}")
    width, height = block["size"]
    for layer in ("Metal2", "Metal3", "TopMetal1", "TopMetal2"):
        if layer not in tech_layers:
            fail(f"layer {layer} not found in {args.tech_lef}")
    instances = args.instances.split()
    print(f"floorplan: partition {args.partition} {width:.2f} x {height:.2f} um, {len(block['pins'])} pins")

    # Size the end regions from the cells that they hold, as scan flops
    # Cells of the east units go east, all others (and loose gates) west.
    cells = own_cells(args.netlist, args.top, cell_macros)
    east_area = sum(scan_area(m, cell_macros) for n, m in cells if n.startswith(tuple(args.east_units.split())))
    west_area = sum(scan_area(m, cell_macros) for n, m in cells) - east_area
    flops = sum(1 for _, m in cells if re.match(r"sg13g2_s?df", m))
    rows_height = snap_up(height, row_height)
    west_um = max(args.west_min_um, west_area / (rows_height * args.region_density))
    east_um = max(args.east_min_um, east_area / (rows_height * args.region_density))
    print(f"floorplan: {len(cells)} top cells ({flops} flops), {west_area:.0f} um2 west and {east_area:.0f} um2 east "
          f"as scan flops; regions {west_um:.1f} um and {east_um:.1f} um at {100 * args.region_density:.0f} %")

    # Place the columns west to east
    core_x0 = snap_up(args.margin_um, site_width)
    core_y0 = snap_up(args.margin_um, row_height)
    partition_y = core_y0 + snap_up(args.south_um, row_height)
    channel = snap_down(args.channel_um, site_width)
    partition_x = [core_x0 + snap_up(west_um, site_width)]
    for _ in instances[1:]:
        partition_x.append(snap_up(partition_x[-1] + width + channel, site_width))
    core_x1 = snap_up(partition_x[-1] + width + east_um, site_width)
    core_y1 = core_y0 + snap_up(partition_y + height - core_y0, row_height)
    die_x1 = snap_up(core_x1 + args.margin_um, site_width)
    die_y1 = snap_up(core_y1 + args.margin_um, row_height)
    print(f"floorplan: die {die_x1:.2f} x {die_y1:.2f} um, core ({core_x0:.2f} {core_y0:.2f}) ({core_x1:.2f} {core_y1:.2f})")

    # Mark the top's own regions, which run down into the south channel
    halo = args.halo_um
    regions = {
        "west": (core_x0, core_y0, partition_x[0] - halo, core_y1),
        "east": (partition_x[-1] + width + halo, core_y0, core_x1, core_y1),
    }
    for number in range(len(instances) - 1):
        regions[f"channel{number}"] = (partition_x[number] + width + halo, core_y0,
                                       partition_x[number + 1] - halo, core_y1)
    own_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    own_area -= len(instances) * (width + 2 * halo) * (core_y1 - partition_y + halo)

    # Keep the channels and the south channel under the partitions for repeaters and clock buffers
    channel_boxes = [regions[name] for name in sorted(regions) if name.startswith("channel")]
    channel_boxes += [(x - halo, core_y0, x + width + halo, partition_y - halo) for x in partition_x]

    # Box the reset synchronizers and stages into a corner of the west region, by the reset pins
    reset_box = (core_x0, core_y0, partition_x[0] - halo, core_y0 + args.reset_rows * row_height)

    own_cell_area = west_area + east_area
    utilization = 100.0 * own_cell_area / own_area
    print(f"floorplan: top cells {own_cell_area:.0f} um2 in {own_area:.0f} um2 of own area, {utilization:.1f} %")

    # Put the west and east ports level with their partition partners
    ports = read_ports(args.netlist, args.top)
    pins = []
    used = {"west": set(), "east": set()}
    loose = {"west": [], "east": [], "south": []}
    edge_x = {"west": 0.0, "east": die_x1}
    for port, direction in ports:
        side = port_side(port)
        if side is None:
            fail(f"port {port} has no edge in the floorplan")
        partner = west_partner(port) if side == "west" else east_partner(port) if side == "east" else None
        if partner is None:
            loose[side].append(port)
            continue
        pin = block["pins"].get(partner)
        if pin is None:
            fail(f"partition pin {partner} for port {port} not in {args.partition_lef}")
        if pin_edge(pin, width, height) != side:
            fail(f"partition pin {partner} for port {port} is not on its {side} edge")
        layer, _, y = pin_centre(pin)
        y = round(partition_y + y, 3)
        if layer not in tech_layers:
            fail(f"partition pin {partner} lies on unknown layer {layer}")
        pitch = float(tech_layers[layer]["pitch"])
        offset = float(tech_layers[layer].get("offset", 0.0))
        if abs((y - offset) / pitch - round((y - offset) / pitch)) > 1e-3:
            fail(f"partition pin {partner} at {y:.3f} um is off the {layer} tracks, so {port} cannot face it")
        used[side].add(y)
        pins.append({"name": port, "side": side, "layer": layer, "x": edge_x[side], "y": y, "partner": partner})

    # Put the ports without a partner next to the groups that they belong with
    for side, group in (("west", "vid_in_t"), ("east", "chain_out_data")):
        if not loose[side]:
            continue
        partner_ys = [pin_centre(pin)[2] + partition_y for name, pin in block["pins"].items()
                      if name.startswith(group) and pin_edge(pin, width, height) == side]
        if not partner_ys:
            fail(f"no {group} pins on the partition's {side} edge")
        layer = pin_centre(next(pin for name, pin in block["pins"].items() if name.startswith(group)))[0]
        pitch = 2 * float(tech_layers[layer]["pitch"])
        centre = max(partner_ys) if side == "west" else sum(partner_ys) / len(partner_ys)
        slots = free_slots(centre, used[side], pitch, len(loose[side]), core_y0, core_y1)
        for port, y in zip(loose[side], slots):
            pins.append({"name": port, "side": side, "layer": layer, "x": edge_x[side], "y": y, "partner": None})

    # Put the clocks on the middle channel, where their trunks divide, and the resets and
    # test controls under the west region, by their synchronizers and multiplexers
    middle = len(instances) // 2
    clock_x = (partition_x[middle - 1] + width + partition_x[middle]) / 2
    control_x = (core_x0 + partition_x[0] - halo) / 2
    south_pitch = snap_up(args.south_pin_pitch_um, site_width)
    clocks = [port for port in loose["south"] if port in args.clock_ports.split()]
    controls = [port for port in loose["south"] if port not in clocks]
    for group, centre in ((clocks, clock_x), (controls, control_x)):
        for number, port in enumerate(group):
            x = snap_near(centre + (number - (len(group) - 1) / 2) * south_pitch, site_width)
            pins.append({"name": port, "side": "south", "layer": "Metal2", "x": round(x, 3), "y": 0.0,
                         "partner": None})

    # Lay a strap pair in each channel and regular sets in the end regions and under the
    # partitions, where the grid cuts them down to the south channel
    columns = []
    spans = [(x0, x1, args.strap_pitch_um) for x0, _, x1, _ in regions.values()]
    spans += [(x + halo, x + width - halo, args.south_strap_pitch_um) for x in partition_x]
    # End the regular sets one pair from the edges, where the cells that drive the
    # partitions' pins crowd together.
    edge = args.strap_edge_um
    for x0, x1, pitch in sorted(spans):
        span = x1 - x0 - 2 * edge
        if span <= pitch:
            places = [(x0 + x1) / 2]
        else:
            count = math.ceil(span / pitch)
            places = [x0 + edge + number * span / count for number in range(count + 1)]
        columns.extend(round(snap_near(x, site_width), 3) for x in places)

    # Write the floorplan data
    record = {
        "generator": "flow/top/floorplan.py",
        "die": [0.0, 0.0, round(die_x1, 3), round(die_y1, 3)],
        "core": [round(v, 3) for v in (core_x0, core_y0, core_x1, core_y1)],
        "partition": {"name": args.partition, "width": width, "height": height},
        "instances": {name: {"x": round(x, 3), "y": round(partition_y, 3), "orient": "R0"}
                      for name, x in zip(instances, partition_x)},
        "halo": halo,
        "regions": {name: [round(v, 3) for v in box] for name, box in regions.items()},
        "own_area_um2": round(own_area, 1),
        "own_cell_area_um2": round(own_cell_area, 1),
        "west_cell_area_um2": round(west_area, 1),
        "east_cell_area_um2": round(east_area, 1),
        "own_utilization_pct": round(utilization, 2),
        "strap_columns": columns,
        "channel_boxes": [[round(v, 3) for v in box] for box in channel_boxes],
        "reset_box": [round(v, 3) for v in reset_box],
        "pins": pins,
    }
    with open(args.json, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write("# generated by flow/top/floorplan.py\n")
        handle.write(f"set die_area {{0 0 {die_x1:.3f} {die_y1:.3f}}}\n")
        handle.write(f"set core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}\n")
        handle.write(f"set partition_halo {halo}\n")
        handle.write("set partition_places {\n")
        for name, x in zip(instances, partition_x):
            handle.write(f"  {name} {x:.3f} {partition_y:.3f}\n")
        handle.write("}\n")
        handle.write("set strap_columns {" + " ".join(f"{x:.3f}" for x in columns) + "}\n")
        handle.write(f"set south_channel {{{core_y0:.3f} {partition_y - halo:.3f}}}\n")
        handle.write("set reset_box {" + " ".join(f"{v:.3f}" for v in reset_box) + "}\n")
        handle.write("set channel_boxes {\n")
        for box in channel_boxes:
            handle.write("  {" + " ".join(f"{v:.3f}" for v in box) + "}\n")
        handle.write("}\n")
        handle.write("set pin_places {\n")
        for pin in pins:
            handle.write(f"  {{{pin['name']}}} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}\n")
        handle.write("}\n")
    print(f"floorplan: {len(pins)} pins, {len(columns)} strap columns; wrote {args.tcl} and {args.json}")


if __name__ == "__main__":
    main()
