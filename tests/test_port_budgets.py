# Top port budgets against the interface specification

import fnmatch
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
SPEC = ROOT / "doc" / "interface.rst"
SDC = ROOT / "constraints" / "pekan_dcb_ports.sdc"

# Clock and reset rows give a period or a bound, not an external delay
NOT_DELAYS = {"clk", "ring_clk", "rst_n", "ring_rst_n"}


def spec_budgets(text):
    """External delay of each top port, from the Top ports table."""
    section = text.split("\nTop ports\n", 1)[1]
    lines = section.splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    assert len(rules) >= 3, "the Top ports table was not found"
    columns = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    budgets = {}
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.startswith("``"):
            continue
        name = re.match(r"``([^`]+)``", line).group(1)
        timing = line[columns[4]:].strip()
        if name in NOT_DELAYS:
            continue
        found = re.match(r"(\d+(?:\.\d+)?) ns\b", timing)
        assert found, f"{name}: unread timing '{timing}'"
        ports = [name.replace("<n>", str(n)) for n in range(4)] if "<n>" in name else [name]
        for port in ports:
            budgets[port] = float(found.group(1))
    return budgets


def sdc_budgets(text):
    """Largest -max input or output delay that the SDC gives each port pattern."""
    variables = {}
    delays = []
    for line in text.splitlines():
        line = line.strip()
        assigned = re.fullmatch(r"set (\w+) \[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]", line)
        if assigned:
            variables[assigned.group(1)] = (assigned.group(2) or assigned.group(3)).split()
            continue
        delay = re.match(r"set_(input|output)_delay .*-max (\S+) (.+)$", line)
        if not delay:
            continue
        target = delay.group(3)
        if target.startswith("$"):
            patterns = variables[target[1:]]
        else:
            listed = re.fullmatch(r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]", target)
            assert listed, f"unread delay target '{target}'"
            patterns = (listed.group(1) or listed.group(2)).split()
        delays.append((patterns, float(delay.group(2))))
    return delays


def matches(port, pattern):
    return fnmatch.fnmatchcase(port, pattern.split("[", 1)[0])


def test_reader_finds_every_port():
    budgets = spec_budgets(SPEC.read_text())
    assert budgets["scan_en"] and budgets["layer3_tdata"] and budgets["ring_out_frame"]


def test_sdc_gives_the_documented_budgets():
    budgets = spec_budgets(SPEC.read_text())
    delays = sdc_budgets(SDC.read_text())
    problems = []
    for port, budget in sorted(budgets.items()):
        given = sorted({value for patterns, value in delays if any(matches(port, p) for p in patterns)})
        print(f"port-budgets: {port} {budget} ns in the specification, {given} ns in the constraints")
        if given != [budget]:
            problems.append(f"{port}: {budget} ns in the specification, {given} ns in the constraints")
    assert not problems, "\n".join(problems)
