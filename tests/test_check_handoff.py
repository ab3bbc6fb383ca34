import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / 'scripts' / 'check_handoff.py'
NETGEN_SCRIPT = ROOT / 'flow' / 'lib' / 'handoff_lvs.tcl'
LEVEL = 'epi_top'
PORTS = [('clk', 'input'), ('reg_clk', 'input'), ('data[0]', 'input'), ('data[1]', 'input'), ('ready', 'output')]

NETLIST = '''module epi_top (clk, reg_clk, data, ready);
 input clk;
 input reg_clk;
 output ready;
 input [1:0] data;
 BUFx2_ASAP7_75t_R u_buffer (.A(clk), .Y(ready));
endmodule
'''

LVS_NETLIST = NETLIST.replace('(clk, reg_clk, data, ready);', '(clk, reg_clk, data, ready, VDD, VSS);').replace(
    ' input [1:0] data;', ' input [1:0] data;\n inout VDD;\n inout VSS;')

CDL = '''.SUBCKT BUFx2_ASAP7_75t_R A VDD VSS Y
MM0 Y A VSS VSS nmos_rvt w=81.0n l=20n nfin=3
MM1 Y A VDD VDD pmos_rvt w=81.0n l=20n nfin=3
.ENDS
'''


def netgen_log(pins=None, placeholders=('fakeram7_256x256',), load=(), instances=1, end=True):
    pins = [name for name, _ in PORTS] + ['VDD', 'VSS'] if pins is None else pins
    lines = ['Netgen 1.5.321 compiled on Thu Jan  1 00:00:01 UTC 1970',
             "Warning: netgen command 'format' use fully-qualified name '::netgen::format'",
             'Warning:  A case-insensitive file has been read and so the\tverilog file must be treated '
             'case-insensitive to match.']
    lines += list(load)
    lines += ['Creating placeholder cell definition for module %s.' % name for name in placeholders]
    lines += ['pins of epi_top'] + pins + ['Cell epi_top contains %d ports.' % len(pins)]
    lines += ['instances of epi_top', "Circuit: 'epi_top'", 'Circuit epi_top contains %d device instances.' % instances,
              '  Class: BUFx2_ASAP7_75t_R     instances:   1', 'Circuit contains 6 nets, and 1 disconnected pins.',
              'Cell epi_top (0) disconnected node: data[1]']
    if end:
        lines.append('end of epi_top')
    return '\n'.join(lines) + '\n'


# M7 tracks every 0.064 um from x = 0.016 on a 1.0 um die; tracks 2, 5, 8, 11 and 14 are reserved.
DEF = '''VERSION 5.8 ;
DESIGN epi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 2000 ) ;
TRACKS X 16 DO 15 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
- n1
  + ROUTED M7 ( 400 100 ) ( 400 900 ) ;
END NETS
END DESIGN
'''
RESERVED = [0.144, 0.336, 0.528, 0.720, 0.912]


def m7_strips(reserved=RESERVED, reach=0.048):
    left, rects = 0.0, []
    for x in reserved:
        if x - reach > left:
            rects.append((left, 0.0, x - reach, 2.0))
        left = x + reach
    rects.append((left, 0.0, 1.0, 2.0))
    return rects


def lef(pins=PORTS, directions=None, strips=None):
    directions = directions or {}
    lines = ['VERSION 5.8 ;', 'MACRO epi_top', '  CLASS BLOCK ;', '  SIZE 1 BY 2 ;']
    for name, direction in pins:
        lines += ['  PIN %s' % name, '    DIRECTION %s ;' % directions.get(name, direction).upper(), '    USE SIGNAL ;',
                  '    PORT', '      LAYER M4 ;', '        RECT 0 0.1 0.05 0.12 ;', '    END', '  END %s' % name]
    for name, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        lines += ['  PIN %s' % name, '    DIRECTION INOUT ;', '    USE %s ;' % use, '    PORT', '      LAYER M6 ;',
                  '        RECT 0 1 1 1.1 ;', '    END', '  END %s' % name]
    lines += ['  OBS', '    LAYER M5 ;', '     RECT 0 0 1 2 ;', '    LAYER M7 ;']
    lines += ['     RECT %.3f %.3f %.3f %.3f ;' % box for box in (m7_strips() if strips is None else strips)]
    lines += ['  END', 'END epi_top', 'END LIBRARY']
    return '\n'.join(lines) + '\n'


def liberty(corner, delay, pins=PORTS):
    lines = ['library (epi_top_%s) {' % corner, '  cell ("epi_top") {', '    pg_pin("VDD") {', '    }',
             '    pg_pin("VSS") {', '    }']
    for name, direction in pins:
        lines += ['    pin("%s") {' % name, '      direction : %s;' % direction]
        if direction == 'output':
            lines += ['      timing() {', '        related_pin : "clk";', '        timing_type : rising_edge;',
                      '        cell_rise(delay_template) {', '          values("%.1f, %.1f");' % (delay, delay * 1.5),
                      '        }', '      }']
        lines += ['    }']
    lines += ['  }', '}']
    return '\n'.join(lines) + '\n'


def gds(path, labels, block_layout=True):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(LEVEL)
    metal = layout.layer(40, 0)
    top.shapes(metal).insert(kdb.Box(0, 0, 1000, 2000))
    block = layout.create_cell('epi_slice')
    block.shapes(metal).insert(kdb.Box(0, 0, 100, 100))
    if block_layout:
        cell = layout.create_cell('INVx1_ASAP7_75t_R')
        cell.shapes(metal).insert(kdb.Box(0, 0, 10, 10))
        block.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans()))
    top.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(100, 100)))
    text = layout.layer(40, 2)
    for label in labels:
        top.shapes(text).insert(kdb.Text(label, kdb.Trans(10, 10)))
    layout.write(str(path))


def views(tmp_path, labels=None, block_layout=True, **changes):
    files = {
        'netlist': NETLIST,
        'lvs': LVS_NETLIST,
        'lef': lef(),
        'router': 'size 1.0 2.0\n' + ''.join('pin %s %s signal\n' % port for port in PORTS)
                  + 'pin VDD inout power\npin VSS inout ground\n' + ''.join('connected %s\n' % name for name, _ in PORTS),
        'timer': ''.join('pin %s %s connected\n' % port for port in PORTS),
        'netgen': netgen_log(),
        'def': DEF,
        'SS': liberty('SS', 300.0),
        'TT': liberty('TT', 200.0),
        'FF': liberty('FF', 150.0),
    }
    files.update(changes)
    paths = {}
    for key, text in files.items():
        name = {'SS': 'epi_top_SS.lib', 'TT': 'epi_top_TT.lib', 'FF': 'epi_top_FF.lib'}.get(key, key + '.txt')
        paths[key] = tmp_path / name
        paths[key].write_text(text)
    paths['gds'] = tmp_path / 'epi_top.gds'
    gds(paths['gds'], labels or [name for name, _ in PORTS] + ['VDD', 'VSS'], block_layout)
    return paths


def run(paths, *extra):
    command = [sys.executable, str(SCRIPT), '--level', LEVEL, '--netlist', str(paths['netlist']),
               '--lvs-netlist', str(paths['lvs']), '--lef', str(paths['lef']),
               '--router', str(paths['router']), '--gds', str(paths['gds']),
               '--netgen', str(paths['netgen']), '--black-box', 'fakeram7_256x256']
    for corner in ('SS', 'TT', 'FF'):
        command += ['--lib', str(paths[corner]), '--timer', str(paths['timer'])]
    return subprocess.run(command + list(extra), capture_output=True, text=True)


@pytest.fixture(autouse=True)
def needs_klayout():
    pytest.importorskip('klayout.db')


def test_clean_views_pass(tmp_path):
    paths = views(tmp_path)
    result = run(paths, '--def', str(paths['def']), '--reserved-tracks', '--gds-block', 'epi_slice')
    assert result.returncode == 0, result.stdout
    assert '0 failed' in result.stdout


def test_abstract_missing_a_pin_fails(tmp_path):
    result = run(views(tmp_path, lef=lef(pins=PORTS[:-1])))
    assert result.returncode == 1
    assert 'FAIL abstract pins' in result.stdout
    assert 'ready' in result.stdout


def test_abstract_pin_direction_fails(tmp_path):
    result = run(views(tmp_path, lef=lef(directions={'ready': 'input'})))
    assert result.returncode == 1
    assert 'another direction (ready)' in result.stdout


def test_timing_view_missing_a_pin_fails(tmp_path):
    result = run(views(tmp_path, TT=liberty('TT', 200.0, pins=PORTS[1:])))
    assert result.returncode == 1
    assert 'FAIL timing view epi_top_TT.lib' in result.stdout


def test_fast_view_with_slow_clock_to_output_fails(tmp_path):
    result = run(views(tmp_path, FF=liberty('FF', 300.0)))
    assert result.returncode == 1
    assert 'FAIL timing view corners' in result.stdout


def test_pin_the_router_did_not_link_fails(tmp_path):
    paths = views(tmp_path)
    paths['router'].write_text(paths['router'].read_text().replace('connected data[1]\n', ''))
    result = run(paths)
    assert result.returncode == 1
    assert 'FAIL router: pins linked' in result.stdout


def test_pin_the_timer_left_open_fails(tmp_path):
    paths = views(tmp_path)
    paths['timer'].write_text(paths['timer'].read_text().replace('ready output connected', 'ready output open'))
    assert run(paths).returncode == 1


def test_layout_without_a_label_fails(tmp_path):
    result = run(views(tmp_path, labels=['clk', 'data[0]', 'ready', 'VDD', 'VSS']))
    assert result.returncode == 1
    assert 'FAIL layout labels' in result.stdout


def test_block_abstract_in_place_of_its_layout_fails(tmp_path):
    result = run(views(tmp_path, block_layout=False), '--gds-block', 'epi_slice')
    assert result.returncode == 1
    assert 'FAIL layout of epi_slice' in result.stdout


def test_lvs_netlist_without_supplies_fails(tmp_path):
    result = run(views(tmp_path, lvs=NETLIST))
    assert result.returncode == 1
    assert 'FAIL LVS netlist ports' in result.stdout


def test_closed_reserved_track_fails(tmp_path):
    paths = views(tmp_path, lef=lef(strips=m7_strips(reserved=RESERVED[:-1])))
    result = run(paths, '--def', str(paths['def']), '--reserved-tracks')
    assert result.returncode == 1
    assert 'FAIL reserved M7 tracks open' in result.stdout


def test_unobstructed_m7_fails(tmp_path):
    paths = views(tmp_path, lef=lef(strips=m7_strips()[1:]))
    result = run(paths, '--def', str(paths['def']), '--reserved-tracks')
    assert result.returncode == 1
    assert 'FAIL used M7 tracks obstructed' in result.stdout


def test_block_wire_in_an_opened_strip_fails(tmp_path):
    paths = views(tmp_path, **{'def': DEF.replace('( 400 100 ) ( 400 900 )', '( 336 100 ) ( 336 900 )')})
    result = run(paths, '--def', str(paths['def']), '--reserved-tracks')
    assert result.returncode == 1
    assert 'FAIL block M7 under obstruction' in result.stdout


def test_missing_view_fails(tmp_path):
    paths = views(tmp_path)
    paths['lef'].unlink()
    result = run(paths)
    assert result.returncode == 1
    assert 'FAIL check_handoff' in result.stdout


def test_netgen_missing_a_pin_fails(tmp_path):
    result = run(views(tmp_path, netgen=netgen_log(pins=['clk', 'reg_clk', 'data[0]', 'data[1]', 'VDD', 'VSS'])))
    assert result.returncode == 1
    assert 'FAIL netgen: pins' in result.stdout
    assert '1 ports without a pin (ready)' in result.stdout


def test_netgen_without_supplies_fails(tmp_path):
    result = run(views(tmp_path, netgen=netgen_log(pins=[name for name, _ in PORTS])))
    assert result.returncode == 1
    assert '2 ports without a pin (VDD VSS)' in result.stdout


def test_netgen_error_fails(tmp_path):
    error = 'Error:  Instance u_buffer has pin Z which is not in the BUFx2_ASAP7_75t_R cell definition.'
    result = run(views(tmp_path, netgen=netgen_log(load=[error])))
    assert result.returncode == 1
    assert 'FAIL netgen: LVS netlist read' in result.stdout
    assert 'has pin Z' in result.stdout


def test_netgen_syntax_message_fails(tmp_path):
    result = run(views(tmp_path, netgen=netgen_log(load=['Missing "endmodule" statement in module.'])))
    assert result.returncode == 1
    assert 'FAIL netgen: LVS netlist read' in result.stdout


def test_netgen_stopped_early_fails(tmp_path):
    result = run(views(tmp_path, netgen=netgen_log(end=False)))
    assert result.returncode == 1
    assert 'stopped before the end of epi_top' in result.stdout


def test_netgen_lost_instance_fails(tmp_path):
    result = run(views(tmp_path, netgen=netgen_log(instances=0)))
    assert result.returncode == 1
    assert "0 instances read of the LVS netlist's 1" in result.stdout


def test_kit_cell_as_placeholder_fails(tmp_path):
    result = run(views(tmp_path, netgen=netgen_log(placeholders=('fakeram7_256x256', 'BUFx2_ASAP7_75t_R'))))
    assert result.returncode == 1
    assert 'FAIL netgen: black boxes' in result.stdout
    assert '(BUFx2_ASAP7_75t_R)' in result.stdout


# INTEGRATION CONSTRAINTS
INTEGRATION = r'''# RESET PINS
set_max_delay 870 -ignore_clock_latency -to [get_pins $epi_top_instance/data\[1\]]
'''


def integration_timer(crossing=('data[1]',), ends=(('data[1]', 'path_delay', 820.5),)):
    lines = ['pin %s %s connected' % port for port in PORTS] + ['clock clk', 'clock reg_clk']
    lines += ['arc clk clk period', 'arc clk data[0] setup', 'arc clk data[0] hold', 'arc clk ready Reg_Clk_to_Q']
    for pin in crossing:
        lines += ['arc clk %s setup' % pin, 'arc reg_clk %s setup' % pin]
    lines += ['end %s %s %.1f' % end for end in ends]
    return '\n'.join(lines) + '\n'


def integration_run(tmp_path, constraints=INTEGRATION, timer=None):
    paths = views(tmp_path, timer=timer or integration_timer())
    paths['integration'] = tmp_path / 'epi_top.integration.sdc'
    if constraints is not None:
        paths['integration'].write_text(constraints)
    return run(paths, '--integration-sdc', str(paths['integration']))


def test_integration_constraints_pass(tmp_path):
    result = integration_run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert '1 statements naming 1 pins of the view (data[1])' in result.stdout
    assert 'a path delay ends at data[1] with 820.5 ps left' in result.stdout


def test_integration_pin_not_in_view_fails(tmp_path):
    result = integration_run(tmp_path, INTEGRATION.replace(r'data\[1\]', r'data\[2\]'))
    assert result.returncode == 1
    assert 'FAIL integration constraints' in result.stdout
    assert 'get_pins $epi_top_instance/data[2]' in result.stdout


def test_integration_port_of_the_chip_fails(tmp_path):
    result = integration_run(tmp_path, INTEGRATION.replace(r'get_pins $epi_top_instance/data\[1\]', 'get_ports reset'))
    assert result.returncode == 1
    assert 'names what is no pin of the view: get_ports reset' in result.stdout


def test_crossing_pin_left_out_fails(tmp_path):
    result = integration_run(tmp_path, timer=integration_timer(crossing=('data[0]', 'data[1]')))
    assert result.returncode == 1
    assert 'FAIL integration crossings' in result.stdout
    assert 'not named (data[0])' in result.stdout


def test_bound_the_timer_did_not_apply_fails(tmp_path):
    result = integration_run(tmp_path, timer=integration_timer(ends=(('data[1]', 'check', 120.0),)))
    assert result.returncode == 1
    assert 'data[1] ends on check' in result.stdout


def test_integration_constraints_missing_fail(tmp_path):
    result = integration_run(tmp_path, constraints=None)
    assert result.returncode == 1
    assert 'FAIL check_handoff' in result.stdout

# NETGEN ITSELF
def netgen_run(tmp_path, netlist=None):
    netgen = shutil.which(os.environ.get('NETGEN', 'netgen'))
    assert netgen, 'netgen is not on PATH'
    (tmp_path / 'cells.cdl').write_text(CDL)
    if netlist is not None:
        (tmp_path / 'lvs.v').write_text(netlist)
    environment = dict(os.environ, HANDOFF_LEVEL=LEVEL, HANDOFF_CDL=str(tmp_path / 'cells.cdl'),
                       HANDOFF_LVS_NETLIST=str(tmp_path / 'lvs.v'))
    result = subprocess.run([netgen, '-batch', 'source', str(NETGEN_SCRIPT)], env=environment, cwd=tmp_path,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    return result.returncode, result.stdout


def test_netgen_reads_the_lvs_netlist(tmp_path):
    status, log = netgen_run(tmp_path, LVS_NETLIST.replace('.Y(ready)', '.Y(ready), .VDD(VDD), .VSS(VSS)'))
    assert status == 0, log
    result = run(views(tmp_path, netgen=log))
    assert result.returncode == 0, result.stdout
    assert '7 pins with the supplies, as the netlist' in result.stdout


def test_netgen_reading_a_wrong_cell_pin_fails(tmp_path):
    status, log = netgen_run(tmp_path, LVS_NETLIST.replace('.Y(ready)', '.Z(ready), .VDD(VDD), .VSS(VSS)'))
    result = run(views(tmp_path, netgen=log))
    assert result.returncode == 1
    assert 'FAIL netgen: LVS netlist read' in result.stdout


def test_netgen_without_a_netlist_stops(tmp_path):
    status, log = netgen_run(tmp_path)
    assert status == 1, log
    result = run(views(tmp_path, netgen=log))
    assert result.returncode == 1
    assert 'stopped before the end of epi_top' in result.stdout
