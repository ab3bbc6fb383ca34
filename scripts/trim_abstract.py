#!/usr/bin/env python3
"""Open the pin edges of a block's abstract: each obstruction on a pin layer stops short
of the edges that carry pins of that layer, so that the top's router can land on them.

The abstract closes every used layer over the whole block, the pins' own metal
included, and the router then finds every wire onto a pin shorted to the block. Inside
the opened margin the block holds only the stubs of its pins, on the pins' own tracks.
"""
import argparse
import re
import sys


def parse_rect(line):
    values = re.findall(r'-?\d+(?:\.\d+)?', line)
    return [float(value) for value in values[:4]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--margin', type=float, default=0.24, help='depth of the opened edge, in um')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        sys.exit('trim_abstract: no SIZE in ' + args.lef)
    width, height = float(size.group(1)), float(size.group(2))

    # PIN EDGES
    edges = {}
    for pin in re.finditer(r'^\s*PIN (\S+)(.*?)^\s*END \1', text, re.M | re.S):
        if re.search(r'USE (POWER|GROUND)', pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r'\s*LAYER (\S+)', line)
            if found:
                layer = found.group(1)
            elif 'RECT' in line and layer:
                x1, y1, x2, y2 = parse_rect(line)
                for edge, touches in (('south', y1 <= 1e-6), ('north', y2 >= height - 1e-6),
                                      ('west', x1 <= 1e-6), ('east', x2 >= width - 1e-6)):
                    if touches:
                        edges.setdefault(layer, set()).add(edge)
    if not edges:
        sys.exit('trim_abstract: no signal pin on the block edge in ' + args.lef)

    # OBSTRUCTIONS
    start = text.find('\n  OBS')
    if start < 0:
        sys.exit('trim_abstract: no OBS in ' + args.lef)
    end = text.index('\n  END', start)
    lines = text[start:end].split('\n')
    layer = None
    trimmed = 0
    for index, line in enumerate(lines):
        found = re.match(r'\s*LAYER (\S+)', line)
        if found:
            layer = found.group(1)
            continue
        if 'RECT' not in line or layer not in edges:
            continue
        x1, y1, x2, y2 = parse_rect(line)
        sides = edges[layer]
        if 'south' in sides:
            y1 = max(y1, args.margin)
        if 'north' in sides:
            y2 = min(y2, height - args.margin)
        if 'west' in sides:
            x1 = max(x1, args.margin)
        if 'east' in sides:
            x2 = min(x2, width - args.margin)
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = f'{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;'
        trimmed += 1
    if not trimmed:
        sys.exit('trim_abstract: no obstruction on a pin layer in ' + args.lef)
    open(args.out, 'w').write(text[:start] + '\n'.join(lines) + text[end:])
    print(f'trim_abstract: {trimmed} obstructions opened by {args.margin} um at '
          + ', '.join(f'{layer} {"/".join(sorted(sides))}' for layer, sides in sorted(edges.items())))


if __name__ == '__main__':
    main()
