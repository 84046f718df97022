"""Layout log check on made-up logs"""

import subprocess
import sys
from pathlib import Path

import pytest

CHECK = Path(__file__).with_name("check_log.py")
CLEAN = "[INFO GPL-0001] placement started\n[INFO DRT-0199]   Number of violations = 0.\n"


def run(tmp_path, text):
    log = tmp_path / "stage.log"
    log.write_text(text)
    return subprocess.run([sys.executable, str(CHECK), str(log)], capture_output=True, text=True)


def test_clean_log_passes(tmp_path):
    result = run(tmp_path, CLEAN)
    assert result.returncode == 0
    assert "clean" in result.stdout


@pytest.mark.parametrize("line, meaning", [
    ("[WARNING STA-0349] pin 'u_x/A' not found.", "a constraint names nothing"),
    ("[WARNING STA-0363] net 'n1' not found.", "a constraint names nothing"),
    ("[WARNING STA-0471] set_false_path -from has no effect.", "an exception does nothing"),
    ("[WARNING STA-0101] there is no library cell 'sg13g2_lgcp_1'.", "a command names a cell that no library holds"),
    ("[ERROR GRT-0118] routing congestion too high.", "a step failed"),
    ("[WARNING PSM-0039] unconnected supply pin on u_sram/VDD!.", "an unconnected supply pin"),
    ("[WARNING DPL-0004] cell u_x is not legally placed.", "an illegal placement"),
    ("[WARNING DRT-9953] Not marked, though sign-off can fail a finished layout for them: 4 open(s), dead end(s) "
     "or other faults of wiring (check_wiring).", "an open or dead end in the wiring"),
])
def test_each_failure_fails(tmp_path, line, meaning):
    result = run(tmp_path, CLEAN + line + "\n")
    assert result.returncode != 0
    assert meaning in result.stdout


def test_empty_log_fails(tmp_path):
    assert run(tmp_path, "").returncode != 0


def test_missing_log_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), str(tmp_path / "none.log")], capture_output=True, text=True)
    assert result.returncode != 0
