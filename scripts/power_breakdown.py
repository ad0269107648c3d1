#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  Power by unit, kind and memory port
# ==============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

FIGURES = ('power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw',
           'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw')
CROSS_CHECK_LIMIT = 0.05
RATE_MATCH = 0.005
GROUPS_LISTED = 40

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|(?:[^\s{}();:,"\[]|\[[^\]]*\])+')
REFERENCE_LINE = re.compile(r'revision (\S+) +run (r\d+) +figure_mw (\d+\.\d{3}) +estimate_mw (\d+\.\d{3})$')
REFERENCE_AUTHOR = '# Written by scripts/power_breakdown.py'


def fail(message):
    sys.exit(f'{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}')


def read_text(path):
    if not os.path.isfile(path):
        fail(f'missing file {path}')
    with open(path) as handle:
        return handle.read()


# ==============================================================================
# Sign-off report and per-instance table
# ==============================================================================

def read_report(folder):
    report = json.loads(read_text(os.path.join(folder, 'report.json')))
    power = report.get('checks', {}).get('power')
    if not power:
        fail('report.json has no power check')
    figures = report.get('figures', {})
    missing = [name for name in FIGURES + ('workload_ns',) if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f'report.json lacks the figures {", ".join(missing)}')
    total = [item['text'] for item in power.get('items', []) if item.get('name') == 'total']
    if not total:
        fail('report.json has no power total item')
    return report.get('name'), figures, total[0]


def read_instances(folder):
    path = os.path.join(folder, 'power', 'instances.tsv')
    lines = read_text(path).splitlines()
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        fail(f'unexpected header in {path}')
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:6])))
        except (ValueError, IndexError):
            fail(f'{path}:{number}: unparsed line')
        if len(fields) != 6:
            fail(f'{path}:{number}: expected 6 fields')
    if not rows:
        fail(f'no instances in {path}')
    return rows


# ==============================================================================
# Activity, clocks and Liberty
# ==============================================================================

class Activity:
    def __init__(self, folder):
        path = os.path.join(folder, 'activity', 'activity.tcl')
        self.path = path
        self.pins, self.unparsed = {}, set()
        for line in read_text(path).splitlines():
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                name = re.sub(r'\\(.)', r'\1', match.group(1))
                self.pins[name] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                self.unparsed.add(re.sub(r'\\(.)', r'\1', line.split('(', 1)[1].split(')"', 1)[0]))
        if not self.pins:
            fail(f'no activity lines in {path}')

    def get(self, name):
        if name in self.pins:
            return self.pins[name]
        if name in self.unparsed:
            fail(f'unparsed activity line for {name} in {self.path}')
        fail(f'no activity for {name} in {self.path}')


def read_clocks(folder, activity):
    path = os.path.join(folder, 'power', 'mode.sdc')
    clocks = {}
    for match in re.finditer(r'create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]', read_text(path)):
        name, period, port = match.groups()
        clocks[name] = (float(period), activity.get(port)[0])
    if not clocks:
        fail(f'no create_clock on a port in {path}')
    return clocks


def clock_of(rate, clocks):
    for name, (period, clock_rate) in clocks.items():
        if abs(rate - clock_rate) <= RATE_MATCH * clock_rate:
            return name
    return None


def liberty_paths(folder):
    text = read_text(os.path.join(folder, 'power', 'power.tcl'))
    here = re.search(r'set ::so::here "([^"]+)"', text)
    libs = re.search(r'set ::so::libs \[list ((?:"[^"]+"\s*)+)\]', text)
    if not here or not libs:
        fail('power/power.tcl names no Liberty files')
    paths = []
    # A copied folder keeps the command's absolute paths, so files that the
    # command placed in its own power folder are taken from this folder.
    for path in re.findall(r'"([^"]+)"', libs.group(1)):
        if os.path.dirname(path) == here.group(1):
            path = os.path.join(folder, 'power', os.path.basename(path))
        paths.append(path)
    return paths


def parse_liberty(path):
    text = re.sub(r'/\*.*?\*/', ' ', read_text(path), flags=re.S).replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    cells = {}

    # Newlines are kept as tokens because a simple attribute may end without
    # its semicolon, as some memory views have it.
    def group(index):
        node = {'attrs': {}, 'groups': []}
        while True:
            while tokens[index] == '\n':
                index += 1
            if tokens[index] == '}':
                break
            name = tokens[index]
            index += 1
            if tokens[index] == ':':
                end = index + 1
                while tokens[end] not in (';', '}', '\n'):
                    end += 1
                node['attrs'][name] = ' '.join(token.strip('"') for token in tokens[index + 1:end])
                index = end + (tokens[end] == ';')
            elif tokens[index] == '(':
                end = tokens.index(')', index)
                arguments = [token.strip('"') for token in tokens[index + 1:end] if token not in (',', '\n')]
                index = end + 1
                while tokens[index] == '\n' and tokens[index + 1] == '{':
                    index += 1
                if tokens[index] == '{':
                    child, index = group(index + 1)
                    child.update(kind=name, args=arguments)
                    node['groups'].append(child)
                    if name == 'cell' and arguments:
                        cells[arguments[0]] = child
                else:
                    node['attrs'][name] = arguments
                    index += tokens[index] == ';'
            else:
                fail(f'{path}: unexpected token {name!r}')
        return node, index + 1

    try:
        start = tokens.index('{')
        group(start + 1)
    except (ValueError, IndexError):
        fail(f'{path}: unbalanced Liberty groups')
    return cells


def children(node, kind):
    return [child for child in node['groups'] if child['kind'] == kind]


def pin_names(name):
    bus = re.match(r'(\w+)\[(\d+):(\d+)\]$', name)
    if not bus:
        return [name]
    high, low = int(bus.group(2)), int(bus.group(3))
    return [f'{bus.group(1)}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]


def cell_pins(cell):
    pins = {}
    nodes = [({}, pin) for pin in children(cell, 'pin')]
    nodes += [(bus['attrs'], pin) for bus in children(cell, 'bus') for pin in children(bus, 'pin')]
    for inherited, node in nodes:
        for argument in node['args']:
            for name in pin_names(argument):
                pin = pins.setdefault(name, {'attrs': dict(inherited), 'groups': []})
                pin['attrs'].update(node['attrs'])
                pin['groups'] += node['groups']
    return pins


def describe_cell(cell):
    pins = cell_pins(cell)
    outputs = {name: pin['attrs'].get('function', '') for name, pin in pins.items()
               if pin['attrs'].get('direction') == 'output'}
    inputs = [name for name, pin in pins.items() if pin['attrs'].get('direction') == 'input']
    clocks = [name for name, pin in pins.items() if pin['attrs'].get('clock') == 'true']
    state = children(cell, 'ff') + children(cell, 'latch')
    if children(cell, 'memory'):
        return {'kind': 'memory'}
    if 'clock_gating_integrated_cell' in cell['attrs']:
        return {'kind': 'gate'}
    if state:
        variable = state[0]['args'][0]
        stored = [name for name, function in outputs.items() if function == variable]
        if len(clocks) != 1 or len(stored) != 1:
            fail(f'cannot find the clock and output pins of {cell["args"][0]}')
        return {'kind': 'flop', 'clock': clocks[0], 'output': stored[0]}
    if not [function for function in outputs.values() if function not in ('0', '1')]:
        return {'kind': 'fill'}
    if len(inputs) == 1 and len(outputs) == 1 and list(outputs.values())[0] in (inputs[0], '!' + inputs[0]):
        return {'kind': 'buffer', 'input': inputs[0]}
    return {'kind': 'logic'}


def read_cells(paths, used):
    found = {}
    for path in paths:
        for name, cell in parse_liberty(path).items():
            if name in used and name not in found:
                found[name] = cell
    unknown = sorted(used - set(found))
    if unknown:
        fail(f'no Liberty cell for {", ".join(unknown[:5])}')
    return found


# ==============================================================================
# Memory ports
# ==============================================================================

def when_duty(expression, duty):
    tokens = re.findall(r'[A-Za-z_]\w*(?:\[\d+\])?|[!&|^()]', expression)
    if ''.join(tokens) != re.sub(r'\s+', '', expression):
        fail(f'cannot read the when term "{expression}"')
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == '!':
            return 1.0 - unary()
        if token == '(':
            value = either()
            if take() != ')':
                fail(f'unbalanced when term "{expression}"')
            return value
        return duty(token)

    def both():
        value = unary()
        while peek() == '&':
            take()
            value *= unary()
        return value

    def differ():
        value = both()
        while peek() == '^':
            take()
            other = both()
            value = value * (1.0 - other) + other * (1.0 - value)
        return value

    def either():
        value = differ()
        while peek() == '|':
            take()
            other = differ()
            value = value + other - value * other
        return value

    value = either()
    if peek() is not None:
        fail(f'cannot read the when term "{expression}"')
    return value


def scalar_energy(power, path):
    total = 0.0
    for kind in ('rise_power', 'fall_power'):
        tables = children(power, kind)
        if len(tables) != 1 or tables[0]['args'] != ['scalar']:
            fail(f'{path}: {kind} is not a single scalar value')
        total += float(tables[0]['attrs']['values'][0])
    return total * 1e-12


def access_kind(expression, port):
    literals = {}
    for literal in re.sub(r'\s+', '', expression).split('&'):
        match = re.fullmatch(r'(!?)(\w+)', literal)
        if not match:
            return None
        literals[match.group(2)] = not match.group(1)
    if not literals.get(port + 'MEN'):
        return None
    write, read = literals.get(port + 'WEN'), literals.get(port + 'REN')
    return {(True, False): 'write', (False, True): 'read', (True, True): 'both'}.get((write, read))


def port_wiring(instance, port, activity):
    enable, write, read = (activity.get(f'{instance}.{port}{pin}') for pin in ('MEN', 'WEN', 'REN'))
    if read == (0.0, 0.0) and write in (enable, (0.0, 1.0)):
        return 'write'
    if write == (0.0, 0.0) and read in (enable, (0.0, 1.0)):
        return 'read'
    if write[0] == read[0] and abs(write[1] + read[1] - 1.0) < 1e-3:
        return 'single'
    fail(f'{instance} port {port[:-1]}: enables are wired in no known way')


def memory_model(instances, activity, cells, clocks):
    ports, checks = [], []
    for instance, cell_name, internal, *_ in instances:
        cell = cells[cell_name]
        if describe_cell(cell)['kind'] != 'memory':
            continue
        pins = cell_pins(cell)
        modelled = {'access': 0.0, 'other': 0.0, 'counted': 0.0}
        clock_pins = [name for name in pins if pins[name]['attrs'].get('clock') == 'true']
        if not clock_pins:
            fail(f'{cell_name} has no clock pin in its Liberty')
        for name, pin in sorted(pins.items()):
            powers = children(pin, 'internal_power')
            if not powers or pin['attrs'].get('direction') != 'input':
                continue
            density, _ = activity.get(f'{instance}.{name}')
            terms = []
            for power in powers:
                when = power['attrs'].get('when', '')
                chance = when_duty(when, lambda pin_name: activity.get(f'{instance}.{pin_name}')[1]) if when else 1.0
                terms.append((when, scalar_energy(power, cell_name), chance))
            if name not in clock_pins or density == 0.0:
                modelled['other'] += sum(energy * chance * density / 2 for _, energy, chance in terms)
                continue

            port = name[:-len('CLK')]
            if not port.endswith('_'):
                fail(f'{cell_name}: clock pin {name} has no port prefix')
            clock = clock_of(density, clocks)
            if not clock:
                fail(f'{instance}.{name} toggles at no clock rate')
            wiring = port_wiring(instance, port, activity)
            enable_duty = activity.get(f'{instance}.{port}MEN')[1]
            write_duty = activity.get(f'{instance}.{port}WEN')[1]
            shares = {'read': enable_duty, 'write': 0.0, 'both': 0.0}
            if wiring == 'write':
                shares = {'read': 0.0, 'write': enable_duty, 'both': 0.0}
            elif wiring == 'single':
                # The activity holds no joint duty of MEN and WEN, so writes
                # are bounded by the smaller duty and the rest are reads.
                shares['write'] = min(enable_duty, write_duty)
                shares['read'] = enable_duty - shares['write']
            kinds = {}
            for when, energy, chance in terms:
                kind = access_kind(when, port)
                line = energy * chance * density / 2
                if kind is None:
                    modelled['other'] += line
                    continue
                kinds[kind] = (energy, line)
                modelled['access'] += line
            for kind in ('read', 'write'):
                if kind not in kinds:
                    fail(f'{cell_name}: no {kind} term (MEN & {"REN & !WEN" if kind == "read" else "WEN & !REN"}) on {name}')
            for kind in ('read', 'write', 'both'):
                if kind not in kinds or (shares[kind] == 0.0 and kinds[kind][1] == 0.0):
                    continue
                energy, line = kinds[kind]
                counted = energy * density / 2 * shares[kind]
                modelled['counted'] += counted
                ports.append({'instance': instance, 'port': port[:-1], 'kind': kind, 'pin': port + 'MEN',
                              'duty': enable_duty, 'share': shares[kind], 'energy': energy,
                              'reported': line, 'counted': counted, 'period': clocks[clock][0]})
        total = modelled['access'] + modelled['other']
        deviation = (internal - total) / internal if internal else float('inf')
        checks.append({'instance': instance, 'cell': cell_name, 'internal': internal, **modelled,
                       'deviation': deviation})
    if not checks:
        fail('no memory macros in the per-instance table')
    return ports, checks


def counted_estimate(figures, checks):
    # Each memory's reported internal power is replaced by its non-access
    # terms plus the counted access lines, so an access share that the
    # activity and the table disagree on is taken from the table.
    return figures['power_mw'] + 1e3 * sum(check['other'] + check['counted'] - check['internal'] for check in checks)


def analyse(folder, liberty=None):
    name, figures, total_text = read_report(folder)
    instances = read_instances(folder)
    table_sum = 1e3 * sum(row[5] for row in instances)
    if abs(table_sum - figures['power_mw']) > 1e-3 * figures['power_mw']:
        fail(f'instances.tsv adds up to {table_sum:.3f} mW, the report gives {figures["power_mw"]:.3f} mW')
    activity = Activity(folder)
    clocks = read_clocks(folder, activity)
    cells = read_cells(liberty or liberty_paths(folder), {row[1] for row in instances})
    ports, checks = memory_model(instances, activity, cells, clocks)
    return {'name': name, 'figures': figures, 'total_text': total_text, 'instances': instances,
            'activity': activity, 'clocks': clocks, 'cells': cells, 'ports': ports, 'checks': checks,
            'estimate': counted_estimate(figures, checks)}


def cross_check_faults(checks):
    return [f'{check["instance"]}: reported internal {1e3 * check["internal"]:.4f} mW, '
            f'modelled {1e3 * (check["access"] + check["other"]):.4f} mW ({100 * check["deviation"]:+.2f} %)'
            for check in checks if abs(check['deviation']) > CROSS_CHECK_LIMIT]


# ==============================================================================
# Kinds, units and register groups
# ==============================================================================

def classify(analysis):
    activity, clocks = analysis['activity'], analysis['clocks']
    described = {name: describe_cell(cell) for name, cell in analysis['cells'].items()}
    kinds = []
    for instance, cell_name, *_ in analysis['instances']:
        info = described[cell_name]
        kind = info['kind']
        if kind == 'buffer':
            rate = activity.get(f'{instance}.{info["input"]}')[0]
            leaf = instance.rsplit('.', 1)[-1]
            kind = 'clock tree' if leaf.startswith('clkbuf') or clock_of(rate, clocks) else 'logic'
        elif kind == 'flop':
            rate = activity.get(f'{instance}.{info["clock"]}')[0]
            kind = 'ungated flop' if clock_of(rate, clocks) else 'gated flop'
        elif kind == 'gate':
            kind = 'clock gate'
        kinds.append(kind)
    return kinds


def split_path(instance):
    return re.findall(r'(?:[^.\[]|\[[^\]]*\])+', instance)


def units(analysis, kinds):
    arrays = defaultdict(set)
    for instance, *_ in analysis['instances']:
        parts = split_path(instance)
        if len(parts) > 2:
            element = re.fullmatch(r'(.+)\[(\d+)\]', parts[1])
            if element:
                arrays[(parts[0], element.group(1))].add(element.group(2))

    labels = []
    for (instance, *_), kind in zip(analysis['instances'], kinds):
        parts = split_path(instance)
        if len(parts) == 1:
            if kind == 'clock tree':
                labels.append('top level: clock tree')
            elif instance.startswith('spare_'):
                labels.append('top level: spare cells')
            elif kind == 'fill':
                labels.append('top level: fill, antenna, tie')
            else:
                labels.append('top level: buffers and other cells')
        elif len(parts) == 2:
            labels.append(parts[0])
        else:
            element = re.fullmatch(r'(.+)\[(\d+)\]', parts[1])
            if element and len(arrays[(parts[0], element.group(1))]) > 1:
                labels.append(f'{parts[0]}.{element.group(1)}[*]')
            else:
                labels.append(f'{parts[0]}.{parts[1]}')
    return labels


def register_groups(analysis, kinds):
    activity, clocks = analysis['activity'], analysis['clocks']
    described = {name: describe_cell(cell) for name, cell in analysis['cells'].items()}
    clock_rate = clocks['clk'][1] if 'clk' in clocks else max(rate for _, rate in clocks.values())
    groups = defaultdict(lambda: {'flops': 0, 'power': 0.0, 'clock': 0.0, 'toggles': 0.0})
    for (instance, cell_name, _, _, _, total), kind in zip(analysis['instances'], kinds):
        if not kind.endswith('flop'):
            continue
        info = described[cell_name]
        name = re.sub(r'\$.*$', '', instance)
        name = re.sub(r'\[\d+\]$', '', name) if name != instance else re.sub(r'_\d+$', '', name)
        group = groups[name]
        group['flops'] += 1
        group['power'] += total
        group['clock'] += activity.get(f'{instance}.{info["clock"]}')[0] / clock_rate
        group['toggles'] += activity.get(f'{instance}.{info["output"]}')[0] / (clock_rate / 2)
    return groups


# ==============================================================================
# Tables
# ==============================================================================

def rst_table(headers, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(line[column]) for line in [headers] + rows) for column in range(len(headers))]
    numeric = [bool(rows) and all(re.fullmatch(r'[-+]?[\d.e+-]+', row[column]) for row in rows)
               for column in range(len(headers))]

    def line(cells):
        return '  '.join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(cells, widths, numeric)).rstrip()

    rule = '  '.join('=' * width for width in widths)
    return '\n'.join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def title(text, mark='='):
    return f'{text}\n{mark * len(text)}\n'


def power_rows(labels, analysis, order=None):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for label, (_, _, internal, switching, leakage, total) in zip(labels, analysis['instances']):
        entry = sums[label]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    figure = analysis['figures']['power_mw']
    keys = order or sorted(sums, key=lambda key: -sums[key][4])
    # Antenna cells report a small negative internal power
    return [[key, sums[key][0], *(f'{1e3 * value:.3f}'.replace('-0.000', '0.000') for value in sums[key][1:]),
             f'{100e3 * sums[key][4] / figure:.1f}'] for key in keys if key in sums]


def report(analysis, folder):
    figures, ports, checks = analysis['figures'], analysis['ports'], analysis['checks']
    kinds = classify(analysis)
    out = [title(f'Power of {analysis["name"]}'),
           f'Sign-off output {os.path.abspath(folder)}: {analysis["total_text"]}.\n']

    out.append(title('Sign-off figure', '-'))
    out.append('The figure and its parts are read from report.json.\n')
    out.append(rst_table(['part', 'mW'], [[name[:-3].replace('_', ' '), f'{figures[name]:.3f}'] for name in FIGURES]))

    headers = ['group', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', '%']
    out.append('\n' + title('Power by unit', '-'))
    out.append('Instances are summed by the first two levels of their path, generate arrays over their index.\n')
    out.append(rst_table(headers, power_rows(units(analysis, kinds), analysis)))
    out.append('\n' + title('Power by kind', '-'))
    out.append('Flops whose clock pin toggles slower than their clock port are counted as gated.\n')
    kind_order = ['clock tree', 'clock gate', 'gated flop', 'ungated flop', 'logic', 'memory', 'fill']
    rows = power_rows(kinds, analysis, kind_order)
    names = {'clock tree': 'clock tree buffers and inverters', 'clock gate': 'clock gates',
             'gated flop': 'flops behind a clock gate', 'ungated flop': 'ungated flops',
             'memory': 'memory macros', 'fill': 'fill, tap, antenna, tie'}
    out.append(rst_table(headers, [[names.get(row[0], row[0])] + row[1:] for row in rows]))
    memories = [row[0] if kind == 'memory' else None for row, kind in zip(analysis['instances'], kinds)]
    out.append('\n' + title('Power by memory', '-'))
    out.append('Each memory macro instance, as the per-instance table gives it.\n')
    out.append(rst_table(headers, [row for row in power_rows(memories, analysis) if row[0] is not None]))

    period = ports[0]['period']
    cycles = figures['workload_ns'] / period
    out.append('\n' + title('Memory ports', '-'))
    out.append(f'The workload runs {figures["workload_ns"]:.2f} ns (workload_ns in report.json), which is '
               f'{cycles:.0f} cycles of the {period:.4f} ns clock in power/mode.sdc. Accesses are the duty of '
               'the port\'s MEN pin times these cycles. The reported line is the access energy times the '
               'clock rate times the probability of the Liberty when term with its pins taken as '
               'independent, as the analysis takes it. The counted line is the energy times the clock rate '
               'times the share of cycles with that access. A single-port memory has one duty for both '
               'kinds, so its writes are bounded by the smaller of the MEN and WEN duties.\n')
    rows = [[port['instance'], port['port'], port['kind'], port['pin'], f'{port["duty"]:.6f}',
             f'{port["share"] * cycles:.0f}', f'{1e12 * port["energy"]:.4f}', f'{1e3 * port["reported"]:.4f}',
             f'{1e3 * port["counted"]:.4f}'] for port in ports]
    out.append(rst_table(['instance', 'port', 'access', 'pin read', 'duty', 'accesses', 'energy pJ',
                          'reported mW', 'counted mW'], rows))
    out.append('\nEach memory\'s reported internal power against its modelled terms (access terms, and the '
               f'other clock and pin terms). A deviation above {100 * CROSS_CHECK_LIMIT:.0f} % fails.\n')
    rows = [[check['instance'], f'{1e3 * check["internal"]:.4f}', f'{1e3 * check["access"]:.4f}',
             f'{1e3 * check["other"]:.4f}', f'{100 * check["deviation"]:+.2f}', f'{1e3 * check["counted"]:.4f}']
            for check in checks]
    out.append(rst_table(['instance', 'reported mW', 'access mW', 'other mW', 'deviation %', 'counted mW'], rows))

    banks = [port for port in ports if '.u_bank_' in port['instance'] and port['kind'] == 'read']
    reported = sum(check['access'] for check in checks)
    counted = sum(check['counted'] for check in checks)
    out.append('\n' + title('Counted estimate', '-'))
    out.append('This is an estimate. It is the sign-off figure with each memory\'s reported internal power '
               'replaced by its other terms and its counted access lines.\n')
    out.append(rst_table(['item', 'mW'], [
        ['sign-off figure', f'{figures["power_mw"]:.3f}'],
        ['memory access lines, reported', f'{1e3 * reported:.3f}'],
        ['memory access lines, counted', f'{1e3 * counted:.3f}'],
        [f'window bank reads ({len(banks)} ports), reported', f'{1e3 * sum(port["reported"] for port in banks):.3f}'],
        [f'window bank reads ({len(banks)} ports), counted', f'{1e3 * sum(port["counted"] for port in banks):.3f}'],
        ['counted estimate', f'{analysis["estimate"]:.3f}']]))

    groups = register_groups(analysis, kinds)
    ranked = sorted(groups.items(), key=lambda item: -item[1]['power'])[:GROUPS_LISTED]
    out.append('\n' + title('Register groups', '-'))
    out.append(f'The {len(ranked)} flop groups of highest power, by path up to the register name. The clock '
               'duty is the clock pin toggle rate over that of clk, and Q activity is toggles per clk cycle, '
               'both averaged over the group.\n')
    rows = [[name, group['flops'], f'{1e3 * group["power"]:.3f}', f'{group["clock"] / group["flops"]:.4f}',
             f'{group["toggles"] / group["flops"]:.4f}'] for name, group in ranked]
    out.append(rst_table(['register', 'flops', 'power mW', 'clock duty', 'Q toggles'], rows))
    return '\n'.join(out) + '\n'


# ==============================================================================
# Comparison of two sign-off outputs
# ==============================================================================

def sums_by(labels, analysis):
    sums = defaultdict(float)
    for label, row in zip(labels, analysis['instances']):
        if label is not None:
            sums[label] += 1e3 * row[5]
    return sums


def change_rows(before, after, order=None):
    keys = order or sorted(set(before) | set(after), key=lambda key: after.get(key, 0.0) - before.get(key, 0.0))
    rows = []
    for key in keys:
        old, new = before.get(key, 0.0), after.get(key, 0.0)
        rows.append([key, f'{old:.3f}', f'{new:.3f}', f'{new - old:+.3f}',
                     f'{100 * (new - old) / old:+.1f}' if old > 0 else '-'])
    return rows


def memory_sums(analysis, field):
    sums = defaultdict(float)
    for port in analysis['ports']:
        sums[port['instance']] += 1e3 * port[field]
    return sums


def compare(before, after, before_folder, after_folder):
    headers = ['item', 'before mW', 'after mW', 'change mW', 'change %']
    out = [title(f'Power of {after["name"]} against an earlier sign-off output'),
           f'Before: {os.path.abspath(before_folder)}: {before["total_text"]}.\n',
           f'After: {os.path.abspath(after_folder)}: {after["total_text"]}.\n']
    out.append(title('Sign-off figure and counted estimate', '-'))
    rows = change_rows({name[:-3].replace('_', ' '): before['figures'][name] for name in FIGURES},
                       {name[:-3].replace('_', ' '): after['figures'][name] for name in FIGURES},
                       [name[:-3].replace('_', ' ') for name in FIGURES])
    rows += change_rows({'counted estimate': before['estimate']}, {'counted estimate': after['estimate']})
    out.append(rst_table(headers, rows))

    kinds_before, kinds_after = classify(before), classify(after)
    kind_order = ['clock tree', 'clock gate', 'gated flop', 'ungated flop', 'logic', 'memory', 'fill']
    out.append('\n' + title('By kind', '-'))
    out.append('Flops whose clock pin toggles slower than their clock port are counted as gated.\n')
    out.append(rst_table(headers, change_rows(sums_by(kinds_before, before), sums_by(kinds_after, after),
                                              kind_order)))

    out.append('\n' + title('By unit', '-'))
    out.append('Instances are summed by the first two levels of their path, generate arrays over their '
               'index; largest saving first.\n')
    out.append(rst_table(headers, change_rows(sums_by(units(before, kinds_before), before),
                                              sums_by(units(after, kinds_after), after))))

    out.append('\n' + title('By memory', '-'))
    out.append('Each memory\'s access lines, as the sign-off figure weights them (reported) and as the '
               'counted estimate counts them.\n')
    names = sorted(set(memory_sums(before, 'reported')) | set(memory_sums(after, 'reported')))
    rows = []
    for field in ('reported', 'counted'):
        old, new = memory_sums(before, field), memory_sums(after, field)
        for row in change_rows(old, new, names):
            rows.append([f'{row[0]} ({field})'] + row[1:])
        rows += change_rows({f'all memories ({field})': sum(old.values())},
                            {f'all memories ({field})': sum(new.values())})
    out.append(rst_table(headers, rows))
    return '\n'.join(out) + '\n'


# ==============================================================================
# Reference file
# ==============================================================================

def read_reference(path):
    records = {}
    text = read_text(path)
    if not any(line.startswith(REFERENCE_AUTHOR + ' ') for line in text.splitlines()):
        fail(f'{path} does not say that scripts/power_breakdown.py wrote it')
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith('#'):
            continue
        match = REFERENCE_LINE.match(line)
        if not match:
            fail(f'{path}:{number}: malformed line')
        if match.group(1) in records:
            fail(f'{path}:{number}: revision {match.group(1)} given twice')
        records[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not records:
        fail(f'no revision in {path}')
    return records


def write_reference(path, revision, run, analysis):
    records = read_reference(path) if os.path.exists(path) else {}
    records[revision] = (run, analysis['figures']['power_mw'], analysis['estimate'])
    width = max(len(name) for name in records)
    with open(path, 'w') as out:
        out.write('# ' + '=' * 78 + '\n')
        out.write('# power_reference.txt  Release 1.4 counted power estimates\n')
        out.write('# ' + '=' * 78 + '\n')
        out.write(REFERENCE_AUTHOR + ' --reference-out from the sign-off output\n')
        out.write('# of each revision in the run given. Figures are in mW. The estimate counts\n')
        out.write('# each memory access from the duty of its enable pin.\n')
        for name in sorted(records):
            run_name, figure, estimate = records[name]
            out.write(f'revision {name.ljust(width)}  run {run_name}  figure_mw {figure:.3f}  '
                      f'estimate_mw {estimate:.3f}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--liberty', action='append', help='Liberty files in place of those in power.tcl')
    parser.add_argument('--out')
    parser.add_argument('--reference-out')
    parser.add_argument('--revision')
    parser.add_argument('--run')
    parser.add_argument('--before', help='an earlier sign-off output: report the change from it')
    args = parser.parse_args()
    if args.reference_out and not (args.revision and args.run and re.fullmatch(r'r\d+', args.run)):
        fail('--reference-out needs --revision and --run (such as r21)')

    analysis = analyse(args.folder, args.liberty)
    faults = cross_check_faults(analysis['checks'])
    if faults:
        fail('memory power off the modelled terms by more than '
             f'{100 * CROSS_CHECK_LIMIT:.0f} %:\n  ' + '\n  '.join(faults))

    if args.reference_out:
        if args.revision != analysis['name']:
            fail(f'--revision {args.revision} but report.json is of {analysis["name"]}')
        write_reference(args.reference_out, args.revision, args.run, analysis)
        print(f'power_breakdown: {args.revision} estimate {analysis["estimate"]:.3f} mW '
              f'written to {args.reference_out}')
        return

    if args.before:
        earlier = analyse(args.before, args.liberty)
        faults = cross_check_faults(earlier['checks'])
        if faults:
            fail('memory power of the earlier output off the modelled terms by more than '
                 f'{100 * CROSS_CHECK_LIMIT:.0f} %:\n  ' + '\n  '.join(faults))
        text = compare(earlier, analysis, args.before, args.folder)
    else:
        text = report(analysis, args.folder)
    if args.out:
        with open(args.out, 'w') as out:
            out.write(text)
        print(f'power_breakdown: {analysis["name"]} figure {analysis["figures"]["power_mw"]:.3f} mW, '
              f'counted estimate {analysis["estimate"]:.3f} mW, written to {args.out}')
    else:
        sys.stdout.write(text)


if __name__ == '__main__':
    main()
