"""Flat timing and skew summary, its verdicts"""

import os
import subprocess
import sys

import pytest

SUMMARY = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "flat", "summary.py")
EDGES = ["u_layer0 west", "u_layer1 west", "u_layer2 west", "u_layer3 west", "u_layer3 east"]
BUSES = ["chain", "video", "setup", "ring", "scan", "control"]
GROUPS = ["u_layer0", "u_layer1", "u_layer2", "u_layer3", "top"]
CHECKS = {"slow": ["setup", "hold"], "fast": ["hold"]}


def write_sessions(folder, slack=0.5, means=None, slack_of=None):
    """Four sessions that pass, with one slack and the clock means given

    slack_of maps (mode, corner, check) to a slack of its own for that check.
    """
    means = means or {group: 1.0 for group in GROUPS}
    slack_of = slack_of or {}
    (folder / "parasitics.txt").write_text("parasitics: test\n")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            session = folder / f"{mode}_{corner}"
            session.mkdir()
            summary = []
            rows = []
            for check in CHECKS[corner]:
                value = slack_of.get((mode, corner, check), slack)
                summary.append(f"{mode}\t{corner}\t{check}\t{value}\t{value}\t0.0\t0\t0")
                for edge in EDGES:
                    for bus in BUSES:
                        if bus == "control" and edge.endswith("east"):
                            continue
                        rows.append(f"{mode}\t{corner}\t{check}\t{edge}\t{bus}\t{value}\ta/Q\tb/D")
            (session / "summary.tsv").write_text("\n".join(summary) + "\n")
            (session / "edges.tsv").write_text("\n".join(rows) + "\n")
            if mode == "func":
                arrivals = []
                for clock in ("clk", "ring_clk"):
                    for group, mean in means.items():
                        for offset in (-0.02, 0.02):
                            arrivals.append(f"{mode}\t{corner}\t{clock}\t{group}\t{group}/f/CLK\t{mean + offset}")
                (session / "clock_arrivals.tsv").write_text("\n".join(arrivals) + "\n")


def run(folder, check, *extra):
    result = subprocess.run([sys.executable, SUMMARY, str(folder), "--check", check,
                             "--report", str(folder / f"{check}.rpt"), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.mark.parametrize("check", ["timing", "skew"])
def test_clean_sessions_pass(tmp_path, check):
    write_sessions(tmp_path)
    status, output = run(tmp_path, check)
    assert status == 0, output
    assert f"{check}: PASS" in output


def test_negative_slack_fails(tmp_path):
    write_sessions(tmp_path, slack=-0.01)
    status, output = run(tmp_path, "timing")
    assert status == 1
    assert "misses by 0.010 ns" in output


def test_slow_hold_miss_fails(tmp_path):
    write_sessions(tmp_path, slack_of={("func", "slow", "hold"): -0.02})
    status, output = run(tmp_path, "timing")
    assert status == 1, output
    assert "func slow hold misses by 0.020 ns" in output
    assert "u_layer1 west video func slow hold: -0.020 ns" in output
    assert "func slow setup misses" not in output


def test_slow_session_without_hold_fails(tmp_path):
    write_sessions(tmp_path)
    summary = tmp_path / "shift_slow" / "summary.tsv"
    summary.write_text(summary.read_text().splitlines()[0] + "\n")
    status, output = run(tmp_path, "timing")
    assert status == 1
    assert "cannot judge: no hold row" in output


def test_skew_over_limit_fails(tmp_path):
    write_sessions(tmp_path, means={"u_layer0": 1.0, "u_layer1": 1.0, "u_layer2": 1.11, "u_layer3": 1.0, "top": 1.0})
    status, output = run(tmp_path, "skew")
    assert status == 1
    assert "u_layer1 against u_layer2 is 110 ps" in output


def test_missing_path_fails(tmp_path):
    write_sessions(tmp_path)
    edges = tmp_path / "func_slow" / "edges.tsv"
    edges.write_text(edges.read_text().replace("chain\t0.5\ta/Q\tb/D", "chain\tnone\t-\t-"))
    status, output = run(tmp_path, "timing")
    assert status == 1
    assert "no timed path" in output


def test_missing_session_fails(tmp_path):
    write_sessions(tmp_path)
    os.remove(tmp_path / "shift_fast" / "summary.tsv")
    status, output = run(tmp_path, "timing")
    assert status == 1
    assert "cannot judge" in output


def test_unread_line_fails(tmp_path):
    write_sessions(tmp_path)
    (tmp_path / "func_fast" / "clock_arrivals.tsv").write_text("garbage\n")
    status, output = run(tmp_path, "skew")
    assert status == 1
    assert "unread line" in output
