import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


@pytest.fixture(scope="module")
def checks_dir(tmp_path_factory):
    return tmp_path_factory.mktemp("checks")


def run_latency(checks_dir, plusargs=""):
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", "tests/checks.mk", "latency",
         f"CHECKS_DIR={checks_dir}", f"LATENCY_PLUSARGS={plusargs}"],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    log = (checks_dir / "latency" / "sim.log").read_text()
    return result.returncode, log


def figure(log, name):
    match = re.search(rf"^FIGURE {name} (\d+)$", log, re.MULTILINE)
    assert match, f"no figure {name}"
    return int(match.group(1))


def summary(log):
    match = re.search(r"^(\d+) passed, (\d+) failed$", log, re.MULTILINE)
    assert match, "no summary line"
    return int(match.group(1)), int(match.group(2))


def test_layers_meet_both_bounds(checks_dir):
    code, log = run_latency(checks_dir)
    passed, failed = summary(log)
    assert code == 0
    assert failed == 0 and passed > 4000
    assert 14 <= figure(log, "port_to_staging_max_cycles") <= 15
    assert figure(log, "token_loop_max_cycles") <= 7


def test_tighter_staging_bound_fails(checks_dir):
    code, log = run_latency(checks_dir, "+max_latency=13")
    passed, failed = summary(log)
    assert code != 0
    assert failed > 0
    assert "cycles after the port register (bound 13)" in log


def test_tighter_loop_bound_fails(checks_dir):
    code, log = run_latency(checks_dir, "+max_loop=6")
    passed, failed = summary(log)
    assert code != 0
    assert failed > 0
    assert "token-scale loop of 7 cycles (bound 6)" in log
