#!/usr/bin/env python3
# ==============================================================================
# spare_report.py  Free and used spare cells of a layout, by region
# ==============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

TIE_MASTERS = {'sg13g2_tiehi', 'sg13g2_tielo'}
ANTENNA = 'sg13g2_antennanp'
SCAN_FLOP = 'sg13g2_sdf'
TIE_FANOUT = 8
REVISIONS = ('base', 'revision')
SKIPPED_CLASSES = ('BLOCK', 'CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL', 'ENDCAP', 'PAD', 'COVER')

SPARE_NAME = re.compile(r'spare_([^_]+)_(?:(tie|leaf)_)?(\d+)$')
NET_HEAD = re.compile(r'\s*-\s+(\S+)\s*')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)\s*')
COMPONENT = re.compile(r'\s*-\s+(\S+)\s+(\S+)(.*)', re.S)
PLACEMENT = re.compile(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)')
PORT = re.compile(r'\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)', re.S)


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f'cannot read {path}: {error}')


def plain(name):
    return re.sub(r'\\(.)', r'\1', name) if '\\' in name else name


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

class Plan:
    def __init__(self):
        self.regions = {}
        self.counts = {}
        self.minimum = {}
        self.clocks = {}


def read_plan(path, problems):
    plan = Plan()
    records = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split('#', 1)[0].split()
        if fields:
            records.append((number, fields))

    for number, fields in records:
        if fields[0] == 'region':
            if len(fields) < 2:
                problems.append(f'{path}:{number}: region record without a name')
            elif fields[1] in plan.regions:
                problems.append(f'{path}:{number}: region {fields[1]} is declared twice')
            else:
                plan.regions[fields[1]] = ' '.join(fields[2:])

    for number, fields in records:
        where = f'{path}:{number}'
        if fields[0] == 'region':
            continue
        if fields[0] in ('area', 'clock'):
            read_placement_record(plan, fields, where, problems)
            continue
        if fields[0] not in ('cell', 'free'):
            problems.append(f'{where}: unknown record {fields[0]}')
            continue
        if len(fields) != 4 or not fields[3].isdigit():
            problems.append(f'{where}: cannot read "{" ".join(fields)}"')
            continue
        region, item, value = fields[1], fields[2], int(fields[3])
        if region not in plan.regions:
            problems.append(f'{where}: region {region} is not declared')
            continue
        if fields[0] == 'cell':
            key, table = (region, item), plan.counts
        else:
            if item not in REVISIONS:
                problems.append(f'{where}: revision {item} is neither base nor revision')
                continue
            key, table = (region, item), plan.minimum
        if key in table:
            problems.append(f'{where}: second {fields[0]} record for {region} {item}')
            continue
        table[key] = value

    if not plan.regions:
        problems.append(f'{path}: no regions declared')
    for region in plan.regions:
        flops = sum(count for (place, master), count in plan.counts.items()
                    if place == region and master.startswith(SCAN_FLOP))
        clocked = sum(count for (place, _), count in plan.clocks.items() if place == region)
        if plan.clocks and clocked != flops:
            problems.append(f'{path}: region {region} plans {flops} spare flops and {clocked} on clocks')
    return plan


# Boxes and clock domains are read for their form and sums only. Where spare
# cells lie and which clock leaf a spare flop is on are not checked here.
def read_placement_record(plan, fields, where, problems):
    if len(fields) < 2 or fields[1] not in plan.regions:
        problems.append(f'{where}: region {fields[1] if len(fields) > 1 else "-"} is not declared')
    elif fields[0] == 'area':
        try:
            box = [float(value) for value in fields[2:]]
        except ValueError:
            box = []
        if len(box) != 5 or box[0] >= box[2] or box[1] >= box[3] or not 0 < box[4] <= 1:
            problems.append(f'{where}: cannot read "{" ".join(fields)}"')
    elif len(fields) != 4 or not fields[3].isdigit():
        problems.append(f'{where}: cannot read "{" ".join(fields)}"')
    elif (fields[1], fields[2]) in plan.clocks:
        problems.append(f'{where}: second clock record for {fields[1]} {fields[2]}')
    else:
        plan.clocks[(fields[1], fields[2])] = int(fields[3])


# ------------------------------------------------------------------------------
# LEF pin directions
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, kind):
        self.kind = kind
        self.inputs, self.outputs, self.inouts, self.undirected = [], [], [], []


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
            kind = re.search(r'^\s*CLASS\s+([^;]*?)\s*;', macro.group(2), re.M)
            master = Master(' '.join(kind.group(1).split()) if kind else '')
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', macro.group(2), re.S | re.M):
                use = re.search(r'\bUSE\s+(\w+)', pin.group(2))
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                direction = re.search(r'\bDIRECTION\s+(\w+)', pin.group(2))
                if not direction:
                    master.undirected.append(pin.group(1))
                elif direction.group(1) == 'INPUT':
                    master.inputs.append(pin.group(1))
                elif direction.group(1) == 'OUTPUT':
                    master.outputs.append(pin.group(1))
                else:
                    master.inouts.append(pin.group(1))
            masters[macro.group(1)] = master
    return masters


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

def statements(text, name, problems, required=True):
    head = re.search(rf'^\s*{name}\s+(\d+)\s*;', text, re.M)
    if not head:
        if required:
            problems.append(f'no {name} section')
        return []
    end = re.compile(rf'^\s*END\s+{name}\b', re.M).search(text, head.end())
    if not end:
        problems.append(f'{name} section has no END')
        return []
    pieces = text[head.end():end.start()].split(';')
    if pieces[-1].strip():
        problems.append(f'{name}: cannot read "{pieces[-1].strip()[:60]}"')
    found = pieces[:-1]
    if len(found) != int(head.group(1)):
        problems.append(f'{name} declares {head.group(1)} entries and holds {len(found)}')
    return found


def read_def(path, problems):
    text = read_text(path)
    components, ports, nets = {}, {}, {}

    for statement in statements(text, 'COMPONENTS', problems):
        match = COMPONENT.match(statement)
        if not match:
            problems.append(f'COMPONENTS: cannot read "{statement.strip()[:60]}"')
            continue
        place = PLACEMENT.search(match.group(3))
        location = (int(place.group(1)), int(place.group(2))) if place else None
        components[plain(match.group(1))] = (match.group(2), location)

    for statement in statements(text, 'PINS', problems, required=False):
        match = PORT.match(statement)
        if not match:
            problems.append(f'PINS: cannot read "{statement.strip()[:60]}"')
            continue
        direction = re.search(r'\+\s*DIRECTION\s+(\w+)', match.group(3))
        ports[plain(match.group(1))] = direction.group(1) if direction else None

    for statement in statements(text, 'NETS', problems):
        head = NET_HEAD.match(statement)
        if not head:
            problems.append(f'NETS: cannot read "{statement.strip()[:60]}"')
            continue
        connections, position = [], head.end()
        while True:
            pair = CONNECTION.match(statement, position)
            if not pair:
                break
            connections.append((plain(pair.group(1)), plain(pair.group(2))))
            position = pair.end()
        rest = statement[position:]
        if rest.strip() and not rest.lstrip().startswith('+'):
            problems.append(f'NETS: net {plain(head.group(1))}: cannot read "{rest.strip()[:60]}"')
        nets[plain(head.group(1))] = connections

    return components, ports, nets


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self, components, ports, nets, masters, problems):
        self.components, self.ports, self.nets, self.masters = components, ports, nets, masters
        self.pins = defaultdict(dict)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == '*':
                    problems.append(f'net {net}: wildcard connection ( * {pin} )')
                elif instance == 'PIN':
                    if pin not in ports:
                        problems.append(f'net {net}: port {pin} is not in PINS')
                elif instance not in components:
                    problems.append(f'net {net}: instance {instance} is not in COMPONENTS')
                else:
                    self.pins[instance][pin] = net

        missing = defaultdict(int)
        for master, _ in components.values():
            if master not in masters:
                missing[master] += 1
        for master, count in sorted(missing.items()):
            problems.append(f'master {master} ({count} instances) is in no LEF file given')
        placed = {master for master, _ in components.values()}
        for name, master in sorted(masters.items()):
            if master.undirected and name in placed:
                problems.append(f'master {name}: pins without DIRECTION: {" ".join(master.undirected)}')

        self.tie_nets = {}
        for instance, (master, _) in components.items():
            if master in TIE_MASTERS and master in masters:
                for pin in masters[master].outputs:
                    net = self.pins[instance].get(pin)
                    if net is not None:
                        self.tie_nets[net] = instance

    def master(self, instance):
        return self.masters.get(self.components[instance][0])

    def driven(self, net):
        for instance, pin in self.nets.get(net, ()):
            if instance == 'PIN':
                if self.ports.get(pin) in ('INPUT', 'INOUT'):
                    return True
            elif instance in self.components:
                master = self.master(instance)
                if master and (pin in master.outputs or pin in master.inouts):
                    return True
        return False

    def alone(self, instance, pin):
        net = self.pins[instance].get(pin)
        return net is None or len(self.nets[net]) == 1

    def loads(self, net):
        return len(self.nets.get(net, ())) - 1

    def floating(self, instance, master, diode=False):
        found = []
        for pin in master.inputs:
            net = self.pins[instance].get(pin)
            if net is None:
                if not diode:
                    found.append((instance, pin, 'on no net'))
            elif net not in self.tie_nets and not self.driven(net):
                found.append((instance, pin, f'net {net} has no driver'))
        return found


# ------------------------------------------------------------------------------
# Spare states
# ------------------------------------------------------------------------------

def spare_free(layout, instance, master_name, master, problems):
    pins = layout.pins[instance]
    if master_name.startswith(SCAN_FLOP):
        if 'D' not in master.inputs:
            problems.append(f'{instance}: scan flop {master_name} has no input D')
            return False
        return pins.get('D') in layout.tie_nets
    if master_name == ANTENNA:
        return all(pins.get(pin) is None or pins.get(pin) in layout.tie_nets for pin in master.inputs)
    tied = all(pins.get(pin) in layout.tie_nets for pin in master.inputs)
    return tied and all(layout.alone(instance, pin) for pin in master.outputs)


def nearest(location, spares):
    best, best_distance = None, None
    for name, region, place in spares:
        distance = math.hypot(place[0] - location[0], place[1] - location[1])
        if best_distance is None or distance < best_distance:
            best, best_distance = (name, region), distance
    return best, best_distance


def table(rows, numeric):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column in numeric else text.ljust(widths[column]))
        lines.append('  ' + '  '.join(cells).rstrip())
    return lines


def section(title, rows, numeric=(), empty='none'):
    print()
    print(title)
    if len(rows) > 1:
        for line in table(rows, numeric):
            print(line)
    else:
        print(f'  {empty}')


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(args):
    problems = []
    plan = read_plan(args.plan, problems)
    masters = read_lefs(args.lef)
    if not masters:
        problems.append('no MACRO read from the LEF files')
    components, ports, nets = read_def(args.def_file, problems)
    layout = Layout(components, ports, nets, masters, problems)

    # Spare, tie, leaf and base instances
    spares, ties, leaves, base = [], [], [], []
    for instance in sorted(components):
        master_name, location = components[instance]
        if not instance.startswith('spare_'):
            base.append(instance)
            continue
        match = SPARE_NAME.match(instance)
        if not match:
            problems.append(f'{instance}: spare name not of the form spare_REGION_N, _tie_N or _leaf_N')
            continue
        region, kind = match.group(1), match.group(2)
        if region not in plan.regions:
            problems.append(f'{instance}: region {region} is not in the plan')
        if kind == 'tie':
            if master_name not in TIE_MASTERS:
                problems.append(f'{instance}: tie cell of master {master_name}')
            ties.append(instance)
        elif kind == 'leaf':
            leaves.append((instance, region))
        else:
            spares.append((instance, region))

    # Spare cells
    placed, used, free = defaultdict(int), defaultdict(int), defaultdict(int)
    used_list, floating, anchors = [], [], []
    for instance, region in spares:
        master_name, location = components[instance]
        if region in plan.regions and (region, master_name) not in plan.counts:
            problems.append(f'{instance}: master {master_name} is not planned in region {region}')
        master = masters.get(master_name)
        if master is None:
            continue
        key = (region, master_name)
        placed[key] += 1
        if location is not None:
            anchors.append((instance, region, location))
        else:
            problems.append(f'{instance}: spare is not placed')
        floating += layout.floating(instance, master, diode=master_name == ANTENNA)
        if spare_free(layout, instance, master_name, master, problems):
            free[key] += 1
        else:
            used[key] += 1
            outputs = [layout.pins[instance].get(pin) for pin in master.outputs + master.inouts]
            used_list.append((instance, master_name, ' '.join(net for net in outputs if net) or '-'))

    # Base cells left tied and unconnected
    freed_rows, freed_count = [], defaultdict(int)
    for instance in base:
        master_name, location = components[instance]
        master = masters.get(master_name)
        if master is None or master_name in TIE_MASTERS or master.kind.startswith(SKIPPED_CLASSES):
            continue
        if not master.inputs or not master.outputs:
            continue
        if not all(layout.alone(instance, pin) for pin in master.outputs + master.inouts):
            continue
        pins = layout.pins[instance]
        if any(pins.get(pin) not in layout.tie_nets and pins.get(pin) is not None and layout.driven(pins[pin])
               for pin in master.inputs):
            continue
        loose = layout.floating(instance, master)
        floating += loose
        if location is None:
            problems.append(f'{instance}: freed base cell is not placed')
            anchor, distance = (None, None), None
        else:
            anchor, distance = nearest(location, anchors)
            anchor = anchor or (None, None)
        region = anchor[1] or '-'
        if anchor[1] is None:
            problems.append(f'{instance}: freed base cell has no spare cell to take its region from')
        if not loose and anchor[1] is not None:
            freed_count[region] += 1
        state = 'floating' if loose else 'free'
        near = f'{anchor[0]} at {distance / 1000:.1f} um' if anchor[0] else '-'
        freed_rows.append((instance, master_name, region, state, near))

    # Plan against the layout
    for region in plan.regions:
        if not any(key[0] == region for key in placed):
            problems.append(f'region {region} has no spare cells in the layout')
    if args.revision == 'base':
        for (region, master_name), count in sorted(plan.counts.items()):
            if placed[(region, master_name)] < count:
                problems.append(f'region {region}: {placed[(region, master_name)]} {master_name} placed, '
                                f'{count} planned')

    # Ties
    tie_rows, tie_max, tie_max_name = [], 0, '-'
    for net, instance in sorted(layout.tie_nets.items()):
        fanout = layout.loads(net)
        if fanout > tie_max:
            tie_max, tie_max_name = fanout, instance
        if fanout > TIE_FANOUT:
            tie_rows.append((instance, components[instance][0], net, fanout))
            problems.append(f'{instance}: tie output drives {fanout} pins, limit {TIE_FANOUT}')

    for instance, pin, reason in floating:
        problems.append(f'floating input {instance}/{pin}: {reason}')

    # Output
    print(f'spare_report: {args.def_file}, revision {args.revision}')

    rows = [('region', 'master', 'planned', 'placed', 'used', 'free')]
    keys = sorted(set(plan.counts) | set(placed))
    for region, master_name in keys:
        key = (region, master_name)
        planned = plan.counts.get(key, '-')
        rows.append((region, master_name, planned, placed[key], used[key], free[key]))
    section('Spare cells by region and type', rows, numeric=(2, 3, 4, 5))

    rows = [('region', 'planned', 'placed', 'used', 'free', 'freed base', 'total free', 'minimum', 'result')]
    for region in sorted(set(plan.regions) | {key[0] for key in placed}):
        planned = sum(count for key, count in plan.counts.items() if key[0] == region)
        region_placed = sum(count for key, count in placed.items() if key[0] == region)
        region_used = sum(count for key, count in used.items() if key[0] == region)
        region_free = sum(count for key, count in free.items() if key[0] == region)
        total = region_free + freed_count[region]
        minimum = plan.minimum.get((region, args.revision))
        if region not in plan.regions:
            result = 'not in the plan'
        elif minimum is None:
            result = 'no minimum'
            problems.append(f'region {region} has no free minimum for the {args.revision} layout')
        elif total < minimum:
            result = 'below minimum'
            problems.append(f'region {region} is below its minimum: {total} free, minimum {minimum}')
        else:
            result = 'ok'
        rows.append((region, planned, region_placed, region_used, region_free, freed_count[region], total,
                     '-' if minimum is None else minimum, result))
    section('Free spares by region', rows, numeric=(1, 2, 3, 4, 5, 6, 7))

    section('Used spares', [('instance', 'master', 'output nets')] + used_list)
    section('Freed base cells', [('instance', 'master', 'region', 'state', 'nearest spare')] + freed_rows)

    rows = [('instance', 'master', 'region', 'input net', 'loads')]
    for instance, region in leaves:
        master = masters.get(components[instance][0])
        inputs = [layout.pins[instance].get(pin) for pin in master.inputs] if master else []
        outputs = [layout.pins[instance].get(pin) for pin in master.outputs] if master else []
        load = sum(layout.loads(net) for net in outputs if net)
        rows.append((instance, components[instance][0], region, ' '.join(net or '-' for net in inputs) or '-', load))
    section('Clock leaf buffers for spare flops', rows, numeric=(4,))

    print()
    print('Tie cells')
    print(f'  {len(layout.tie_nets)} tie nets, {len(ties)} spare tie cells, '
          f'largest fanout {tie_max} ({tie_max_name}), limit {TIE_FANOUT}')
    if tie_rows:
        for line in table([('instance', 'master', 'net', 'fanout')] + tie_rows, numeric=(3,)):
            print(line)

    section('Floating inputs', [('instance', 'pin', 'reason')] + floating)

    if problems:
        print()
        print('Problems')
        for problem in problems:
            print(f'  {problem}')
    print()
    print('spare_report: PASS' if not problems else f'spare_report: FAIL ({len(problems)} problems)')
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--lef', action='append', required=True, help='cell LEF, repeatable')
    parser.add_argument('--plan', required=True, help='spare plan')
    parser.add_argument('--revision', required=True, choices=REVISIONS)
    args = parser.parse_args()
    try:
        return report(args)
    except InputError as error:
        print(f'spare_report: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
