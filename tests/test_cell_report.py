import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / 'tests' / 'cases'


@pytest.fixture(scope='module')
def dont_use(tmp_path_factory):
    path = tmp_path_factory.mktemp('cells') / 'dont_use.txt'
    subprocess.run([sys.executable, str(ROOT / 'scripts' / 'yield_list.py'), '--out', str(path)],
                   check=True, capture_output=True, text=True)
    return path


def report(dont_use, source, allow=''):
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'cell_report.py'),
                           '--dont-use', str(dont_use), '--allow', allow, str(source)],
                          capture_output=True, text=True)


def test_dont_use_list(dont_use):
    barred = set(dont_use.read_text().split())
    assert 'NAND2xp5_ASAP7_75t_R' in barred
    assert 'AO33x2_ASAP7_75t_R' in barred
    assert 'OA331x1_ASAP7_75t_L' in barred
    assert 'AOI333xp33_ASAP7_75t_R' in barred
    assert 'DFFHQNx1_ASAP7_75t_SL' in barred
    assert 'DHLx1_ASAP7_75t_SL' in barred
    assert 'ICGx1_ASAP7_75t_SL' in barred
    assert 'CKINVDCx10_ASAP7_75t_SL' in barred
    assert 'TIEHIx1_ASAP7_75t_R' not in barred
    assert 'NAND2x1p5_ASAP7_75t_R' not in barred
    assert 'AO221x1_ASAP7_75t_R' not in barred
    assert 'DFFHQNx1_ASAP7_75t_L' not in barred
    assert 'BUFx2_ASAP7_75t_SL' not in barred


def test_clean_netlist_passes(dont_use):
    result = report(dont_use, CASES / 'cell_report_good.v', allow='fakeram7_256x32')
    assert result.returncode == 0, result.stdout + result.stderr
    assert 'SLVT share 25.0%' in result.stdout
    assert 'allowed fakeram7_256x32 1' in result.stdout


def test_barred_and_foreign_cells_fail(dont_use):
    result = report(dont_use, CASES / 'cell_report_bad.v')
    assert result.returncode == 1
    assert "u_fractional NAND2xp5_ASAP7_75t_R on the don't-use list" in result.stdout
    assert "u_three_leg AO33x2_ASAP7_75t_R on the don't-use list" in result.stdout
    assert "u_slvt_flop DFFHQNx1_ASAP7_75t_SL on the don't-use list" in result.stdout
    assert 'u_unknown NOT_A_KIT_CELL outside the approved libraries' in result.stdout
    assert 'u_fine' not in result.stdout
    assert result.stdout.rstrip().endswith('FAIL')


def test_placed_design_fails_on_slvt_clock_gate(dont_use):
    result = report(dont_use, CASES / 'cell_report_bad.def')
    assert result.returncode == 1
    assert 'fill, decap and tap cells 2' in result.stdout
    assert "u_clock ICGx1_ASAP7_75t_SL on the don't-use list" in result.stdout


def test_slvt_buffer_in_the_clock_tree_fails(dont_use):
    result = report(dont_use, CASES / 'cell_report_clock.def')
    assert result.returncode == 1
    assert 'clkbuf_leaf BUFx4_ASAP7_75t_SL SLVT driving a clock net' in result.stdout
    assert 'clkbuf_root' not in result.stdout.split('instances outside')[1]
    assert 'u_data' not in result.stdout
