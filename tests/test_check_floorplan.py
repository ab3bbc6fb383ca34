import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.splitlines()


def failed(lines):
    return {line.split(":")[0][len("FAIL "):] for line in lines if line.startswith("FAIL ")}


def test_bad_slice_fails():
    code, lines = run_check("--level", "epi_slice", "--def", os.path.join(CASES, "floorplan_bad_slice.def"))
    assert code == 1
    assert {"utilization", "pin sides", "scan chains"} <= failed(lines)
    assert "PASS macro orientation: 0 SRAMs whose pins do not face the lane logic" in lines
    assert "PASS macro columns: 4 columns" in lines


def test_bad_top_fails():
    code, lines = run_check("--level", "epi_top", "--def", os.path.join(CASES, "floorplan_bad_top.def"),
                            "--lef", os.path.join(CASES, "floorplan_slice.lef"))
    assert code == 1
    assert {"channels", "reserved M7 blockages", "reserved M7 tracks"} <= failed(lines)
    assert "PASS north strip: 4.86 um between the slices and the north edge" in lines


def test_missing_def_fails():
    code, lines = run_check("--level", "epi_slice", "--def", os.path.join(CASES, "floorplan_none.def"))
    assert code == 1
    assert "def" in failed(lines)
