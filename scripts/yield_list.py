#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

CELL = re.compile(r'cell ?\(\s*"?([A-Za-z0-9_]+)')
STATE_GROUPS = ('ff (', 'ff(', 'latch (', 'latch(', 'clock_gating_integrated_cell')
NAME = re.compile(r'^(?P<base>.+)_ASAP7_75t_(?P<vt>[A-Z]+)$')
DRIVE = re.compile(r'^(?P<family>.*?)x(?P<drive>\d*p?\d+)(?P<tail>[A-Za-z]*)$')
COMPLEX = re.compile(r'^(AOI|OAI|AO|OA)(\d+)$')

# Families that are storage or clock cells whatever their Liberty groups say
STORAGE_FAMILIES = ('DFF', 'SDF', 'DFH', 'DHL', 'DLL', 'ICG')
CLOCK_FAMILIES = ('CKINV', 'CKBUF')
EXEMPT_FAMILIES = ('TIE', 'FILLER')


def default_library_folder():
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    return Path(flow_home) / 'platforms' / 'asap7' / 'lib' / 'NLDM'


def read_text(path):
    if path.suffix == '.gz':
        with gzip.open(path, 'rt', errors='replace') as stream:
            return stream.read()
    return path.read_text(errors='replace')


def standalone(text, position):
    return position == 0 or not (text[position - 1].isalnum() or text[position - 1] == '_')


def holds_state(text, start, end):
    for word in STATE_GROUPS:
        position = text.find(word, start, end)
        while position >= 0:
            if standalone(text, position):
                return True
            position = text.find(word, position + 1, end)
    return False


def read_cells(path):
    """Map each cell of one Liberty file to whether it holds state or gates a clock."""
    # Plain substring searches, since a regular expression over 190 MB of text is slow.
    text = read_text(path)
    starts = [(found.start(), found.group(1)) for found in CELL.finditer(text) if standalone(text, found.start())]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = holds_state(text, start, end)
    return cells


def library_files(folder, corner):
    pattern = re.compile(rf'^asap7sc7p5t_.*_{corner}_.*\.lib(\.gz)?$')
    return sorted(path for path in Path(folder).iterdir() if pattern.match(path.name))


def split_name(cell):
    named = NAME.match(cell)
    if not named:
        return None
    base = named.group('base')
    drive = DRIVE.match(base)
    if not drive:
        return base, '', '', named.group('vt')
    return drive.group('family'), drive.group('drive'), drive.group('tail'), named.group('vt')


def barred(cell, sequential):
    """The rule of the approved list that removes this cell, or None."""
    parts = split_name(cell)
    if parts is None:
        return None
    family, drive, tail, vt = parts

    # FRACTIONAL DRIVE
    if drive.startswith('p') and not family.startswith(EXEMPT_FAMILIES):
        return 'fractional drive'

    # THREE INPUTS IN ONE LEG
    legs = COMPLEX.match(family)
    if legs and '3' in legs.group(2):
        return 'three inputs in one leg'

    # SLVT STORAGE AND CLOCK CELLS
    if vt == 'SL':
        if sequential or family.startswith(STORAGE_FAMILIES):
            return 'SLVT storage or clock gate'
        if family.startswith(CLOCK_FAMILIES):
            return 'SLVT clock buffer'
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the don't-use list of the yield-approved cell list.")
    parser.add_argument('--libs', type=Path, default=default_library_folder(), help='folder of the ASAP7 Liberty files')
    parser.add_argument('--corner', default='SS', help='corner whose files give the cell names')
    parser.add_argument('--out', type=Path, required=True, help="don't-use list, one cell a line")
    parser.add_argument('--reasons', type=Path, help='also write each barred cell with its rule')
    args = parser.parse_args()

    files = library_files(args.libs, args.corner)
    if not files:
        sys.exit(f'yield_list: no {args.corner} Liberty files in {args.libs}')

    cells = {}
    for path in files:
        for cell, sequential in read_cells(path).items():
            cells[cell] = cells.get(cell, False) or sequential
    if not cells:
        sys.exit(f'yield_list: no cells read from {args.libs}')

    removed = {}
    for cell in sorted(cells):
        reason = barred(cell, cells[cell])
        if reason:
            removed[cell] = reason

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(''.join(f'{cell}\n' for cell in removed))
    if args.reasons:
        args.reasons.write_text(''.join(f'{cell} {reason}\n' for cell, reason in removed.items()))

    totals = {}
    for reason in removed.values():
        totals[reason] = totals.get(reason, 0) + 1
    print(f'yield_list: {len(cells)} cells in {len(files)} files, {len(removed)} barred')
    for reason, count in sorted(totals.items()):
        print(f'  {reason}: {count}')


if __name__ == '__main__':
    main()
