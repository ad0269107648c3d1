#!/usr/bin/env python3
# ==============================================================================
# check_views.py  The hand-off timing views of one layout, corner against corner
# ==============================================================================
"""Check that each corner's timing view of a layout carries that corner's
delays.

A view written in a session with several corners loaded can take the slow
corner's delays into the fast view, which hides hold misses at the chip
level. For the views in one folder (NAME_slow.lib, NAME_typ.lib and
NAME_fast.lib) this script checks:

- each library's name, voltage and temperature are those of its corner;
- the three views hold the same delay arcs (clock-to-output, clock tree
  paths and any combinational arc);
- every delay table, read at the same operating points in each view (input
  transitions of 0.05 and 0.4 ns, loads of 5 and 50 fF, by linear
  interpolation within the table and its nearest edge beyond it, since each
  view has breakpoints of its own), is smaller at the fast corner than at the
  typical one, and smaller there than at the slow one;
- every output port has a clock-to-output arc.

Setup and hold constraints at the inputs are not compared, since their
order between corners is not fixed. It prints the least and greatest
clock-to-output of each corner. Anything it cannot read fails.

Usage:
  check_views.py VIEWS_FOLDER [--design vp8_me]
"""

import argparse
import os
import re
import sys

CORNERS = {
    'slow': {'voltage': 1.08, 'temperature': 125.0},
    'typ': {'voltage': 1.20, 'temperature': 25.0},
    'fast': {'voltage': 1.32, 'temperature': -40.0},
}
ORDER = ('fast', 'typ', 'slow')
DELAY_TYPES = {'rising_edge', 'falling_edge', 'combinational', 'min_clock_tree_path', 'max_clock_tree_path'}
CLOCK_TO_OUTPUT = {'rising_edge', 'falling_edge'}
DELAY_TABLES = {'cell_rise', 'cell_fall'}
SLEWS = (0.05, 0.4)                # ns
LOADS = (0.005, 0.05)              # pF
SLEW_VARIABLES = {'input_net_transition', 'related_pin_transition', 'constrained_pin_transition'}
LOAD_VARIABLES = {'total_output_net_capacitance'}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]:!\']+|[(){};,:]')


def fail(message):
    sys.exit(f'check_views: {message}')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups, self.complex = {}, [], {}


def tokens(text, path):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f'{path}: cannot read "{gap.strip()[:40]}"')
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        fail(f'{path}: cannot read the end "{text[position:].strip()[:40]}"')


def parse(path):
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    items = list(tokens(open(path).read(), path))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(items) or items[index] != value:
            found = items[index] if index < len(items) else 'the end'
            fail(f'{path}: "{value}" expected, found "{found}"')
        index += 1

    def arguments():
        nonlocal index
        expect('(')
        values = []
        while index < len(items) and items[index] != ')':
            if items[index] != ',':
                values.append(items[index].strip('"'))
            index += 1
        expect(')')
        return values

    def body(group):
        nonlocal index
        while index < len(items) and items[index] != '}':
            name = items[index]
            index += 1
            if index < len(items) and items[index] == ':':
                index += 1
                value = items[index].strip('"')
                index += 1
                expect(';')
                group.attrs[name] = value
            elif index < len(items) and items[index] == '(':
                args = arguments()
                if index < len(items) and items[index] == '{':
                    index += 1
                    child = Group(name, args)
                    body(child)
                    expect('}')
                    group.groups.append(child)
                else:
                    expect(';')
                    group.complex.setdefault(name, []).append(args)
            else:
                fail(f'{path}: cannot read the statement at "{name}"')

    name = items[index] if items else ''
    if name != 'library':
        fail(f'{path}: not a Liberty library')
    index += 1
    library = Group('library', arguments())
    expect('{')
    body(library)
    expect('}')
    if index != len(items):
        fail(f'{path}: text after the library')
    return library


def numbers(text, path, where):
    try:
        return [float(number) for number in text.split(',')]
    except ValueError:
        fail(f'{path}: {where} holds a value that is not a number')


def interpolate(index, values, point):
    """Linear in the index, held at the nearest edge beyond it."""
    if len(index) != len(values):
        fail('an index and its table differ in length')
    if len(index) == 1 or point <= index[0]:
        return values[0]
    if point >= index[-1]:
        return values[-1]
    for lower in range(len(index) - 1):
        if index[lower] <= point <= index[lower + 1]:
            share = (point - index[lower]) / (index[lower + 1] - index[lower])
            return values[lower] + share * (values[lower + 1] - values[lower])
    fail('an index is not ascending')


def points_of(variable, path, where):
    if variable in SLEW_VARIABLES:
        return SLEWS
    if variable in LOAD_VARIABLES:
        return LOADS
    fail(f'{path}: {where} is indexed by {variable}, which this check does not read')


def table_points(group, templates, path, where):
    """The table's values at the fixed operating points, as a tuple."""
    if not group.args or group.args[0] not in templates:
        fail(f'{path}: {where} names no known template')
    variables, indices = templates[group.args[0]]
    indices = list(indices)
    for number in range(len(variables)):
        own = group.complex.get(f'index_{number + 1}')
        if own:
            indices[number] = numbers(own[0][0], path, where)
    rows = group.complex.get('values')
    if not rows or len(rows) != 1:
        fail(f'{path}: {where} has no single values list')
    table = [numbers(row, path, where) for row in rows[0]]
    if len(variables) == 1:
        if len(table) != 1:
            fail(f'{path}: {where} has {len(table)} rows for one variable')
        return tuple(interpolate(indices[0], table[0], point)
                     for point in points_of(variables[0], path, where))
    if len(variables) != 2:
        fail(f'{path}: {where} has {len(variables)} variables')
    if len(table) != len(indices[0]):
        fail(f'{path}: {where} has {len(table)} rows for {len(indices[0])} breakpoints')
    result = []
    for first in points_of(variables[0], path, where):
        for second in points_of(variables[1], path, where):
            along = [interpolate(indices[1], row, second) for row in table]
            result.append(interpolate(indices[0], along, first))
    return tuple(result)


def read_templates(library, path):
    templates = {}
    for group in library.groups:
        if group.kind != 'lu_table_template':
            continue
        variables, indices = [], []
        for number in (1, 2, 3):
            variable = group.attrs.get(f'variable_{number}')
            if variable is None:
                break
            index = group.complex.get(f'index_{number}')
            if not index:
                fail(f'{path}: template {group.args} has no index_{number}')
            variables.append(variable)
            indices.append(numbers(index[0][0], path, f'template {group.args}'))
        templates[group.args[0]] = (variables, indices)
    return templates


def read_view(path, design, corner):
    library = parse(path)
    want = CORNERS[corner]
    if library.args != [f'{design}_{corner}']:
        fail(f'{path}: library {library.args}, not {design}_{corner}')
    for key, attr in (('voltage', 'nom_voltage'), ('temperature', 'nom_temperature')):
        if attr not in library.attrs:
            fail(f'{path}: no {attr}')
        if abs(float(library.attrs[attr]) - want[key]) > 1e-6:
            fail(f'{path}: {attr} {library.attrs[attr]}, not {want[key]} of the {corner} corner')
    templates = read_templates(library, path)
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1 or cells[0].args != [design]:
        fail(f'{path}: not one cell {design}')

    arcs, outputs = {}, {}
    def pins(group, bus=None):
        for child in group.groups:
            if child.kind == 'bus':
                yield from pins(child, child)
            elif child.kind == 'pin':
                yield child, bus
    for pin, bus in pins(cells[0]):
        name = pin.args[0]
        direction = pin.attrs.get('direction') or (bus.attrs.get('direction') if bus else None)
        if direction is None:
            fail(f'{path}: pin {name} has no direction')
        if direction == 'output':
            outputs.setdefault(name, 0)
        for timing in (group for group in pin.groups if group.kind == 'timing'):
            kind = timing.attrs.get('timing_type', 'combinational')
            if kind not in DELAY_TYPES:
                continue
            related = timing.attrs.get('related_pin', '')
            base = (name, related, kind, timing.attrs.get('sdf_cond', ''))
            for table in (group for group in timing.groups if group.kind in DELAY_TABLES):
                key = base + (table.kind,)
                if key in arcs:
                    fail(f'{path}: arc {key} appears twice')
                arcs[key] = table_points(table, templates, path, f'{name} {kind} {table.kind}')
            if kind in CLOCK_TO_OUTPUT and direction == 'output':
                outputs[name] += 1
    if not arcs:
        fail(f'{path}: no delay arc')
    return arcs, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('folder')
    parser.add_argument('--design', default='vp8_me')
    args = parser.parse_args()

    views = {}
    for corner in ORDER:
        views[corner] = read_view(os.path.join(args.folder, f'{args.design}_{corner}.lib'), args.design, corner)

    reference_arcs, reference_outputs = views['slow']
    for corner in ORDER:
        arcs, outputs = views[corner]
        if set(arcs) != set(reference_arcs):
            extra = sorted(set(arcs) ^ set(reference_arcs))[:3]
            fail(f'the {corner} view and the slow one hold different delay arcs, such as {extra}')
        bare = sorted(name for name, count in outputs.items() if count == 0)
        if bare:
            fail(f'{len(bare)} outputs of the {corner} view have no clock-to-output arc, such as {bare[:4]}')

    problems = []
    for key in sorted(reference_arcs):
        fast, typ, slow = (views[corner][0][key] for corner in ORDER)
        for point in range(len(slow)):
            if not fast[point] < typ[point] < slow[point]:
                problems.append(f'{key[0]} {key[2]} {key[4]}{" early" if key[3] else ""}: '
                                f'fast {fast[point]:.4f}, typical {typ[point]:.4f}, slow {slow[point]:.4f}')
                break
    for line in problems[:10]:
        print(f'  out of order: {line}')
    if problems:
        fail(f'{len(problems)} of {len(reference_arcs)} delay tables are not faster at the fast corner '
             'than at the typical one and faster there than at the slow one')

    print(f'{args.folder}: {len(reference_arcs)} delay tables, each fast < typical < slow, '
          f'{len(reference_outputs)} outputs with clock-to-output arcs')
    for corner in ORDER:
        values = [table[0] for key, table in views[corner][0].items() if key[2] in CLOCK_TO_OUTPUT]
        print(f'  {corner:4} clock-to-output at {SLEWS[0]} ns and {LOADS[0] * 1000:.0f} fF: '
              f'{min(values):.3f} to {max(values):.3f} ns')


if __name__ == '__main__':
    main()
