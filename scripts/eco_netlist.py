#!/usr/bin/env python3
# ==============================================================================
# eco_netlist.py  Scan-stitched target netlist of a functional ECO
# ==============================================================================
"""Give a revision's synthesized netlist the scan of the routed base layout.

The revision's netlist comes from synthesis, so its flops are plain and its
scan outputs are tied. The layout's netlist update pairs registers by name and
gives each the signals of the target netlist; a plain target would undo the
scan swap and the chains. This script writes a target in which every register
of the base layout keeps its scan twin, its scan enable and the scan data of
its place in the chain, and each scan output is driven by the last register
of its chain, as in the base layout. Buffers, delay cells and inverters on
the base's scan paths are traced through; an odd number of inversions stops
the script.

Registers that the base layout lacks become scan twins with their scan data
on their own output. The layout stage threads them into a chain once they
are placed. A base register that the target lacks is left out of its chain,
and one whose name differs only in the cell type suffix of synthesis keeps
its base name.

Usage:
  eco_netlist.py --target SYNTH.v --base FINAL.v --settings flow/settings.tcl
                 --out TARGET.v --new-registers NEW.txt
"""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]:.$]+)\s*\)')

# Cells that pass their single input unchanged, and cells that invert it
PASS_CELLS = re.compile(r'^sg13g2_(buf|dlygate)\w*$')
INVERT_CELLS = re.compile(r'^sg13g2_inv_\w+$')


def fail(message):
    sys.exit(f'eco_netlist: {message}')


def parse(path):
    # Instances are rewritten only where every connection is a single net;
    # those with buses, such as the memories, are copied as they stand.
    """Return the text, and a list of [master, name, {pin: net}, start, end]."""
    text = open(path).read()
    instances = []
    for match in INSTANCE.finditer(text):
        conns = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append([match.group(1), match.group(2).strip(), conns, match.start(), match.end()])
    if not instances:
        fail(f'no cell instances read from {path}')
    return text, instances


def scan_twins(settings):
    text = open(settings).read()
    match = re.search(r'set scan_twins \{(.*?)\}', text, re.S)
    if not match:
        fail(f'no scan_twins list in {settings}')
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def register_stem(name):
    return re.sub(r'\$_[A-Z0-9_]+_ ?$', '', name)


def drivers_of(instances):
    drivers = {}
    for master, name, conns, _, _ in instances:
        for pin, net in conns.items():
            if pin in ('X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK') or pin.startswith('A_DOUT') or pin.startswith('B_DOUT'):
                drivers[net] = (master, name, pin)
    return drivers


def trace(net, drivers, flops, ports, instances):
    """Follow a base scan path back to a register or a scan input port."""
    inversions = 0
    for _ in range(200):
        if net in ports:
            return ('port', net, inversions)
        if net not in drivers:
            fail(f'scan net {net} has no driver')
        master, name, pin = drivers[net]
        if name in flops and pin == 'Q':
            return ('flop', name, inversions)
        if PASS_CELLS.match(master):
            net = instances[name][2]['A']
        elif INVERT_CELLS.match(master):
            inversions += 1
            net = instances[name][2]['A']
        else:
            fail(f'scan net {net} is driven by {master} {name}, which is no buffer, inverter or register')
    fail(f'scan path through {net} is over 200 cells long')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--target', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--new-registers', required=True)
    args = parser.parse_args()

    twins = scan_twins(args.settings)
    scan_masters = set(twins.values())

    # Base layout: the place of every register in its chain
    _, base = parse(args.base)
    base_by_name = {inst[1]: inst for inst in base}
    flops = {inst[1]: inst for inst in base if inst[0] in scan_masters}
    if not flops:
        fail(f'no scan registers in {args.base}')
    drivers = drivers_of(base)
    ports = {f'scan_in[{k}]' for k in range(64)}
    predecessor = {}
    for name, (master, _, conns, _, _) in flops.items():
        if 'SCD' not in conns:
            fail(f'base register {name} has no scan data')
        kind, source, inversions = trace(conns['SCD'], drivers, flops, ports, base_by_name)
        if inversions % 2:
            fail(f'scan path into {name} inverts')
        predecessor[name] = source
    chain_end = {}
    for net in list(drivers):
        match = re.fullmatch(r'scan_out\[(\d+)\]', net)
        if match:
            kind, source, inversions = trace(net, drivers, flops, set(), base_by_name)
            if kind != 'flop' or inversions % 2:
                fail(f'{net} is not driven by a register through buffers')
            chain_end[net] = source
    if not chain_end:
        fail('no scan output driven in the base netlist')

    # Target netlist. A register whose name differs from a base register's
    # only in the cell type suffix of synthesis (a reset added or removed)
    # takes the base name, so that the layout keeps the cell and its place.
    text, target = parse(args.target)
    target_names = {inst[1] for inst in target}
    base_by_stem = {register_stem(name): name for name in flops}
    renamed = 0
    for inst in target:
        name = inst[1]
        if inst[0] not in twins or name in flops:
            continue
        base_name = base_by_stem.get(register_stem(name))
        if base_name and base_name not in target_names:
            inst[1] = base_name
            renamed += 1
    target_by_name = {inst[1]: inst for inst in target}
    target_drivers = drivers_of(target)
    new_registers = []
    changed = set()
    for inst in target:
        master, name, conns = inst[0], inst[1], inst[2]
        if master not in twins:
            if master.startswith('sg13g2_') and re.match(r'sg13g2_s?df', master):
                fail(f'register {name} is a {master}, which has no scan twin')
            continue
        conns['SCE'] = 'scan_en'
        changed.add(name)
        if name in flops:
            inst[0] = flops[name][0]
            source = predecessor[name]
            while source in flops and source not in target_by_name:
                source = predecessor[source]
            if source in ports:
                conns['SCD'] = source
            elif source in target_by_name:
                conns['SCD'] = target_by_name[source][2]['Q']
            else:
                fail(f'scan predecessor {source} of {name} is missing from the target')
        else:
            inst[0] = twins[master]
            conns['SCD'] = conns['Q']
            new_registers.append(name)
    for net, source in chain_end.items():
        if net not in target_drivers:
            fail(f'{net} has no driver in the target')
        master, name, pin = target_drivers[net]
        if not PASS_CELLS.match(master):
            fail(f'{net} is driven by {master} in the target, not by a buffer')
        while source in flops and source not in target_by_name:
            source = predecessor[source]
        if source not in target_by_name:
            fail(f'last register {source} of {net} is missing from the target')
        target_by_name[name][2]['A'] = target_by_name[source][2]['Q']
        changed.add(name)

    # Write the instances back in place
    pieces, position = [], 0
    for master, name, conns, start, end in target:
        pieces.append(text[position:start])
        if name not in changed:
            pieces.append(text[start:end])
            position = end
            continue
        pins = ',\n    '.join(f'.{pin}({net}{" " if net.startswith(chr(92)) else ""})' for pin, net in conns.items())
        pieces.append(f'  {master} {name}{" " if name.startswith(chr(92)) else ""} (\n    {pins}\n  );')
        position = end
    pieces.append(text[position:])
    header = ('/* Written by scripts/eco_netlist.py from the synthesized netlist of the revision,\n'
              '   with the scan of the base layout. */\n')
    with open(args.out, 'w') as out:
        out.write(header + ''.join(pieces))
    with open(args.new_registers, 'w') as out:
        out.write(''.join(f'{name}\n' for name in new_registers))
    removed = [name for name in flops if name not in target_by_name]
    print(f'eco_netlist: {len(flops)} base registers, {len(new_registers)} new, '
          f'{renamed} renamed to their base names, {len(removed)} removed from their chains, '
          f'{len(chain_end)} chain ends')


if __name__ == '__main__':
    main()
