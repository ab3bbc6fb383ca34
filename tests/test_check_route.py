import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / 'scripts' / 'check_route.py'
GOOD = 'wns_ps 12.5\ntns_ps 0.0\nhold_wns_ps 3.1\nrouter_markers 0\nunrouted_nets 0\n'


def run(tmp_path, metrics, pending=''):
    (tmp_path / 'm.metrics').write_text(metrics)
    (tmp_path / 'pending').write_text(pending)
    return subprocess.run([sys.executable, str(SCRIPT), '--level', 'epi_slice', '--metrics', str(tmp_path / 'm.metrics'),
                           '--pending', str(tmp_path / 'pending')], capture_output=True, text=True)


def test_clean_layout_passes(tmp_path):
    assert run(tmp_path, GOOD).returncode == 0


def test_router_marker_fails(tmp_path):
    result = run(tmp_path, GOOD.replace('router_markers 0', 'router_markers 8'))
    assert result.returncode == 1
    assert 'FAIL epi_slice:route:router_markers' in result.stdout


def test_unrouted_net_fails(tmp_path):
    assert run(tmp_path, GOOD.replace('unrouted_nets 0', 'unrouted_nets 1')).returncode == 1


def test_negative_slack_fails_unless_listed(tmp_path):
    metrics = GOOD.replace('hold_wns_ps 3.1', 'hold_wns_ps -4.0')
    assert run(tmp_path, metrics).returncode == 1
    listed = run(tmp_path, metrics, 'route-epi_slice-hold  hold at FF into the SRAMs\n')
    assert listed.returncode == 0
    assert 'OPEN epi_slice:route:hold' in listed.stdout


def test_missing_figure_fails(tmp_path):
    assert run(tmp_path, GOOD.replace('unrouted_nets 0\n', '')).returncode == 1


def test_unparsed_line_fails(tmp_path):
    assert run(tmp_path, GOOD + 'garbage\n').returncode == 1


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), '--level', 'epi_top', '--metrics', str(tmp_path / 'none')],
                            capture_output=True, text=True)
    assert result.returncode == 1
