import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EQUIV = ROOT / "tests" / "equiv"

TOP = """module epi_top (clk,
    scan_in,
    scan_out);
 input clk;
 input [8:0] scan_in;
 output [8:0] scan_out;
 AND2x2_ASAP7_75t_R _1_ (.A(p),
    .B(q),
    .Y(r));
 AND2x2_ASAP7_75t_R _2_ (.A(r),
    .B(q),
    .Y(s));
 epi_slice u_slice0 (.clk(clk),
    .scan_in({t7,
    t6,
    t5,
    t4,
    t3,
    t2,
    t1,
    t0}),
    .scan_out(chain1));
endmodule
"""


def run(script, *arguments):
    return subprocess.run([sys.executable, str(EQUIV / script), *map(str, arguments)], capture_output=True, text=True)


def test_scan_outputs_become_wires(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(TOP)
    out = tmp_path / "copy.v"
    result = run("strip_scan.py", "--netlist", netlist, "--top", "epi_top", "--first-slice", "u_slice0", "--out", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "module epi_top (clk,\n    scan_in);" in text
    assert " wire [8:0] scan_out;" in text
    assert "output [8:0] scan_out" not in text
    assert ".scan_in(scan_in[7:0])" in text
    assert "t7" not in text


def test_netlist_without_scan_outputs_is_refused(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(TOP.replace("scan_out", "other"))
    result = run("strip_scan.py", "--netlist", netlist, "--top", "epi_top", "--out", tmp_path / "copy.v")
    assert result.returncode != 0


def test_one_gate_changes(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(TOP)
    case = tmp_path / "case.txt"
    case.write_text("AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R 1\n")
    out = tmp_path / "bad.v"
    result = run("change_gate.py", "--netlist", netlist, "--case", case, "--out", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert " AND2x2_ASAP7_75t_R _1_ " in text
    assert " OR2x2_ASAP7_75t_R _2_ " in text


def test_gate_beyond_the_netlist_is_refused(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(TOP)
    case = tmp_path / "case.txt"
    case.write_text("AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R 2\n")
    result = run("change_gate.py", "--netlist", netlist, "--case", case, "--out", tmp_path / "bad.v")
    assert result.returncode != 0
