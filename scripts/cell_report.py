#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from yield_list import default_library_folder, library_files, read_cells, split_name

APPROVED_VTS = ('R', 'L', 'SL')
SLVT_LIMIT = 32.0
VERILOG_KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign',
                    'supply0', 'supply1', 'tri', 'parameter', 'localparam', 'defparam'}
INSTANCE = re.compile(r'^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(', re.DOTALL)
LEF_MACRO = re.compile(r'^MACRO\s+(\S+)', re.MULTILINE)
# output pins of the kit's buffers, inverters and clock gates
CLOCK_OUTPUTS = ('Y', 'GCLK')


# LIBRARIES
def kit_cells(library_folder, lef_folder):
    """Cells of the approved Vts: timed ones from Liberty, fill and taps from LEF."""
    timed = set()
    for path in library_files(library_folder, 'SS'):
        timed.update(name for name in read_cells(path) if vt_of(name) in APPROVED_VTS)
    physical = set()
    for path in sorted(Path(lef_folder).glob('asap7sc7p5t_*.lef')):
        physical.update(name for name in LEF_MACRO.findall(path.read_text(errors='replace'))
                        if vt_of(name) in APPROVED_VTS)
    return timed, physical - timed


def vt_of(master):
    parts = split_name(master)
    return parts[3] if parts else None


# NETLISTS
def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.DOTALL)
    return re.sub(r'//[^\n]*', ' ', text)


def verilog_instances(text, top):
    """(instance, master) pairs of the top module, with kept submodules flattened."""
    modules = {}
    for found in re.finditer(r'\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b', strip_comments(text), re.DOTALL):
        body = found.group(2)
        header_end = body.find(';')
        instances = []
        for statement in body[header_end + 1:].split(';'):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in VERILOG_KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if match:
                instances.append((match.group(2), match.group(1)))
        modules[found.group(1)] = instances
    if not modules:
        raise ValueError('no module in the netlist')
    if top is None:
        used = {master for instances in modules.values() for _, master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f'cannot tell the top module among {sorted(tops)}; name it with --top')
        top = tops[0]
    if top not in modules:
        raise ValueError(f'no module {top} in the netlist')

    def expand(module, prefix):
        for name, master in modules[module]:
            if master in modules:
                yield from expand(master, f'{prefix}{name}/')
            else:
                yield f'{prefix}{name}', master
    return top, list(expand(top, ''))


def def_instances(text):
    """(instance, master) pairs of the COMPONENTS section of a DEF."""
    section = re.search(r'^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS', text, re.DOTALL | re.MULTILINE)
    if section is None:
        raise ValueError('no COMPONENTS section in the DEF')
    design = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.MULTILINE)
    instances = []
    for statement in section.group(1).split(';'):
        words = statement.split()
        if len(words) >= 3 and words[0] == '-':
            instances.append((words[1], words[2]))
    return (design.group(1) if design else None), instances


def def_clock_drivers(text):
    """Instances that drive a net marked USE CLOCK in a DEF: the clock tree's buffers and gates.

    The approved list bars SLVT clock buffers by role; by name it can only bar the clock
    inverters, so a general buffer of the tree is found here by the net it drives."""
    section = re.search(r'^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS', text, re.DOTALL | re.MULTILINE)
    if section is None:
        return set()
    drivers = set()
    for statement in section.group(1).split(';'):
        if not re.search(r'\+\s*USE\s+CLOCK\b', statement):
            continue
        head = statement.split('+', 1)[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            if instance != 'PIN' and pin in CLOCK_OUTPUTS:
                drivers.add(instance)
    return drivers


# REPORT
def judge(instances, dont_use, timed, physical, allowed, clock_drivers=frozenset()):
    vts = Counter()
    blocks = Counter()
    fill = 0
    faults = []
    for name, master in instances:
        if master in allowed:
            blocks[master] += 1
            continue
        if master in physical:
            fill += 1
            continue
        if master not in timed:
            faults.append((name, master, 'outside the approved libraries'))
            continue
        if master in dont_use:
            faults.append((name, master, "on the don't-use list"))
        elif name in clock_drivers and vt_of(master) == 'SL':
            faults.append((name, master, 'SLVT driving a clock net'))
        vts[vt_of(master)] += 1
    return vts, blocks, fill, faults


def main():
    parser = argparse.ArgumentParser(description='Cell-list report of one level from a Verilog netlist or a DEF.')
    parser.add_argument('source', type=Path, help='netlist (.v) or placed design (.def)')
    parser.add_argument('--dont-use', type=Path, required=True, help="the list written from the approved cell list")
    parser.add_argument('--libs', type=Path, default=default_library_folder(), help='folder of the ASAP7 Liberty files')
    parser.add_argument('--lefs', type=Path, help='folder of the ASAP7 LEF files')
    parser.add_argument('--allow', default='', help='masters allowed by name: macros and hardened blocks')
    parser.add_argument('--top', help='top module of a netlist')
    parser.add_argument('--out', type=Path, help='also write the report here')
    args = parser.parse_args()

    lef_folder = args.lefs or args.libs.parent.parent / 'lef'
    try:
        dont_use = set(args.dont_use.read_text().split())
        text = args.source.read_text(errors='replace')
        clock_drivers = set()
        if args.source.suffix == '.def':
            level, instances = def_instances(text)
            clock_drivers = def_clock_drivers(text)
        else:
            level, instances = verilog_instances(text, args.top)
    except (OSError, ValueError) as error:
        sys.exit(f'cell_report: {args.source}: {error}')
    timed, physical = kit_cells(args.libs, lef_folder)
    if not timed:
        sys.exit(f'cell_report: no cells of the approved Vts in {args.libs}')
    if not instances:
        sys.exit(f'cell_report: {args.source}: no instances')

    vts, blocks, fill, faults = judge(instances, dont_use, timed, physical, set(args.allow.split()),
                                      clock_drivers)
    cells = sum(vts.values())
    slvt_share = 100.0 * vts['SL'] / cells if cells else 0.0

    lines = [f'level {level}', f'source {args.source}', '',
             'Vt       instances   share']
    for vt in APPROVED_VTS:
        share = 100.0 * vts[vt] / cells if cells else 0.0
        lines.append(f'{vt:<8} {vts[vt]:>9}   {share:5.1f}%')
    lines.append(f'{"total":<8} {cells:>9}')
    lines.append('')
    lines.append(f'fill, decap and tap cells {fill}')
    for master, count in sorted(blocks.items()):
        lines.append(f'allowed {master} {count}')
    lines.append('')
    lines.append(f'SLVT share {slvt_share:.1f}% (limit {SLVT_LIMIT:.0f}%)')
    lines.append(f'instances outside the approved list {len(faults)}')
    for name, master, reason in faults:
        lines.append(f'  {name} {master} {reason}')
    passed = not faults and slvt_share <= SLVT_LIMIT
    lines.append('PASS' if passed else 'FAIL')

    report = '\n'.join(lines) + '\n'
    sys.stdout.write(report)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(report)
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
