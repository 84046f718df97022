#!/usr/bin/env python3
"""Layer partition floorplan"""

import argparse
import json
import math
import re
import sys

SITE_W = 0.48
ROW_H = 3.78
H_TRACK = 0.42
V_TRACK = 0.48

# Outline: the synthesized cells and the SRAMs at 52 % of the core, which is 1.5
# times as tall as wide. Once the RTL is frozen, the outline is fixed with --die so
# that later netlists keep the top's floorplan.
START_UTILIZATION = 0.52
ASPECT = 1.5

# Core inset, a whole number of sites and rows, so rows and tracks start on the die grid
CORE_X0 = 20 * SITE_W
CORE_Y0 = 3 * ROW_H

# SRAM keep-outs
# The pin edge gets the wider halo, for the 140 pins that face the spine.
HALO_PIN_EDGE = 20.0
HALO_BAND_EDGE = 10.0

# Edge pins
PIN_DEPTH = 1.2
PIN_WIDTH = 0.3
SLOT_PITCH = 3 * H_TRACK
SOUTH_PITCH = 10 * V_TRACK

WEST_GROUPS = ["ring_in", "scan_in", "setup_in", "chain_in", "vid_in"]
SOUTH_ORDER = ["ring_clk", "ring_rst_n", "scan_en", "test_mode", "rst_n", "clk"]


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def read_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M):
        bits = [None] if msb == "" else list(range(int(lsb), int(msb) + 1))
        for bit in bits:
            ports[name if bit is None else f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"no ports read from {netlist}")
    return ports


def read_macro_size(lef, macro):
    text = open(lef).read()
    match = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE for {macro} in {lef}")
    return float(match.group(1)), float(match.group(2))


def read_cell_sizes(lef):
    sizes = {}
    for name, width, height in re.findall(
            r"^MACRO (\w+)\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = float(width) * float(height)
    if not sizes:
        fail(f"no cell sizes in {lef}")
    return sizes


def cell_area(netlist, top, sizes, sram):
    text = open(netlist).read()
    match = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.S | re.M)
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", match.group(1), re.M):
        if master not in sizes:
            fail(f"cell {master} has no size in the cell LEF")
        area += sizes[master]
        count += 1
    if count == 0:
        fail(f"no cells read from {netlist}")
    return area, count


def split_name(port):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def band_order(port):
    """Sort key inside the band, from the south end up"""
    base, bit = split_name(port)
    group = next(g for g in WEST_GROUPS if base.startswith(g + "_") or base == g)
    bit = -1 if bit is None else bit
    if group == "vid_in":
        # Slot 0 goes nearest the video SRAMs, at the north end of the band.
        field = base[len("vid_in_"):]
        slot = bit // 64 if field == "tdata" else bit // 2 if field == "tag" else bit
        fields = ["tdata", "tvalid", "tuser", "tlast", "tag", "tready"]
        return (WEST_GROUPS.index(group), -slot, fields.index(field), bit)
    return (WEST_GROUPS.index(group), base, bit)


def partner(port, ports):
    base, bit = split_name(port)
    east = base.replace("_in", "_out", 1)
    name = east if bit is None else f"{east}[{bit}]"
    return name if name in ports else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dcb_layer")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_1P_1024x64_c2_bm_bist")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a fixed outline in um, else one derived from the netlist")
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    sram_w, sram_h = read_macro_size(args.sram_lef, args.sram)
    print(f"floorplan: {len(ports)} port bits, SRAM {sram_w} x {sram_h} um")

    # Size the core at the start utilization, on whole sites and rows, or take the fixed outline
    cells, count = cell_area(args.netlist, args.top, read_cell_sizes(args.cell_lef), args.sram)
    srams = 4 * sram_w * sram_h
    if args.die:
        core_w = round(round((args.die[0] - 2 * CORE_X0) / SITE_W) * SITE_W, 3)
        core_rows = int(round((args.die[1] - 2 * CORE_Y0) / ROW_H))
    else:
        core_area = (cells + srams) / START_UTILIZATION
        core_w = round(math.ceil((core_area / ASPECT) ** 0.5 / SITE_W) * SITE_W, 3)
        core_rows = math.ceil(core_area / core_w / ROW_H)
    core_x1 = round(CORE_X0 + core_w, 3)
    core_y1 = round(CORE_Y0 + core_rows * ROW_H, 3)
    die_w = round(core_x1 + CORE_X0, 3)
    die_h = round(core_y1 + CORE_Y0, 3)
    if args.die and (abs(die_w - args.die[0]) > 1e-6 or abs(die_h - args.die[1]) > 1e-6):
        fail(f"the fixed outline {args.die[0]} x {args.die[1]} um is not on whole sites and rows ({die_w} x {die_h})")
    utilization = 100.0 * (cells + srams) / (core_w * core_rows * ROW_H)
    print(f"floorplan: {count} cells of {cells:.0f} um2 and SRAMs of {srams:.0f} um2 over a core of "
          f"{round(core_w / SITE_W)} sites by {core_rows} rows, {utilization:.1f} %")
    print(f"floorplan: die {die_w:.2f} x {die_h:.2f} um, {die_w * die_h / 1e6:.4f} mm2")

    # Place the SRAMs in the corners, turned so their pin edge faces the spine
    # An SRAM's pins lie on its south edge at R0. R90 turns that edge east and R270 west,
    # and the mirrored forms put data bit 0 at the band's end of every pin row.
    turned_w, turned_h = sram_h, sram_w
    south_y = CORE_Y0
    north_y = round(CORE_Y0 + ROW_H * int((core_y1 - CORE_Y0 - turned_h) / ROW_H), 3)
    west_x = CORE_X0
    east_x = round(core_x1 - turned_w, 3)
    macros = {
        "vbuf0": {"x": west_x, "y": north_y, "orient": "R90"},
        "vbuf1": {"x": east_x, "y": north_y, "orient": "MXR90"},
        "mdbuf0": {"x": west_x, "y": south_y, "orient": "MYR90"},
        "mdbuf1": {"x": east_x, "y": south_y, "orient": "R270"},
    }
    band_y0 = south_y + turned_h
    band_y1 = north_y
    spine_x0 = west_x + turned_w
    spine_x1 = east_x
    print(f"floorplan: band {band_y1 - band_y0:.1f} um tall, spine {spine_x1 - spine_x0:.1f} um wide")

    # Sort the ports by edge
    west = [p for p in ports if any(split_name(p)[0].startswith(g + "_") or split_name(p)[0] == g
                                    for g in WEST_GROUPS)]
    south = [p for p in ports if p in SOUTH_ORDER]
    paired = {partner(p, ports) for p in west} - {None}
    east = [p for p in ports if p not in west and p not in south]
    unpaired_east = [p for p in east if p not in paired]
    if unpaired_east:
        fail(f"east ports without a west partner: {unpaired_east[:8]}")
    if len(south) != len(SOUTH_ORDER):
        fail(f"south ports missing: {sorted(set(SOUTH_ORDER) - set(south))}")

    # Stack the west pins up the band, two layers to a slot, each east partner level with it
    west.sort(key=band_order)
    slots = (len(west) + 1) // 2
    band_mid = (band_y0 + band_y1) / 2
    first = snap(band_mid - slots * SLOT_PITCH / 2, H_TRACK)
    keep_out = (band_y0 + HALO_BAND_EDGE, band_y1 - HALO_BAND_EDGE)
    pins = []
    for index, port in enumerate(west):
        slot, upper = divmod(index, 2)
        layer = "Metal5" if upper else "Metal3"
        y = round(first + slot * SLOT_PITCH + (2 * H_TRACK if upper else 0.0), 3)
        if not keep_out[0] < y < keep_out[1]:
            fail(f"pin {port} at y {y} leaves the band")
        pins.append((port, layer, PIN_DEPTH / 2, y, PIN_DEPTH, PIN_WIDTH))
        east_port = partner(port, ports)
        if east_port:
            pins.append((east_port, layer, die_w - PIN_DEPTH / 2, y, PIN_DEPTH, PIN_WIDTH))
    print(f"floorplan: {len(west)} west and {len(paired)} east pins "
          f"from y {first} to {pins[-1][3]} um")

    # Gather the clocks, resets and test controls at the middle of the south edge
    south_x0 = snap((spine_x0 + spine_x1) / 2 - (len(SOUTH_ORDER) - 1) * SOUTH_PITCH / 2, V_TRACK)
    for index, port in enumerate(SOUTH_ORDER):
        pins.append((port, "Metal2", south_x0 + index * SOUTH_PITCH, PIN_DEPTH / 2,
                     PIN_WIDTH, PIN_DEPTH))

    # Write the floorplan commands
    with open(args.tcl, "w") as out:
        out.write("# generated by flow/layer/floorplan.py\n\n")
        out.write(f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_w:.2f} {die_h:.2f}}} "
                  f"-core_area {{{CORE_X0} {CORE_Y0} {core_x1:.2f} {core_y1:.2f}}}\n\n")
        out.write("set sram_places {\n")
        for role, place in macros.items():
            out.write(f"  {role} {{{place['x']} {place['y']} {place['orient']}}}\n")
        out.write("}\n")
        out.write(f"set halo_pin_edge {HALO_PIN_EDGE}\nset halo_band_edge {HALO_BAND_EDGE}\n\n")
        out.write("proc place_edge_pins {} {\n")
        for name, layer, x, y, w, h in pins:
            out.write(f"  place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{w} {h}}}\n")
        out.write("}\n")

    summary = {
        "die": [0, 0, die_w, die_h],
        "core": [CORE_X0, CORE_Y0, core_x1, core_y1],
        "start_utilization": round(utilization, 2),
        "sram": {"width": turned_w, "height": turned_h, "places": macros},
        "halo": {"pin_edge": HALO_PIN_EDGE, "band_edge": HALO_BAND_EDGE},
        "band": [round(band_y0, 3), round(band_y1, 3)],
        "spine": [round(spine_x0, 3), round(spine_x1, 3)],
        "pins": {"west": len(west), "east": len(paired), "south": len(south)},
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
