#!/usr/bin/env python3
# ==============================================================================
# corner_spef.py  Parasitics of a final layout at the slow or fast corner
# ==============================================================================
"""Write the layout's extracted parasitics for the slow or the fast corner.

The layout stage extracts its wires once, with the flow's extraction rules,
which are the typical interconnect. The sign-off command times the slow
corner on the greatest interconnect and the fast one on the least; for this
kit its parasitics keep the resistance and take the capacitance 12% above or
below the typical (its SPEF files differ only in their capacitance unit,
1.12 and 0.88 pF). The hand-off views and clock figures take the same
corners, so that the fast view's clock-to-output is not that of the slower
typical wires, which would hide hold misses at the chip level.

The copy differs from its source only in the capacitance unit line, which
must read '*C_UNIT 1 PF' in the header; anything else stops the script.

Usage:
  corner_spef.py SOURCE.spef --corner slow|fast --out OUT.spef
"""

import argparse
import os
import sys

CAPACITANCE_SCALE = {'slow': '1.12', 'fast': '0.88'}
NOMINAL_UNIT = '*C_UNIT 1 PF'


def fail(message):
    sys.exit(f'corner_spef: {message}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('source')
    parser.add_argument('--corner', required=True, choices=sorted(CAPACITANCE_SCALE))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.source):
        fail(f'{args.source} is missing')
    partial = args.out + '.part'
    units = 0
    in_header = True
    with open(args.source) as source, open(partial, 'w') as out:
        first = source.readline()
        if not first.startswith('*SPEF'):
            fail(f'{args.source}:1: not a SPEF file')
        out.write(first)
        for number, line in enumerate(source, 2):
            if in_header:
                if line.startswith('*C_UNIT'):
                    if line.strip() != NOMINAL_UNIT:
                        fail(f"{args.source}:{number}: '{line.strip()}', not '{NOMINAL_UNIT}'")
                    line = f'*C_UNIT {CAPACITANCE_SCALE[args.corner]} PF\n'
                    units += 1
                elif line.startswith('*NAME_MAP') or line.startswith('*D_NET') or line.startswith('*PORTS'):
                    in_header = False
            out.write(line)
    if units != 1:
        os.remove(partial)
        fail(f'{args.source}: {units} capacitance unit lines in the header, not one')
    os.replace(partial, args.out)
    print(f'{args.out}: {args.corner} corner, capacitance unit {CAPACITANCE_SCALE[args.corner]} pF')


if __name__ == '__main__':
    main()
