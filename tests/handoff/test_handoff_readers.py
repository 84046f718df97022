"""Hand-off check and integration tables on made-up folders"""

import hashlib
import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "handoff"))
import check  # noqa: E402
import integration_tables as tables  # noqa: E402

CHAINS = 10
RING_CHAINS = 2


def write_folder(folder, partition_chains=CHAINS):
    """A top with two partitions and ten scan chains, chains 0 and 1 on ring_clk"""
    for name in ("scan", "sdc", "netlist"):
        (folder / name).mkdir()
    (folder / "netlist" / "top.v").write_text(
        "module top ();\n  part u_part0 (.clk(clk));\n  part u_part1 (.clk(clk));\nendmodule\n")
    top = ["# chain, position, instance"]
    part = ["# chain, position, instance"]
    for chain in range(CHAINS):
        names = [f"west_{chain}_{index}" for index in range(3)] + ["u_part0", "u_part1", f"east_{chain}", f"scan_lockup_{chain}"]
        top += [f"{chain} {position} {name}" for position, name in enumerate(names)]
        if chain < partition_chains:
            inner = [f"flop_{chain}_{index}" for index in range(chain + 1)] + [f"scan_lockup_{chain}"]
            part += [f"{chain} {position} {name}" for position, name in enumerate(inner)]
    (folder / "scan" / "top_chains.txt").write_text("\n".join(top) + "\n")
    (folder / "scan" / "part_chains.txt").write_text("\n".join(part) + "\n")

    lines = []
    for chain in range(CHAINS):
        clock = "ring_clk" if chain < RING_CHAINS else "clk"
        for port, command in ((f"scan_in[{chain}]", "set_input_delay"), (f"scan_out[{chain}]", "set_output_delay")):
            for side, value in (("min", "0.0"), ("max", "16.0")):
                lines.append(f"{command} {value} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                             f"-reference_pin [get_pins {{r/CLK}}] [get_ports {{{port}}}]")
    lines.append("set_false_path -setup\\\n    -to [get_ports {scan_out[9]}]")
    for mode in ("shift", "func"):
        (folder / "sdc" / f"top_{mode}_slow.sdc").write_text("\n".join(lines) + "\n")


def test_ten_chains(tmp_path):
    write_folder(tmp_path)
    _, clocks, _ = tables.read_sdc(tmp_path / "sdc" / "top_shift_slow.sdc")
    text, longest, count = tables.scan_rows(tmp_path, "top", ["part"], clocks)
    assert count == CHAINS
    assert longest == 3 + 2 * CHAINS + 1
    assert "``u_part0`` 10" in text
    rows = [line for line in text.splitlines() if line[:1].isdigit()]
    assert [row.split()[1] for row in rows] == ["ring_clk"] * RING_CHAINS + ["clk"] * (CHAINS - RING_CHAINS)
    assert all(row.split()[6] == "3" for row in rows)


def test_budget_groups_follow_the_clocks(tmp_path):
    write_folder(tmp_path)
    pins = {f"scan_{kind}[{chain}]": {"use": "SIGNAL", "direction": "INPUT" if kind == "in" else "OUTPUT", "shapes": []}
            for chain in range(CHAINS) for kind in ("in", "out")}
    text = tables.budget_rows(tmp_path, "top", ["func", "shift"], pins)
    assert "``scan_in[0:1]``" in text and "``scan_in[2:9]``" in text
    assert "``scan_out[2:8]``" in text and "``scan_out[9]``" in text
    assert "no setup check" in text


def test_missing_partition_chain_fails(tmp_path):
    write_folder(tmp_path, partition_chains=CHAINS - 1)
    _, clocks, _ = tables.read_sdc(tmp_path / "sdc" / "top_shift_slow.sdc")
    with pytest.raises(SystemExit):
        tables.scan_rows(tmp_path, "top", ["part"], clocks)


def write_spares(folder, level, clusters):
    """A DEF with two spare cells and a tie cell in each cluster, clusters in a row 100 um apart"""
    (folder / "def").mkdir(exist_ok=True)
    lines = ["UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {3 * clusters + 1} ;",
             "    - u_logic sg13g2_nand2_1 + PLACED ( 5000 5000 ) N ;"]
    for cluster in range(clusters):
        x = 100000 * cluster
        lines += [f"    - spare{cluster}_inv_1 sg13g2_inv_1 + PLACED ( {x} 20000 ) N ;",
                  f"    - spare{cluster}_mux2_1 sg13g2_mux2_1 + PLACED ( {x + 2000} 23780 ) FS ;",
                  f"    - spare{cluster}_tielow_0 sg13g2_tielo + PLACED ( {x + 4000} 20000 ) N ;"]
    lines.append("END COMPONENTS")
    (folder / "def" / f"{level}.def").write_text("\n".join(lines) + "\n")


def test_spare_clusters(tmp_path):
    write_spares(tmp_path, "top", 3)
    write_spares(tmp_path, "part", 2)
    text = tables.spare_rows(tmp_path, ["top", "part"])
    rows = [line.split(None, 2) for line in text.splitlines() if line.startswith("``")]
    assert rows[0] == ["``top``", "3", "inv_1, mux2_1               6"]
    assert rows[2] == ["``top``", "22", "3        1, 101, 201"]
    assert "tielo" not in text and "nand2" not in text


def test_level_without_spares_fails(tmp_path):
    write_spares(tmp_path, "top", 0)
    with pytest.raises(SystemExit):
        tables.spare_rows(tmp_path, ["top"])


def test_spares_used_by_a_patch(tmp_path):
    write_spares(tmp_path, "top", 3)
    write_spares(tmp_path, "part", 2)
    (tmp_path / "eco").mkdir()
    (tmp_path / "eco" / "part_patch.txt").write_text("# patch\nspare1_mux2_1 A0 net_a\nspare1_mux2_1 X net_b\nu_logic A net_b\n")
    text = tables.spare_rows(tmp_path, ["top", "part"])
    rows = [line.split() for line in text.splitlines() if line.startswith("``")]
    assert rows[-1] == ["``part``", "1", "101,", "22", "mux2_1", "1"]
    assert len([row for row in rows if row[0] == "``top``"]) == 2


def test_patch_of_an_unknown_spare_fails(tmp_path):
    write_spares(tmp_path, "part", 2)
    (tmp_path / "eco").mkdir()
    (tmp_path / "eco" / "part_patch.txt").write_text("spare7_mux2_1 A0 net_a\n")
    with pytest.raises(SystemExit):
        tables.spare_rows(tmp_path, ["part"])


def test_ranges():
    assert tables.ranges([0, 1, 2, 5, 7, 8]) == "0:2,5,7:8"
    assert tables.group_label(["layer0_tdata[0]", "layer0_tdata[1]", "layer1_tdata[0]", "layer1_tdata[1]"]) \
        == "``layer<n>_tdata[0:1]`` (n = 0 to 1)"


def write_manifest(folder):
    (folder / "a.txt").write_text("a\n")
    (folder / "b.txt").write_text("b\n")
    rows = [f"{hashlib.sha256((folder / name).read_bytes()).hexdigest()}  {name}" for name in ("a.txt", "b.txt")]
    (folder / "MANIFEST").write_text("\n".join(rows) + "\n")


def test_manifest_complete(tmp_path):
    write_manifest(tmp_path)
    assert check.check_manifest(tmp_path) == []


def test_manifest_missing_and_changed(tmp_path):
    write_manifest(tmp_path)
    (tmp_path / "a.txt").unlink()
    (tmp_path / "b.txt").write_text("changed\n")
    faults = check.check_manifest(tmp_path)
    assert faults == ["a.txt is listed in MANIFEST but missing", "b.txt differs from its MANIFEST checksum"]


def test_check_fails_without_reference(tmp_path, monkeypatch, capsys):
    write_manifest(tmp_path)
    monkeypatch.setattr(sys, "argv", ["check.py", "--folder", str(tmp_path), "--log-dir", str(tmp_path / "logs")])
    with pytest.raises(SystemExit) as stop:
        check.main()
    assert stop.value.code == 1
    assert "no sign-off reference" in capsys.readouterr().out


def test_check_fails_when_the_timer_fails(tmp_path, monkeypatch, capsys):
    write_manifest(tmp_path)
    (tmp_path / "reference").mkdir()
    (tmp_path / "sdc").mkdir()
    for corner in ("slow", "fast"):
        (tmp_path / "sdc" / f"top_func_{corner}.sdc").write_text("")
    slack = {f"func/{corner}": {"setup_ns": 1.0, "hold_ns": 0.1} for corner in ("slow", "fast")}
    (tmp_path / "reference" / "top.json").write_text(json.dumps({"level": "top", "slack": slack}))
    monkeypatch.setattr(sys, "argv", ["check.py", "--folder", str(tmp_path), "--sta", "false",
                                      "--log-dir", str(tmp_path / "logs")])
    with pytest.raises(SystemExit) as stop:
        check.main()
    assert stop.value.code == 1
    assert "0 passed, 2 failed" in capsys.readouterr().out
