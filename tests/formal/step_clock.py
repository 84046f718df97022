#!/usr/bin/env python3
"""Put a flattened partition on one step clock for the model checker"""

import argparse
import json
import sys

CLOCKS = ("clk", "ring_clk")
GATE_CELL = "sg13g2_slgcp_1"
MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
FLOPS = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe", "$aldff": "$aldffe",
         "$aldffe": "$aldffe"}
OTHER_STATE = {"$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$dlatch",
               "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}


def fail(message):
    print(f"step_clock: FAIL {message}")
    sys.exit(1)


class Netlist:
    """Adds one-bit gates to a module of Yosys's JSON."""

    def __init__(self, module):
        self.module = module
        bits = [b for p in module["ports"].values() for b in p["bits"]]
        bits += [b for n in module["netnames"].values() for b in n["bits"]]
        self.last_bit = max(b for b in bits if isinstance(b, int))
        self.count = 0

    def new_bit(self):
        self.last_bit += 1
        return self.last_bit

    def gate(self, kind, a, b):
        self.count += 1
        out = self.new_bit()
        self.module["cells"][f"$step_clock${kind}${self.count}"] = {
            "hide_name": 1,
            "type": f"${kind}",
            "parameters": {"A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1", "A_SIGNED": "0", "B_SIGNED": "0"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [out]},
        }
        return out

    def invert(self, a):
        self.count += 1
        out = self.new_bit()
        self.module["cells"][f"$step_clock$not${self.count}"] = {
            "hide_name": 1,
            "type": "$not",
            "parameters": {"A_WIDTH": "1", "Y_WIDTH": "1", "A_SIGNED": "0"},
            "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [a], "Y": [out]},
        }
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True, help="name of the module written")
    parser.add_argument("--output", required=True)
    parser.add_argument("--clocks", nargs="+", default=list(CLOCKS), help="clock ports, each a free edge of step")
    args = parser.parse_args()

    design = json.load(open(args.input))
    if args.top not in design["modules"]:
        fail(f"module {args.top} is missing")
    module = design["modules"][args.top]
    cells = module["cells"]
    netlist = Netlist(module)

    # find the clock ports
    clock_of = {}
    for name in args.clocks:
        if name not in module["ports"]:
            fail(f"{args.top} has no port {name}")
        clock_of[module["ports"][name]["bits"][0]] = name

    # A gate's latch passes GATE or SCE at the rising edge, so the gated clock
    # becomes that enable on the gate's own clock.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            enable = netlist.gate("or", pins["GATE"][0], pins["SCE"][0])
            gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
            del cells[name]

    # make each macro pin a port of the module
    macros = 0
    for name, cell in list(cells.items()):
        if cell["type"] == MACRO:
            macros += 1
            for pin, bits in cell["connections"].items():
                direction = "output" if cell["port_directions"][pin] == "input" else "input"
                module["ports"][f"box:{name}:{pin}"] = {"direction": direction, "bits": bits}
            del cells[name]

    # clock every flip-flop by step, with its clock and gates as enables
    step = netlist.new_bit()
    module["ports"]["step"] = {"direction": "input", "bits": [step]}
    counts = {name: 0 for name in args.clocks}
    gated = 0
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if not kind.startswith("$"):
            fail(f"cell {name} of type {kind} is left")
        if kind in OTHER_STATE:
            fail(f"cell {name} of type {kind} cannot be put on the step clock")
        if kind not in FLOPS:
            continue
        parameters = cell["parameters"]
        if int(parameters["CLK_POLARITY"], 2) != 1:
            fail(f"flip-flop {name} takes a falling edge")
        clock = cell["connections"]["CLK"][0]
        enables = []
        if clock in gates:
            gated += 1
        while clock in gates:
            clock, enable = gates[clock]
            enables.append(enable)
        if clock not in clock_of:
            fail(f"flip-flop {name} has a clock that is no clock port")
        counts[clock_of[clock]] += 1
        enable = clock
        for term in enables:
            enable = netlist.gate("and", enable, term)
        if "EN" in cell["connections"]:
            own = cell["connections"]["EN"][0]
            if int(parameters["EN_POLARITY"], 2) != 1:
                own = netlist.invert(own)
            enable = netlist.gate("and", enable, own)
        cell["type"] = FLOPS[kind]
        cell["connections"]["CLK"] = [step]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        parameters["EN_POLARITY"] = "1"

    # refuse a clock that reaches anything but an enable
    for name, cell in cells.items():
        if name.startswith("$step_clock$"):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or pin == "EN":
                continue
            for b in bits:
                if b in gates:
                    fail(f"{name}.{pin} reads a gated clock")
                if b in clock_of:
                    fail(f"{name}.{pin} reads the clock {clock_of[b]}")

    design["modules"] = {args.name: module}
    json.dump(design, open(args.output, "w"))
    on_clocks = " and ".join(f"{count} on {name}" for name, count in counts.items())
    print(f"step_clock: {args.name}: flip-flops {on_clocks}, {gated} of them behind clock gates, {macros} macros as ports")


if __name__ == "__main__":
    main()
