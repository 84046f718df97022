#!/usr/bin/env python3
"""Release miter: both designs on one step clock, side by side"""

import argparse
import json
import os
import re
import sys

FLOPS = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe", "$aldff": "$aldffe", "$aldffe": "$aldffe"}
CLOCKS = ("clk", "ring_clk")
GATE_CELL = "sg13g2_slgcp_1"
SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}


def fail(message):
    print(f"miter: FAIL {message}")
    sys.exit(1)


def top_module(design, name):
    if name not in design["modules"]:
        fail(f"module {name} is missing")
    return design["modules"][name]


class Builder:
    """Adds one-bit cells and nets to a module."""

    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(
            [b for p in module["ports"].values() for b in p["bits"] if isinstance(b, int)]
            + [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)]
        )
        self.count = 0

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def cell(self, kind, inputs):
        self.count += 1
        out = self.bit()
        ports = {"A": "input", "B": "input", "Y": "output"}
        connections = {"Y": [out]}
        parameters = {"Y_WIDTH": "1"}
        for pin, value in zip("AB", inputs):
            connections[pin] = [value]
            parameters[f"{pin}_WIDTH"] = "1"
            parameters[f"{pin}_SIGNED"] = "0"
        self.module["cells"][f"$release${kind}${self.count}"] = {
            "hide_name": 1, "type": f"${kind}", "parameters": parameters, "attributes": {},
            "port_directions": {k: ports[k] for k in connections}, "connections": connections,
        }
        return out

    def all_of(self, bits):
        result = bits[0]
        for b in bits[1:]:
            result = self.cell("and", [result, b])
        return result


def cell_number(name):
    digits = re.findall(r"\d+", name)
    return (int(digits[-1]) if digits else 0, name)


def prepare(args):
    # One input, step, clocks every flip-flop. A flip-flop of clk or ring_clk takes
    # that port as its enable, and one behind a clock gate also takes the gate's
    # GATE or SCE, which is what the latch lets through at the rising edge.
    design = json.load(open(args.input))
    module = top_module(design, args.top)
    cells = module["cells"]
    builder = Builder(module)

    # find the clock ports
    clock_bits = {}
    for name in CLOCKS:
        if name not in module["ports"]:
            fail(f"{args.top} has no port {name}")
        clock_bits[module["ports"][name]["bits"][0]] = name

    # read the clock gates
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            enable = builder.cell("or", [pins["GATE"][0], pins["SCE"][0]])
            gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
            del cells[name]

    # turn the SRAM boxes into ports
    boxes = 0
    for name, cell in list(cells.items()):
        if cell["type"] == args.box:
            boxes += 1
            for pin, bits in cell["connections"].items():
                direction = "output" if cell["port_directions"][pin] == "input" else "input"
                module["ports"][f"box:{name}:{pin}"] = {"direction": direction, "bits": bits}
            del cells[name]

    # cut the arithmetic that both releases share, so that the solver does not
    # have to prove two multipliers alike
    positions = {}
    for name, cell in cells.items():
        if cell["type"] in args.cut:
            where = cell["attributes"].get("src", "?").split("|")[0]
            file, _, place = where.rpartition(":")
            line, column = (place.split("-")[0].split(".") + ["0"])[:2]
            positions.setdefault(os.path.basename(file), set()).add((int(line), int(column)))
    ranks = {f: {p: i for i, p in enumerate(sorted(ps))} for f, ps in positions.items()}
    occurrences = {}
    cuts = 0
    for name in sorted((n for n, c in cells.items() if c["type"] in args.cut), key=cell_number):
        cell = cells[name]
        where = cell["attributes"].get("src", "?").split("|")[0]
        file, _, place = where.rpartition(":")
        line, column = (place.split("-")[0].split(".") + ["0"])[:2]
        file = os.path.basename(file)
        shape = "_".join(str(int(v, 2)) for k, v in sorted(cell["parameters"].items()))
        base = f"{cell['type'][1:]}_{file}_{ranks[file][(int(line), int(column))]}_{shape}"
        occurrences[base] = occurrences.get(base, -1) + 1
        key = f"{base}_{occurrences[base]}"
        for pin, bits in cell["connections"].items():
            direction = "output" if cell["port_directions"][pin] == "input" else "input"
            module["ports"][f"cut:{key}:{pin}"] = {"direction": direction, "bits": bits}
        del cells[name]
        cuts += 1

    # clock every flip-flop by step, with its clock port and gates as enables
    step = builder.bit()
    module["ports"]["step"] = {"direction": "input", "bits": [step]}
    q_bits = {}
    behind_gate = set()
    counts = {name: 0 for name in CLOCKS}
    gated = 0
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if not kind.startswith("$"):
            fail(f"cell {name} of type {kind} is left")
        if kind in SEQUENTIAL and kind not in FLOPS:
            fail(f"cell {name} of type {kind} has no rewrite")
        if kind not in FLOPS:
            continue
        parameters = cell["parameters"]
        if int(parameters["CLK_POLARITY"], 2) != 1:
            fail(f"flip-flop {name} takes a falling edge")
        clock = cell["connections"]["CLK"][0]
        terms = []
        gated_here = clock in gates
        while clock in gates:
            clock, enable = gates[clock]
            terms.append(enable)
            gated += 1
        if clock not in clock_bits:
            fail(f"flip-flop {name} has a clock that is no clock port")
        counts[clock_bits[clock]] += 1
        terms.insert(0, clock)
        if "EN" in cell["connections"]:
            enable = cell["connections"]["EN"][0]
            if int(parameters["EN_POLARITY"], 2) != 1:
                enable = builder.cell("not", [enable])
            terms.append(enable)
        cell["type"] = FLOPS[kind]
        cell["connections"]["CLK"] = [step]
        cell["connections"]["EN"] = [builder.all_of(terms)]
        cell["port_directions"]["EN"] = "input"
        parameters["EN_POLARITY"] = "1"
        for b in cell["connections"]["Q"]:
            q_bits[b] = name
        if gated_here:
            behind_gate.add(name)

    # refuse clocks that reach anything else
    for name, cell in cells.items():
        if name.startswith("$release$"):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and not (pin == "EN" and cell["type"] in FLOPS.values()):
                for b in bits:
                    if b in gates:
                        fail(f"{name}.{pin} reads a gated clock")
                    if b in clock_bits:
                        fail(f"{name}.{pin} reads the clock {clock_bits[b]}")

    # show each register under its own name, which the flip-flop's cell carries
    owners = {}
    for b, name in q_bits.items():
        if not name.startswith("$driver$"):
            fail(f"flip-flop {name} carries no register name")
        owners.setdefault(name[len("$driver$"):], []).append(b)
    registers = []
    gated_registers = []
    for name, bits in owners.items():
        net = module["netnames"].get(name)
        if net and sorted(net["bits"]) == sorted(bits):
            bits = net["bits"]
        elif len(set(q_bits[b] for b in bits)) > 1:
            fail(f"register {name} takes several flip-flops and has no net of its bits")
        else:
            bits = [b for b in cells[q_bits[bits[0]]]["connections"]["Q"]]
        module["ports"][f"q:{name}"] = {"direction": "output", "bits": bits}
        if any(q_bits[b] in behind_gate for b in bits):
            gated_registers.append(name)
        registers.append((name, len(bits)))

    design["modules"] = {args.name: module}
    json.dump(design, open(args.output, "w"))
    open(args.output + ".gated", "w").write("".join(f"{n}\n" for n in sorted(gated_registers)))
    print(f"miter: {args.name}: {sum(counts.values())} flip-flops ({counts['clk']} on clk, {counts['ring_clk']} on ring_clk, "
          f"{gated} behind clock gates), {boxes} boxes, {cuts} cells cut, {len(registers)} registers shown")


def read_hold_list(paths):
    rules = []
    for path, number, line in [(p, n, l) for p in paths for n, l in enumerate(open(p), 1)]:
        line = line.split("#")[0].split()
        if not line:
            continue
        if len(line) < 3 or line[0] not in ("gated", "follows"):
            fail(f"{path}:{number}: gated or follows, a register and its valid are wanted")
        pattern = r"(^|\.)" + re.escape(line[1]).replace(r"\*", "[^.]*") + "$"
        rules.append((line[0], re.compile(pattern), line[2:], f"{path}:{number}"))
    return rules


def escaped(name):
    return f"\\{name} "


def miter(args):
    # Both designs see the same inputs and box outputs, start with the same
    # register values, and must agree at the outputs after the reset, at the box
    # pins in every step and, as lemmas of the induction, in their registers.
    gold = json.load(open(args.gold))["modules"]["gold"]
    gate = json.load(open(args.gate))["modules"]["gate"]
    rules = read_hold_list(args.hold)

    def ports(module, direction):
        return {n: len(p["bits"]) for n, p in module["ports"].items() if p["direction"] == direction}

    inputs = ports(gold, "input")
    if inputs != ports(gate, "input"):
        fail("the designs' inputs differ: " + " ".join(sorted(set(inputs) ^ set(ports(gate, "input")))))
    gold_out = ports(gold, "output")
    gate_out = ports(gate, "output")
    outputs = {n: w for n, w in gold_out.items() if not n.startswith("q:")}
    if outputs != {n: w for n, w in gate_out.items() if not n.startswith("q:")}:
        fail("the designs' outputs or box pins differ")
    registers = {n[2:]: w for n, w in gold_out.items() if n.startswith("q:") and gate_out.get(n) == w}

    # A register that release 1.3 holds in parts, each part its own flip-flops
    # named name[msb:lsb] (a part behind a clock gate and a part on the free
    # clock), meets release 1.2's whole register part by part.
    gold_registers = {n[2:]: w for n, w in gold_out.items() if n.startswith("q:")}
    gate_registers = {n[2:]: w for n, w in gate_out.items() if n.startswith("q:")}
    parts = {}
    for name, w in gate_registers.items():
        found = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if found and found.group(1) in gold_registers and found.group(1) not in gate_registers:
            msb, lsb = int(found.group(2)), int(found.group(3))
            if msb - lsb + 1 != w:
                fail(f"register {name} has {w} bits")
            parts.setdefault(found.group(1), []).append((lsb, msb, name))
    gold_slice = {}
    for whole, pieces in sorted(parts.items()):
        bits = sorted(b for lsb, msb, _ in pieces for b in range(lsb, msb + 1))
        if bits != list(range(gold_registers[whole])):
            fail(f"the parts of {whole} in release 1.3 do not cover its {gold_registers[whole]} bits in release 1.2")
        for lsb, msb, name in pieces:
            registers[name] = msb - lsb + 1
            gold_slice[name] = f"{escaped('gold.q:' + whole)}[{msb}:{lsb}]"
    gold_wholes = {whole: gold_registers[whole] for whole in parts}

    def gold_q(name):
        return gold_slice.get(name, escaped("gold.q:" + name))

    # match the hold list to registers: a gated line holds a register that only
    # release 1.3 clocks through a gate, a follows line holds its register always
    gated = set(open(args.gate + ".gated").read().split()) - set(open(args.gold + ".gated").read().split())
    held = {}
    used = set()
    for name in registers:
        for kind, pattern, valids, where in rules:
            if pattern.search(name):
                used.add(where)
                if kind == "gated" and name not in gated:
                    break
                scope = name.rsplit(".", 1)[0]
                terms = []
                for valid in valids:
                    qualifier = f"{scope}.{valid}"
                    if qualifier not in registers:
                        fail(f"{where}: {qualifier} is no register of both designs")
                    terms.append(qualifier)
                held[name] = terms
                break
    for _, _, _, where in rules:
        if where not in used:
            fail(f"{where} matches no register")
    for name in sorted(gated & set(registers)):
        if name not in held:
            fail(f"{name} is clocked through a gate in release 1.3 alone, and no line of the hold list names its valid")

    # a cut cell of the candidate gives the golden's result on the same operands
    # and any result on others
    cut_in = sorted(n for n in inputs if n.startswith("cut:"))
    operands = {}
    for n in cut_in:
        key = n.rsplit(":", 1)[0] + ":"
        operands[n] = sorted(o for o in outputs if o.startswith(key))
        if not operands[n]:
            fail(f"cut {key} has no operands")

    def width(w):
        return f"[{w - 1}:0] " if w > 1 else ""

    lines = ["// generated by miter.py", "module miter ("]
    declarations = [f"  input {width(w)}{escaped(n)}" for n, w in sorted(inputs.items())]
    declarations += [f"  input {width(inputs[n])}{escaped('free:' + n)}" for n in cut_in]
    lines.append(",\n".join(declarations))
    lines.append(");")
    def side_registers(side):
        if side == "gate":
            return sorted(registers.items())
        return sorted([(r, w) for r, w in registers.items() if r not in gold_slice] + list(gold_wholes.items()))

    for side in ("gold", "gate"):
        for n, w in sorted(outputs.items()) + [(f"q:{r}", w) for r, w in side_registers(side)]:
            lines.append(f"  wire {width(w)}{escaped(side + '.' + n)};")
    for n in cut_in:
        same = " && ".join(f"{escaped('gold.' + o)} == {escaped('gate.' + o)}" for o in operands[n])
        lines.append(f"  wire {width(inputs[n])}{escaped('gate.' + n)} = {same} ? {escaped(n)} : {escaped('free:' + n)};")
    for side in ("gold", "gate"):
        connections = [f"    .{escaped(n)}({escaped(side + '.' + n if side == 'gate' and n in cut_in else n)})"
                       for n in sorted(inputs)]
        connections += [f"    .{escaped(n)}({escaped(side + '.' + n)})" for n in sorted(outputs)]
        connections += [f"    .{escaped('q:' + r)}({escaped(side + '.q:' + r)})" for r, _ in side_registers(side)]
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")

    lines += [
        "",
        f"  // count the reset steps",
        "  reg [7:0] age = 8'd0;",
        "  always @(posedge step) if (age != 8'hff) age <= age + 8'd1;",
        "",
        "  always @* begin",
        "    assume (scan_en == 1'b0);",
        f"    if (age < 8'd{args.reset_steps}) assume (rst_n == 1'b0 && ring_rst_n == 1'b0);",
    ]
    for r in sorted(registers):
        lines.append(f"    if ($initstate) assume ({gold_q(r)} == {escaped('gate.q:' + r)});")
    for n in sorted(outputs):
        if n.startswith("cut:"):
            continue
        if n.startswith("box:"):
            lines.append(f"    assert ({escaped('gold.' + n)} == {escaped('gate.' + n)});")
        else:
            lines.append(f"    if (age >= 8'd{args.reset_steps}) assert ({escaped('gold.' + n)} == {escaped('gate.' + n)});")
    lines.append("`ifdef LEMMAS")
    for r in sorted(registers):
        same = f"{gold_q(r)} == {escaped('gate.q:' + r)}"
        if r in held:
            valid = " || ".join(f"(|{escaped('gate.q:' + q)})" for q in held[r])
            lines.append(f"    if ({valid}) assert ({same});")
        else:
            lines.append(f"    assert ({same});")
    lines += ["`endif", "  end", "", "endmodule", ""]
    open(args.output, "w").write("\n".join(lines))
    print(f"miter: {len(outputs)} outputs and box pins, {len(cut_in)} cut results, {len(registers)} registers, "
          f"{len(gated & set(registers))} of them gated in release 1.3 alone, {len(held)} held by their valids, "
          f"{len(gold_wholes)} met in parts")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    p = commands.add_parser("prepare")
    p.add_argument("--input", required=True)
    p.add_argument("--top", required=True)
    p.add_argument("--name", required=True, choices=("gold", "gate"))
    p.add_argument("--box", default="RM_IHPSG13_1P_1024x64_c2_bm_bist")
    p.add_argument("--cut", action="append", default=[])
    p.add_argument("--output", required=True)
    m = commands.add_parser("miter")
    m.add_argument("--gold", required=True)
    m.add_argument("--gate", required=True)
    m.add_argument("--hold", required=True, action="append")
    m.add_argument("--reset-steps", type=int, default=4)
    m.add_argument("--output", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else miter(args)


if __name__ == "__main__":
    main()
