import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN = ROOT / "tests" / "scan"

NETLIST = """module epi_slice (clk, scan_in, scan_out);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;
 SDFHx1_ASAP7_75t_R \\first[0]$_DFF_P_  (.CLK(clk),
    .QN(a),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \\second[0]$_DFF_P_  (.CLK(clk),
    .QN(scan_out[0]),
    .D(d1),
    .SE(scan_en),
    .SI(a));
 SDFHx1_ASAP7_75t_R \\first[1]$_DFF_P_  (.CLK(clk),
    .QN(b),
    .D(d2),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \\second[1]$_DFF_P_  (.CLK(clk),
    .QN(scan_out[1]),
    .D(d3),
    .SE(scan_en),
    .SI(b));
endmodule
"""

CHAINS = "chain 0 2 first\\[0\\]$_DFF_P_ second\\[0\\]$_DFF_P_\nchain 1 2 first\\[1\\]$_DFF_P_ second\\[1\\]$_DFF_P_\n"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCAN / script), *map(str, arguments)], capture_output=True, text=True)


def test_top_chains_run_through_every_slice(tmp_path):
    top = tmp_path / "top.txt"
    top.write_text("chain 0 2 a b\nchain 1 1 c\nchain 2 3 d e f\n")
    piece = tmp_path / "slice.txt"
    piece.write_text("chain 0 1 x\nchain 1 2 y z\n")
    out = tmp_path / "lengths.txt"
    result = run("chain_lengths.py", "--chains", top, "--slice-chains", piece, "--out", out)
    assert result.returncode == 0, result.stderr
    assert out.read_text() == "0 6\n1 9\n2 3\n"


def test_chain_file_with_a_wrong_count_is_refused(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text("chain 0 3 a b\n")
    result = run("chain_lengths.py", "--chains", chains, "--out", tmp_path / "lengths.txt")
    assert result.returncode != 0
    assert "lists 2" in result.stderr


def test_unparsed_chain_line_is_refused(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text("chain 0 1 a\nscan chain 1\n")
    result = run("chain_lengths.py", "--chains", chains, "--out", tmp_path / "lengths.txt")
    assert result.returncode != 0
    assert "not a chain line" in result.stderr


def test_cut_ties_one_scan_input(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(NETLIST)
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS)
    case = tmp_path / "case.txt"
    case.write_text("cut 1 1\n")
    out = tmp_path / "bad.v"
    result = run("break_chain.py", "--netlist", netlist, "--chains", chains, "--case", case, "--out", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.count(".SI(1'b0)") == 1
    assert ".SI(b)" not in text


def test_swap_crosses_two_chains(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(NETLIST)
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS)
    case = tmp_path / "case.txt"
    case.write_text("swap 0 1 1\n")
    out = tmp_path / "bad.v"
    result = run("break_chain.py", "--netlist", netlist, "--chains", chains, "--case", case, "--out", out)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.index(".SI(b)") < text.index("\\first[1]")
    assert text.index(".SI(a)") > text.index("\\first[1]")


def test_case_beyond_the_chain_is_refused(tmp_path):
    netlist = tmp_path / "net.v"
    netlist.write_text(NETLIST)
    chains = tmp_path / "chains.txt"
    chains.write_text(CHAINS)
    case = tmp_path / "case.txt"
    case.write_text("cut 0 5\n")
    result = run("break_chain.py", "--netlist", netlist, "--chains", chains, "--case", case, "--out", tmp_path / "bad.v")
    assert result.returncode != 0


def test_committed_cases_parse():
    for case in sorted((ROOT / "tests" / "cases").glob("scan_*.txt")):
        words = case.read_text().split()
        assert (words[0] == "cut" and len(words) == 3) or (words[0] == "swap" and len(words) == 4), case
        assert all(word.isdigit() for word in words[1:]), case
