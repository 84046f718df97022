"""Scan shift check, its readers"""

import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))
from scan_shift import CheckError, chain_lengths, count_reset_flops, read_chains, read_modules  # noqa: E402

NETLIST = """module dcb_layer (clk, scan_in, scan_out);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;
 sg13g2_sdfrbpq_1 \\u_a.q[0]$_DFF_P_  (.Q(a0),
    .CLK(clk),
    .D(d0),
    .RESET_B(one),
    .SCD(scan_in[0]),
    .SCE(se));
 sg13g2_sdfrbpq_1 \\u_a.q[1]$_DFF_P_  (.Q(a1),
    .CLK(clk),
    .D(d1),
    .RESET_B(one),
    .SCD(a0),
    .SCE(se));
 sg13g2_sdfrbpq_2 flop_b (.Q(b0),
    .CLK(clk),
    .D(d2),
    .RESET_B(one),
    .SCD(scan_in[1]),
    .SCE(se));
 sg13g2_dllrq_1 scan_lockup_0 (.D(a1),
    .GATE_N(clk),
    .RESET_B(one),
    .Q(scan_out[0]));
endmodule
module pekan_dcb (clk);
 input clk;
 dcb_layer u_layer0 (.clk(clk));
 dcb_layer u_layer1 (.clk(clk));
 sg13g2_sdfrbpq_1 top_flop (.Q(t0),
    .CLK(clk),
    .D(d),
    .RESET_B(one),
    .SCD(x),
    .SCE(se));
endmodule
"""

CHAINS = """# chain, position, instance
0 0 u_a.q\\[0\\]$_DFF_P_
0 1 u_a.q\\[1\\]$_DFF_P_
0 2 scan_lockup_0
1 0 flop_b
"""


@pytest.fixture
def files(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(NETLIST)
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS)
    return tmp_path, netlist, chains


def test_lengths_count_flops_only(files):
    _, netlist, chains = files
    modules = read_modules([str(netlist)])
    assert chain_lengths(read_chains(str(chains)), modules["dcb_layer"], {}, "chains") == {0: 2, 1: 1}


def test_partition_expands_to_its_chain(files):
    tmp_path, netlist, chains = files
    top = tmp_path / "top.txt"
    top.write_text("0 0 top_flop\n0 1 u_layer0\n0 2 u_layer1\n1 0 u_layer0\n1 1 u_layer1\n")
    modules = read_modules([str(netlist)])
    partition = {"dcb_layer": chain_lengths(read_chains(str(chains)), modules["dcb_layer"], {}, "chains")}
    assert chain_lengths(read_chains(str(top)), modules["pekan_dcb"], partition, "top") == {0: 5, 1: 2}
    assert count_reset_flops(modules, "pekan_dcb") == 7


def test_unknown_instance_fails(files):
    tmp_path, netlist, _ = files
    chains = tmp_path / "bad.txt"
    chains.write_text("0 0 missing\n1 0 flop_b\n")
    with pytest.raises(CheckError, match="lacks"):
        chain_lengths(read_chains(str(chains)), read_modules([str(netlist)])["dcb_layer"], {}, "bad")


@pytest.mark.parametrize("text, message", [
    ("0 0 flop_b\n0 2 flop_b\n1 0 flop_b\n", "position 2"),
    ("0 0 flop_b\n2 0 flop_b\n", "without a gap"),
    ("# no chains\n", "without a gap"),
    ("0 zero flop_b\n1 0 flop_b\n", "unread line"),
])
def test_bad_chain_file_fails(tmp_path, text, message):
    chains = tmp_path / "bad.txt"
    chains.write_text(text)
    with pytest.raises(CheckError, match=message):
        read_chains(str(chains))


def test_broken_link_copy(files):
    tmp_path, netlist, chains = files
    output = tmp_path / "broken.v"
    script = os.path.join(os.path.dirname(__file__), "break_netlist.py")
    subprocess.run([sys.executable, script, "--netlist", str(netlist), "--chains", str(chains),
                    "--fault", "broken-link", "--output", str(output)], check=True)
    assert ".SCD(b0)" in output.read_text()
