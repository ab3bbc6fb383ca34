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


def test_routed_wires_on_reserved_tracks(tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_floorplan

    # A patch and an M6-M7 via on the first reserved track count; an M1-M2 via there does not.
    text = """VERSION 5.8 ;
DESIGN epi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 16 DO 150 STEP 64 LAYER M7 ;
NETS 2 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 144 500 ) ( 900 * )
      NEW M1 ( 144 500 ) VIA12
      NEW M2 ( 900 500 ) RECT ( -10 -9 10 9 ) ;
    - b ( PIN b ) + USE SIGNAL
      + ROUTED M6 ( 144 700 ) ( 900 * )
      NEW M6 ( 144 700 ) VIA67
      NEW M7 ( 336 700 ) RECT ( -16 -20 16 20 ) ;
END NETS
END DESIGN
"""
    path = tmp_path / "routed.def"
    path.write_text(text)

    class Report:
        def __init__(self):
            self.results = {}

        def result(self, name, passed, detail):
            self.results[name] = (passed, detail)

    report = Report()
    check_floorplan.check_reserved_tracks(report, check_floorplan.Def(str(path)))
    passed, detail = report.results["reserved M7 tracks"]
    assert not passed
    assert detail.startswith("2 shapes")
