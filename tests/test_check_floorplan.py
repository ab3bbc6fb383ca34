import os
import subprocess
import sys

import pytest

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


# A top with four slices of the case abstract and the statistics SRAMs beneath them,
# SRAMs 0 and 2 at the east end of their slice with their pins to the west, 1 and 3 at
# the west end with their pins to the east, each read by one buffer in front of its pins.
def top_def(edge_um, orients=("N", "FN", "N", "FN")):
    units = 1000
    slice_width, channel, sram_width = 140.184, 9.936, 33.25
    die_width = 2 * edge_um + 4 * slice_width + 3 * channel
    die_height = 333.18
    components = []
    nets = []
    for index in range(4):
        x = edge_um + index * (slice_width + channel)
        components.append("    - u_slice%d epi_slice + FIXED ( %d 97200 ) N ;" % (index, round(x * units)))
        sram_x = x + slice_width - sram_width if index % 2 == 0 else x
        sram = "g_stats\\[%d\\].u_stats.u_sram.u_macro" % index
        components.append("    - %s fakeram7_256x256 + FIXED ( %d 0 ) %s ;" % (sram, round(sram_x * units), orients[index]))
        cell_x = sram_x - 10.0 if index % 2 == 0 else sram_x + sram_width + 10.0
        components.append("    - reader%d BUFx2_ASAP7_75t_R + PLACED ( %d 40500 ) N ;" % (index, round(cell_x * units)))
        nets.append("    - rd%d ( %s rd_out[0] ) ( reader%d A ) + USE SIGNAL ;" % (index, sram, index))
    return "\n".join([
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN epi_top ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( %d %d ) ;" % (round(die_width * units), round(die_height * units)),
        "COMPONENTS %d ;" % len(components),
        *components,
        "END COMPONENTS",
        "NETS %d ;" % len(nets),
        *nets,
        "END NETS",
        "END DESIGN",
        "",
    ])


def check_top(tmp_path, text):
    path = tmp_path / "top.def"
    path.write_text(text)
    code, lines = run_check("--level", "epi_top", "--def", str(path), "--lef", os.path.join(CASES, "floorplan_slice.lef"))
    return code, lines


def test_top_outline_and_sram_orientation_pass(tmp_path):
    _, lines = check_top(tmp_path, top_def(21.6))
    assert "aspect" not in failed(lines)
    assert "statistics SRAMs" not in failed(lines)
    assert any(line.startswith("PASS aspect: 633.744 x 333.180 um, 1.902:1") for line in lines)


# Edges of 2.16 um give 1.785:1, and edges of 60 um give 2.133:1.
@pytest.mark.parametrize("edge_um", [2.16, 60.0])
def test_top_outline_outside_aspect_fails(tmp_path, edge_um):
    code, lines = check_top(tmp_path, top_def(edge_um))
    assert code == 1
    assert "aspect" in failed(lines)
    assert "statistics SRAMs" not in failed(lines)


def test_statistics_sram_facing_away_fails(tmp_path):
    # SRAM 1 turned so that its pins face west, away from the buffer that reads it.
    code, lines = check_top(tmp_path, top_def(21.6, orients=("N", "N", "N", "FN")))
    assert code == 1
    assert failed(lines) & {"aspect", "statistics SRAMs"} == {"statistics SRAMs"}
    assert any("g_stats\\[1\\].u_stats.u_sram.u_macro pins face west" in line for line in lines)


def test_statistics_sram_on_its_side_fails(tmp_path):
    code, lines = check_top(tmp_path, top_def(21.6, orients=("N", "FN", "E", "FN")))
    assert code == 1
    assert "statistics SRAMs" in failed(lines)
    assert any("lies on its side" in line for line in lines)


def test_first_scan_input_edge():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_floorplan

    # Scan inputs 0 and 2 enter on the west edge beside slice 0; the others stay south.
    assert check_floorplan.expected_edge("epi_top", "scan_in[0]") == "west"
    assert check_floorplan.expected_edge("epi_top", "scan_in[2]") == "west"
    assert check_floorplan.expected_edge("epi_top", "scan_in[1]") == "south"
    assert check_floorplan.expected_edge("epi_top", "scan_in[3]") == "south"
    assert check_floorplan.expected_edge("epi_slice", "scan_in[0]") == "south"
