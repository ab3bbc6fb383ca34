#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with each cell's own layout in place of its LEF view."""
import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--tech', required=True, help='the platform\'s KLayout technology file')
    parser.add_argument('--lef', action='append', default=[], help='technology LEF first, then cell and macro LEFs')
    parser.add_argument('--gds', action='append', default=[], help='layouts of the cells and macros')
    parser.add_argument('--black-box', action='append', default=[], help='macros that have no layout')
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'def2gds: no cell {args.top} in {args.def_file}')

    # LAYOUTS
    replaced = set()
    for name in args.gds:
        source = kdb.Layout()
        source.read(name)
        for source_cell in source.each_cell():
            target = layout.cell(source_cell.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source_cell)
            replaced.add(source_cell.name)

    # CHECK
    # Every cell that the DEF places needs its layout, black boxes aside.
    missing = []
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name not in replaced and name not in args.black_box and not name.startswith('VIA') and '$' not in name:
            missing.append(name)
    if missing:
        sys.exit('def2gds: no layout for ' + ', '.join(sorted(missing)[:20]))

    layout.write(args.out)
    print(f'def2gds: {args.out}, {len(replaced)} cells from layouts, black boxes {", ".join(args.black_box) or "none"}')


if __name__ == '__main__':
    main()
