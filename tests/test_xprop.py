import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_xprop(checks_dir, plusargs=""):
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "tests/checks.mk", "xprop",
         f"CHECKS_DIR={checks_dir}", f"XPROP_PLUSARGS={plusargs}"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = (checks_dir / "xprop" / "sim.log").read_text()
    match = re.search(r"^(\d+) passed, (\d+) failed$", log, re.MULTILINE)
    assert match, "no summary line"
    return result.returncode, int(match.group(1)), int(match.group(2)), log


def test_outputs_known_once_reset_acts(tmp_path):
    code, passed, failed, log = run_xprop(tmp_path)
    assert code == 0
    assert failed == 0 and passed > 200
    assert "clk outputs:" in log and "reg_clk outputs:" in log


def test_check_during_reset_fails(tmp_path):
    code, passed, failed, log = run_xprop(tmp_path, "+early")
    assert code != 0
    assert failed > 0
    assert re.search(r"^FAIL clk edge 5:.* north_credit", log, re.MULTILINE)
