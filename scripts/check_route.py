#!/usr/bin/env python3
"""Judge a routed level's metrics: router markers, unrouted nets and slack.

A figure may miss only where signoff/pending has a row route-LEVEL-ITEM for it (ITEM
router_markers, unrouted_nets, setup or hold). The project's own rows have no colon,
which the sign-off's own keys always have.
"""
import argparse
import sys
from pathlib import Path

ITEMS = {
    'router_markers': ('router_markers', lambda value: value == 0),
    'unrouted_nets': ('unrouted_nets', lambda value: value == 0),
    'setup': ('wns_ps', lambda value: value >= 0),
    'hold': ('hold_wns_ps', lambda value: value >= 0),
}


def read_metrics(path):
    metrics = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f'{path}:{number}: cannot parse "{line}"')
        metrics[parts[0]] = float(parts[1])
    return metrics


def read_pending(path):
    keys = set()
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith('#'):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--metrics', required=True)
    parser.add_argument('--pending', default='signoff/pending')
    args = parser.parse_args()

    try:
        metrics = read_metrics(args.metrics)
    except (OSError, ValueError) as error:
        print(f'FAIL {args.level}: {error}')
        return 1
    pending = read_pending(args.pending)

    failed = 0
    for item, (key, good) in ITEMS.items():
        if key not in metrics:
            print(f'FAIL {args.level}:route:{item}: no {key} in {args.metrics}')
            failed += 1
            continue
        value = metrics[key]
        if good(value):
            print(f'PASS {args.level}:route:{item}: {key} {value:g}')
        elif f'route-{args.level}-{item}' in pending:
            print(f'OPEN {args.level}:route:{item}: {key} {value:g}, listed in {args.pending}')
        else:
            print(f'FAIL {args.level}:route:{item}: {key} {value:g}')
            failed += 1
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
