#!/usr/bin/env python3
# ==============================================================================
# spare_patch.py  Spare-cell patch from a recorded netlist update
# ==============================================================================
"""Write the logic of a netlist update as a patch for spare cells.

Reads the differences that flow/netlist_diff.tcl records. In 'logic' mode it
writes the added gates as a module of assignments, for synthesis onto the
spare types, with a table of its ports. In 'edits' mode it joins the mapped
patch with the update's registers, removed cells and reconnected pins into
the edit list that the metal-only stage carries out.

Usage:
  spare_patch.py logic --diff DIFF.txt --liberty CELLS.lib --module NAME
                 --out PATCH.v --ports PORTS.txt [--within X0 Y0 X1 Y1]
  spare_patch.py edits --diff DIFF.txt --liberty CELLS.lib --mapped MAPPED.v
                 --ports PORTS.txt --base LAYOUT.v --out EDITS.txt
"""

import argparse
import collections
import re
import sys

SCAN_FLOP = re.compile(r'^sg13g2_sdf\w+$')
TIE_CELL = re.compile(r'^sg13g2_tie(hi|lo)$')
SPARE = re.compile(r'^spare_')

# Pins that the revision never moves: a spare flop keeps its clock, scan
# enable and chain from the base layout.
KEPT_FLOP_PINS = {'CLK', 'SCE', 'SCD'}


def fail(message):
    sys.exit(f'spare_patch: {message}')


def tcl_words(line):
    """Split one Tcl list line of the difference file into words."""
    words, depth, word, escaped, started = [], 0, [], False, False
    for char in line.strip() + ' ':
        if escaped:
            word.append(char)
            escaped = False
        elif char == '\\' and depth == 0:
            word.append(char)
            escaped = True
        elif char == '{':
            if depth:
                word.append(char)
            depth += 1
            started = True
        elif char == '}':
            depth -= 1
            if depth:
                word.append(char)
        elif char.isspace() and depth == 0:
            if word or started:
                words.append(''.join(word))
            word, started = [], False
        else:
            word.append(char)
    if depth:
        fail(f'unbalanced braces in: {line.strip()}')
    return words


def read_liberty(path):
    """Return {cell: {'inputs': [...], 'outputs': {pin: function}}}."""
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {'inputs': [], 'outputs': {}})
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell is not None:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            if match.group(1) == 'input':
                cell['inputs'].append(pin)
            elif match.group(1) == 'output':
                cell['outputs'].setdefault(pin, None)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and pin:
            cell['outputs'][pin] = match.group(1)
    if not cells:
        fail(f'no cells read from {path}')
    return cells


def read_diff(path):
    added, removed, pins, nets = {}, [], [], {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        words = tcl_words(line)
        kind = words[0]
        if kind == 'added':
            _, name, master, x, y, conns = words
            conn_words = tcl_words(conns)
            added[name] = {'master': master, 'at': (float(x), float(y)),
                           'pins': dict(zip(conn_words[0::2], conn_words[1::2]))}
        elif kind == 'removed':
            removed.append((words[1], words[2]))
        elif kind == 'pin':
            pins.append(tuple(words[1:5]))
        elif kind == 'net':
            pin_words = tcl_words(words[2])
            nets[words[1]] = list(zip(pin_words[0::2], pin_words[1::2]))
        else:
            fail(f'{path}:{number}: unknown record {kind}')
    return added, removed, pins, nets


def verilog_expression(function, names):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: names[match.group(1)], expression)


def patch_cells(added):
    gates, flops, ties = {}, {}, {}
    for name, cell in added.items():
        if SPARE.match(name):
            continue
        if SCAN_FLOP.match(cell['master']):
            flops[name] = cell
        elif TIE_CELL.match(cell['master']):
            ties[name] = cell
        else:
            gates[name] = cell
    return gates, flops, ties


def classify_nets(gates, ties, added, nets, library):
    """Return the constant nets, the patch's input nets and its output nets."""
    constants = {}
    for cell in ties.values():
        for pin, net in cell['pins'].items():
            constants[net] = "1'b1" if cell['master'] == 'sg13g2_tiehi' else "1'b0"
    driven, read = set(), set()
    for cell in gates.values():
        outputs = library[cell['master']]['outputs']
        for pin, net in cell['pins'].items():
            (driven if pin in outputs else read).add(net)
    inputs = sorted(net for net in read - driven if net not in constants)
    outputs = []
    for net in sorted(driven):
        if net not in nets:
            fail(f'no pin list for net {net}')
        if any(inst not in gates for inst, _ in nets[net]):
            outputs.append(net)
    return constants, inputs, outputs


def write_logic(args):
    library = read_liberty(args.liberty)
    added, _, _, nets = read_diff(args.diff)
    gates, _, ties = patch_cells(added)
    if args.within:
        x0, y0, x1, y1 = args.within
        gates = {name: cell for name, cell in gates.items()
                 if x0 <= cell['at'][0] <= x1 and y0 <= cell['at'][1] <= y1}
    if not gates:
        fail('the update adds no gates')
    constants, inputs, outputs = classify_nets(gates, ties, added, nets, library)

    names = {}
    for index, net in enumerate(inputs):
        names[net] = f'in_{index}'
    for index, net in enumerate(outputs):
        names[net] = f'out_{index}'
    wires = []
    for cell in gates.values():
        for net in cell['pins'].values():
            if net not in names and net not in constants:
                names[net] = f'wire_{len(wires)}'
                wires.append(net)
    names.update(constants)

    lines = ['// Written by scripts/spare_patch.py from a recorded netlist update.',
             f'module {args.module} (']
    ports = [f'  input  wire {names[net]}' for net in inputs] + [f'  output wire {names[net]}' for net in outputs]
    lines.append(',\n'.join(ports))
    lines.append(');')
    lines.extend(f'  wire {names[net]};' for net in wires)
    for name, cell in sorted(gates.items()):
        view = library.get(cell['master'])
        if view is None:
            fail(f'{cell["master"]} of {name} is not in {args.liberty}')
        for pin, function in view['outputs'].items():
            net = cell['pins'].get(pin)
            if not net:
                continue
            if function is None:
                fail(f'{cell["master"]} output {pin} has no function')
            pin_nets = {input_pin: names[cell['pins'][input_pin]] for input_pin in view['inputs']}
            lines.append(f'  assign {names[net]} = {verilog_expression(function, pin_nets)};')
    lines.append('endmodule')
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    with open(args.ports, 'w') as table:
        for net in inputs + outputs:
            table.write(f'{names[net]} {net}\n')
    print(f'spare_patch: {len(gates)} gates, {len(inputs)} inputs, {len(outputs)} outputs, '
          f'{len(wires)} inner nets, {len(constants)} constant nets')


def read_mapped(path):
    text = open(path).read()
    cells = []
    for master, name, body in re.findall(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        conns = dict(re.findall(r'\.(\w+)\s*\(\s*([^()\s]*)\s*\)', body))
        cells.append((master, name.strip(), conns))
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M)
    if not cells:
        fail(f'no cells read from {path}')
    return cells, assigns


def write_edits(args):
    library = read_liberty(args.liberty)
    added, removed, pins, nets = read_diff(args.diff)
    gates, flops, ties = patch_cells(added)
    ports = dict(line.split(None, 1) for line in open(args.ports) if line.strip())
    ports = {port: net.strip() for port, net in ports.items()}
    cells, assigns = read_mapped(args.mapped)
    if assigns:
        fail(f'{args.mapped} joins ports directly ({len(assigns)} assignments), which no spare can carry')
    tie_nets = {}
    for cell in ties.values():
        for net in cell['pins'].values():
            tie_nets[net] = cell['master']

    # A new register's output net takes the register's name.
    renamed = {}
    for name, cell in flops.items():
        stem = re.sub(r'\$_[A-Z0-9_]+_ ?$', '', name)
        renamed[cell['pins']['Q']] = stem
    ports = {port: renamed.get(net, net) for port, net in ports.items()}

    lines = []
    for index, (master, name, conns) in enumerate(cells):
        real = []
        for pin, net in conns.items():
            if net in ports:
                real += [pin, ports[net]]
            elif net in ("1'b0", "1'b1"):
                real += [pin, 'tielo' if net == "1'b0" else 'tiehi']
            elif net:
                real += [pin, f'spare_patch_{net}']
        lines.append(f'cell {index} {master} {{{" ".join(tcl_item(word) for word in real)}}}')
    for name, cell in sorted(flops.items()):
        conns = []
        for pin, net in cell['pins'].items():
            if pin in ('SCE', 'SCD'):
                continue
            if net in tie_nets:
                net = 'tiehi' if tie_nets[net] == 'sg13g2_tiehi' else 'tielo'
            conns += [pin, renamed.get(net, net)]
        x, y = cell['at']
        lines.append(f'flop {tcl_item(name)} {cell["master"]} {x} {y} '
                     f'{{{" ".join(tcl_item(word) for word in conns)}}}')
    kept, moved_pins, reuses = reused_trees(args.base, removed, pins)
    kept |= spare_feeders(args.base, removed)
    for net, cell, inverted in reuses:
        kind = 'reuse_inverted' if inverted else 'reuse'
        lines.append(f'{kind} {tcl_item(cell)} A {tcl_item(renamed.get(net, net))}')
    for name, master in removed:
        if not SPARE.match(name) and plain(name) not in kept:
            lines.append(f'free {tcl_item(name)} {master}')
    # A pin that the update takes off a spare's output, such as a hold
    # buffer on the scan link out of a spare flop, stays: the spares stay.
    spare_nets = spare_outputs(args.base)
    for inst, pin, old, new in pins:
        if SPARE.match(inst) or pin in KEPT_FLOP_PINS or (plain(inst), pin) in moved_pins:
            continue
        if plain(old) in spare_nets:
            continue
        lines.append(f'pin {tcl_item(inst)} {pin} {tcl_item(renamed.get(new, new))}')
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    counts = collections.Counter(master for master, _, _ in cells)
    print(f'spare_patch: {len(cells)} mapped cells ({", ".join(f"{n} {m}" for m, n in sorted(counts.items()))}), '
          f'{len(flops)} registers, {sum(1 for line in lines if line.startswith("free"))} cells freed, '
          f'{sum(1 for line in lines if line.startswith("pin"))} pins reconnected, '
          f'{len(reuses)} buffer trees kept ({sum(1 for reuse in reuses if reuse[2])} behind an inverter)')


def plain(name):
    return name.strip().lstrip('\\').replace('\\', '')


def reused_trees(base_path, removed, pins):
    """Buffer trees that the update removes and that can serve again.

    A tree of removed buffers and inverters whose loads all move to one new
    net, each through the same parity of inversions, is kept whole: its
    first cell takes the new net in place of the old one, or the new net
    inverted where the parity is odd. Returns the kept cells, the load pins
    that then stay, and (net, cell, inverted) triples.
    """
    if not base_path:
        return set(), set(), []
    _, instances = read_netlist(base_path)
    cells = {plain(name): (master, {pin: plain(net) for pin, net in conns.items()})
             for master, name, conns in instances}
    gone = {plain(name) for name, _ in removed}
    loads = collections.defaultdict(list)
    for name, (master, conns) in cells.items():
        for pin, net in conns.items():
            if pin not in ('X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO'):
                loads[net].append((name, pin))
    target = {(plain(inst), pin): new for inst, pin, old, new in pins}
    gone_outputs = {cells[name][1].get('X') or cells[name][1].get('Y') for name in gone if name in cells}

    kept, moved_pins, reuses = set(), set(), []
    for first in sorted(gone):
        master, conns = cells.get(first, (None, {}))
        if master is None or 'A' not in conns or conns['A'] in gone_outputs:
            continue
        tree, leaves, stack = set(), [], [(first, 0)]
        while stack:
            name, inversions = stack.pop()
            tree.add(name)
            master, conns = cells[name]
            inversions += 'inv' in master
            output = conns.get('X') or conns.get('Y')
            for load, pin in loads.get(output, []):
                if load in gone:
                    stack.append((load, inversions))
                else:
                    leaves.append(((load, pin), inversions % 2))
        nets = {target.get(leaf) for leaf, _ in leaves}
        parities = {parity for _, parity in leaves}
        if len(nets) != 1 or None in nets or len(parities) != 1:
            continue
        kept |= tree
        moved_pins |= {leaf for leaf, _ in leaves}
        reuses.append((nets.pop(), first, parities.pop()))
    return kept, moved_pins, reuses


def spare_outputs(base_path):
    """Nets that a spare cell of the base drives."""
    if not base_path:
        return set()
    _, instances = read_netlist(base_path)
    nets = set()
    for _, name, conns in instances:
        if SPARE.match(plain(name)):
            for pin, net in conns.items():
                if pin in ('X', 'Y', 'Q', 'Q_N'):
                    nets.add(plain(net))
    return nets


def spare_feeders(base_path, removed):
    """Removed cells whose loads are all spares, or other such cells.

    The revision's netlist has no spares, so the update removes them, and
    with them the buffers that the base's repair put on the scan links into
    spare flops. Both stay: the spares by name, these buffers here.
    """
    if not base_path:
        return set()
    _, instances = read_netlist(base_path)
    cells = {plain(name): {pin: plain(net) for pin, net in conns.items()} for _, name, conns in instances}
    loads = collections.defaultdict(list)
    for name, conns in cells.items():
        for pin, net in conns.items():
            if pin not in ('X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO'):
                loads[net].append(name)
    gone = {plain(name) for name, _ in removed if not SPARE.match(plain(name))}
    feeders = set()
    changed = True
    while changed:
        changed = False
        for name in gone - feeders:
            output = cells.get(name, {}).get('X') or cells.get(name, {}).get('Y')
            users = loads.get(output, [])
            if users and all(SPARE.match(user) or user in feeders for user in users):
                feeders.add(name)
                changed = True
    return feeders


def read_netlist(path):
    text = open(path).read()
    instances = []
    for master, name, body in re.findall(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        conns = dict(re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]:.$]+)\s*\)', body))
        # A memory's buses are written as concatenations, most significant
        # bit first.
        for pin, items in re.findall(r'\.(\w+)\s*\(\s*\{(.*?)\}\s*\)', body, re.S):
            bits = [item.strip() for item in items.split(',')]
            for index, net in enumerate(reversed(bits)):
                conns[f'{pin}[{index}]'] = net
        instances.append((master, name, conns))
    if not instances:
        fail(f'no cells read from {path}')
    return text, instances


def tcl_item(word):
    return '{' + word + '}' if re.search(r'[\s\\\[\]$"{}]', word) else word


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('mode', choices=['logic', 'edits'])
    parser.add_argument('--diff', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--module', default='spare_patch')
    parser.add_argument('--out', required=True)
    parser.add_argument('--ports', required=True)
    parser.add_argument('--mapped')
    parser.add_argument('--base', help='edits: netlist of the layout, for buffer trees that can serve again')
    parser.add_argument('--within', nargs=4, type=float, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='logic: only the gates that the update placed in this box, um')
    args = parser.parse_args()
    if args.mode == 'logic':
        write_logic(args)
    else:
        if not args.mapped:
            fail('edits needs --mapped')
        write_edits(args)


if __name__ == '__main__':
    main()
