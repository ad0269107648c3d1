#!/usr/bin/env python3
# ==============================================================================
# net_lengths.py  Routed length of the nets that a revision changes
# ==============================================================================
"""List the nets of a revision's DEF that are new or have other pins than in
its start DEF, longest routed wire first, with their layers.

Usage:
  net_lengths.py --start START.def --revision REVISION.def [--count N]
"""

import argparse
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def fail(message):
    sys.exit(f'net_lengths: {message}')


def read_nets(path):
    """Return {net: (frozenset of (inst, pin)), {layer: length in DEF units})}."""
    text = open(path).read()
    match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    section = re.search(r'^NETS (\d+) ;(.*?)^END NETS', text, re.S | re.M)
    if not match or not section:
        fail(f'{path} has no UNITS or NETS section')
    units = int(match.group(1))
    nets = {}
    for record in section.group(2).split(';'):
        record = record.strip()
        if not record.startswith('-'):
            continue
        name = record.split()[1]
        head, _, routing = record.partition('+ ROUTED')
        pins = frozenset(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
        lengths = {}
        for path_text in re.split(r'\bNEW\b', routing):
            words = path_text.split()
            if not words:
                continue
            layer = words[0]
            previous = None
            for x, y in POINT.findall(path_text):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
                    lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        nets[name] = (pins, lengths)
    if len(nets) != int(section.group(1)):
        fail(f'{path}: {len(nets)} nets read, {section.group(1)} declared')
    return nets, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--start', required=True)
    parser.add_argument('--revision', required=True)
    parser.add_argument('--count', type=int, default=10)
    args = parser.parse_args()

    start, _ = read_nets(args.start)
    revision, units = read_nets(args.revision)
    changed = [(sum(lengths.values()), name, len(pins), lengths)
               for name, (pins, lengths) in revision.items()
               if name not in start or start[name][0] != pins]
    changed.sort(reverse=True)
    total = sum(length for length, *_ in changed)
    print(f'net_lengths: {len(changed)} nets new or with other pins, {total / units / 1000:.2f} mm of wire')
    print(f'{"net":48} {"pins":>5} {"length um":>10}  layers (um)')
    for length, name, pins, lengths in changed[:args.count]:
        layers = ', '.join(f'{layer} {value / units:.0f}' for layer, value in sorted(lengths.items()))
        print(f'{name:48} {pins:5d} {length / units:10.1f}  {layers}')


if __name__ == '__main__':
    main()
