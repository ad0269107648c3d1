#!/usr/bin/env python3
# ==============================================================================
# clock_table.py  Clock insertion delay table of one layout
# ==============================================================================
"""Print one table of the clock reports of a layout, for both modes and
corners, and write it to a file.

Usage:
  clock_table.py REPORT_FOLDER --out TABLE.txt
"""

import argparse
import os
import re
import sys

MODES = ('func', 'shift')
CORNERS = ('slow', 'fast')
CLOCKS = ('clk', 'pclk')
# Parasitics of each corner: the greatest interconnect at the slow corner,
# the least at the fast one.
RC_CORNER = {'slow': '_slow.spef', 'fast': '_fast.spef'}
HEADER_KEYS = ('layout', 'mode', 'grade', 'corner', 'parasitics', 'unannotated', 'arrival', 'memories')
NUMBER = r'(-?\d+\.\d+)'
REGISTERS = re.compile(rf'^  registers\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$')
MEMORIES = re.compile(rf'^  memories\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+-$')
NO_MEMORIES = re.compile(r'^  memories\s+none$')
COLUMNS = re.compile(r'^  group\s+pins\s+least\s+mean\s+greatest\s+skew$')


def fail(message):
    sys.exit(f'clock_table: {message}')


def check_spread(where, pins, least, mean, greatest):
    if pins < 1:
        fail(f'{where}: a group of {pins} pins')
    if not least <= mean + 0.0005 or not mean <= greatest + 0.0005:
        fail(f'{where}: least {least}, mean {mean} and greatest {greatest} are out of order')


def read_report(path, mode, corner):
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    lines = open(path).read().split('\n')
    if not lines or lines[0] != 'Clock insertion delay of vp8_me':
        fail(f'{path}:1: not a clock report')

    header, clocks, clock = {}, {}, None
    for number, line in enumerate(lines[1:], 2):
        where = f'{path}:{number}'
        if not line.strip() or COLUMNS.match(line):
            continue
        fields = line.split(None, 1)
        if clock is None and fields[0] in HEADER_KEYS and len(fields) == 2:
            header[fields[0]] = fields[1]
            continue
        match = re.match(r'^clock (\S+)$', line)
        if match:
            clock = match.group(1)
            if clock in clocks:
                fail(f'{where}: clock {clock} appears twice')
            clocks[clock] = {}
            continue
        if clock is None:
            fail(f"{where}: cannot read '{line}'")
        match = REGISTERS.match(line)
        if match:
            pins = int(match.group(1))
            least, mean, greatest, skew = (float(value) for value in match.groups()[1:])
            check_spread(where, pins, least, mean, greatest)
            if abs(skew - (greatest - least)) > 0.0015:
                fail(f'{where}: skew {skew} is not greatest less least')
            clocks[clock]['registers'] = (pins, least, mean, greatest, skew)
            continue
        match = MEMORIES.match(line)
        if match:
            pins = int(match.group(1))
            least, mean, greatest = (float(value) for value in match.groups()[1:])
            check_spread(where, pins, least, mean, greatest)
            clocks[clock]['memories'] = (pins, least, mean, greatest, None)
            continue
        if NO_MEMORIES.match(line):
            clocks[clock]['memories'] = None
            continue
        fail(f"{where}: cannot read '{line}'")

    for key in HEADER_KEYS:
        if key not in header:
            fail(f'{path}: no {key} line')
    if header['mode'].split()[0] != mode or header['corner'].split()[0] != corner:
        fail(f"{path}: holds mode {header['mode'].split()[0]} at corner {header['corner'].split()[0]}")
    if not header['parasitics'].endswith('.spef'):
        fail(f"{path}: timed without extracted parasitics ({header['parasitics']})")
    wanted = RC_CORNER[corner]
    if not header['parasitics'].endswith(wanted):
        fail(f"{path}: the {corner} corner is timed on {header['parasitics']}, not on *{wanted}")
    for name in CLOCKS:
        if name not in clocks:
            fail(f'{path}: no section for clock {name}')
        for group in ('registers', 'memories'):
            if group not in clocks[name]:
                fail(f'{path}: clock {name} has no {group} line')
    return header['layout'], header['grade'], clocks


def main():
    parser = argparse.ArgumentParser(description='Clock insertion delay table of one layout')
    parser.add_argument('folder', help='folder of the clocks_MODE_CORNER.rpt files')
    parser.add_argument('--out', required=True, help='table file to write')
    args = parser.parse_args()

    layouts, grades = set(), set()
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.folder, f'clocks_{mode}_{corner}.rpt')
            layout, grade, clocks = read_report(path, mode, corner)
            layouts.add(layout)
            grades.add(grade)
            for clock in CLOCKS:
                for group in ('registers', 'memories'):
                    figures = clocks[clock][group]
                    if figures is None:
                        cells = ['none', '-', '-', '-', '-']
                    else:
                        pins, least, mean, greatest, skew = figures
                        cells = [str(pins), f'{least:.3f}', f'{mean:.3f}', f'{greatest:.3f}',
                                 '-' if skew is None else f'{skew:.3f}']
                    rows.append([mode, corner, clock, group] + cells)
    if len(layouts) != 1:
        fail(f"the reports come from several layouts: {', '.join(sorted(layouts))}")
    if len(grades) != 1:
        fail(f"the reports come from several grades: {'; '.join(sorted(grades))}")

    heading = ['mode', 'corner', 'clock', 'group', 'pins', 'least', 'mean', 'greatest', 'skew']
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]

    def line(row):
        left = [cell.ljust(width) for cell, width in zip(row[:4], widths)]
        right = [cell.rjust(width) for cell, width in zip(row[4:], widths[4:])]
        return '  '.join(left + right)
    text = [f'Clock insertion delay and register skew of {layouts.pop()}, in ns',
            f'Grade: {grades.pop()}', '',
            line(heading), line(['-' * width for width in widths])]
    text += [line(row) for row in rows]
    table = '\n'.join(text) + '\n'
    with open(args.out, 'w') as out:
        out.write(table)
    print(table, end='')


if __name__ == '__main__':
    main()
