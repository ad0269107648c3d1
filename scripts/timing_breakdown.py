#!/usr/bin/env python3
# ==============================================================================
# timing_breakdown.py  Failing endpoints and worst paths of a layout at a grade
# ==============================================================================
"""Tabulate the output of flow/timing_breakdown.tcl for one layout.

Reads, from the folder that the layout script wrote:
  setup_slow.txt, hold_slow.txt, hold_fast.txt   summaries of the endpoints
                                                 below 0 ns
  worst_slow.json                                the worst 20 setup paths of clk
  memory_slow.json                               the worst setup path out of
                                                 and into each memory
and writes a plain-text report: the failing endpoints grouped by unit (the
endpoint's first two levels of hierarchy) and start group (the startpoint's
first two levels, or the memory, or the port), with WNS, TNS and count; for
each of the worst 20 paths its logic depth, each cell's drive, load and
output slew, the wire share of the data path and the clock skew; and the
memory paths. An unreadable line or a missing file stops the script.
"""

import argparse
import json
import os
import re
import sys

SUMMARY = re.compile(r'^(\S+) \((\S+)\) (\S+) \((\S+)\)\s+(-?\d+\.\d+)$')


def fail(message):
    sys.exit(f'timing_breakdown: {message}')


def read_summary(path):
    """Rows (start pin, start cell, end pin, end cell, slack) of a summary."""
    if not os.path.exists(path):
        fail(f'{path} is missing')
    rows = []
    with open(path) as text:
        for line in text:
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('Startpoint') or set(line) == {'-'}:
                continue
            if line.startswith('No paths found'):
                continue
            match = SUMMARY.match(line)
            if not match:
                fail(f'{path}: unread line: {line}')
            start, start_cell, end, end_cell, slack = match.groups()
            rows.append((start, start_cell, end, end_cell, float(slack)))
    return rows


def group_of(pin, cell):
    """Unit of a pin: its first two levels of hierarchy, the memory or 'port'."""
    if '/' not in pin:
        return 'port ' + re.sub(r'\[\d+\]$', '[*]', pin)
    instance = pin.rsplit('/', 1)[0]
    # The summary's master beside a startpoint is not always the start's own,
    # so a memory is known by its instance name.
    if instance.endswith('.u_macro'):
        return 'memory ' + instance
    levels = instance.split('.')
    if len(levels) == 1:
        return 'top'
    return '.'.join(levels[:2]) if len(levels) > 2 else levels[0]


def endpoint_table(rows, title):
    lines = [title, '']
    if not rows:
        lines += ['none', '']
        return lines
    groups = {}
    for start, start_cell, end, end_cell, slack in rows:
        key = (group_of(end, end_cell), group_of(start, start_cell))
        wns, tns, count = groups.get(key, (0.0, 0.0, 0))
        groups[key] = (min(wns, slack), tns + slack, count + 1)
    width = max(len(k[0]) for k in groups) + 2
    swidth = max(len(k[1]) for k in groups) + 2
    lines.append(f'{"endpoint unit":<{width}}{"start group":<{swidth}}{"WNS ns":>8}{"TNS ns":>9}{"count":>7}')
    for key, (wns, tns, count) in sorted(groups.items(), key=lambda item: item[1][0]):
        lines.append(f'{key[0]:<{width}}{key[1]:<{swidth}}{wns:8.3f}{tns:9.3f}{count:7d}')
    total = sum(r[4] for r in rows)
    lines.append(f'{"all":<{width}}{"":<{swidth}}{min(r[4] for r in rows):8.3f}{total:9.3f}{len(rows):7d}')
    lines.append('')
    return lines


def drive(cell):
    match = re.search(r'_(\d+)$', cell)
    return match.group(1) if match else '?'


def path_lines(check, rank):
    """A path's stages from its JSON report."""
    points = check['source_path']
    launch = check['source_clock_path'][-1]['arrival'] if check.get('source_clock_path') else 0.0
    capture = check['target_clock_path'][-1]['arrival'] if check.get('target_clock_path') else None
    stages = []
    wire = 0.0
    previous_out = None
    for point in points:
        pin = point['pin']
        is_output = 'capacitance' in point
        if is_output:
            stages.append(point)
            previous_out = point
        elif previous_out is not None:
            wire += point['arrival'] - previous_out['arrival']
            previous_out = None
    start_arrival = points[0]['arrival']
    end_arrival = points[-1]['arrival']
    data = end_arrival - start_arrival
    depth = len(stages) - 1  # the launch register's output is not a logic stage
    slack = check['slack'] * 1e9
    lines = [f'{rank:2d}. slack {slack:.3f} ns  {check["startpoint"]} -> {check["endpoint"]}']
    skew = ''
    if capture is not None:
        # Launch clock arrival at the register's clock pin against the
        # capture clock's, with the common path pessimism removal.
        skew_ns = (launch - capture - check.get('crpr', 0.0)) * 1e9
        skew = f', clock skew against the path {skew_ns:.3f} ns (launch {launch * 1e9:.3f}, capture {capture * 1e9:.3f}, crpr {check.get("crpr", 0.0) * 1e9:.3f})'
    setup = check.get('margin', 0.0) * 1e9
    share = 100.0 * wire / data if data > 0 else 0.0
    lines.append(f'    logic depth {depth}, data path {data * 1e9:.3f} ns, wire {wire * 1e9:.3f} ns '
                 f'({share:.0f}%), setup {setup:.3f} ns{skew}')
    previous = start_arrival
    for point in stages:
        delay = point['arrival'] - previous
        previous = point['arrival']
        lines.append(f'      {point["cell"]:<26} x{drive(point["cell"]):<3} load {point["capacitance"] * 1e15:7.1f} fF '
                     f'slew {point["slew"] * 1e9:6.3f} ns  +{delay * 1e9:6.3f}  {point["pin"]}')
    return lines, (slack, depth, data * 1e9, share, skew)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('folder', help='output folder of flow/timing_breakdown.tcl')
    parser.add_argument('--title', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lines = [args.title, '=' * len(args.title), '',
             'Written by scripts/timing_breakdown.py from the output of flow/timing_breakdown.tcl.', '']
    lines += endpoint_table(read_summary(os.path.join(args.folder, 'setup_slow.txt')),
                            'Setup endpoints below 0 ns, slow corner')
    for corner in ('slow', 'fast'):
        lines += endpoint_table(read_summary(os.path.join(args.folder, f'hold_{corner}.txt')),
                                f'Hold endpoints below 0 ns, {corner} corner')

    worst = os.path.join(args.folder, 'worst_slow.json')
    if not os.path.exists(worst):
        fail(f'{worst} is missing')
    checks = json.load(open(worst))['checks']
    if not checks:
        fail(f'{worst} holds no path')
    checks.sort(key=lambda check: check['slack'])
    lines += [f'Worst {min(20, len(checks))} setup paths of clk, slow corner, one per endpoint', '']
    for rank, check in enumerate(checks[:20], 1):
        path, _ = path_lines(check, rank)
        lines += path + ['']

    memory = os.path.join(args.folder, 'memory_slow.json')
    if not os.path.exists(memory):
        fail(f'{memory} is missing')
    entries = json.load(open(memory))
    lines += ['Worst setup path out of and into each memory, slow corner', '',
              f'{"memory":<30}{"side":<6}{"slack ns":>9}  path']
    for entry in entries:
        found = entry['report']['checks']
        if not found:
            fail(f'no path {entry["side"]} {entry["memory"]}')
        check = found[0]
        lines.append(f'{entry["memory"]:<30}{entry["side"]:<6}{check["slack"] * 1e9:9.3f}  '
                     f'{check["startpoint"]} -> {check["endpoint"]}')
    lines.append('')
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines))
    print(f'timing_breakdown: {args.out}')


if __name__ == '__main__':
    main()
