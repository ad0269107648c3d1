#!/usr/bin/env python3
# ==============================================================================
# spare_picture.py  Layout pictures of spare cells and revision wiring
# ==============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

TIE_MASTERS = {'sg13g2_tiehi', 'sg13g2_tielo'}
ANTENNA = 'sg13g2_antennanp'
SCAN_FLOP = 'sg13g2_sdf'
UNSHADED = re.compile(r'(fill|tap|decap)')
WIRING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}

SPARE_NAME = re.compile(r'spare_([^_]+)_(?:(tie|leaf)_)?(\d+)$')
COMPONENT = re.compile(r'\s*-\s+(\S+)\s+(\S+)(.*)', re.S)
PLACEMENT = re.compile(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
NET_HEAD = re.compile(r'\s*-\s+(\S+)\s*')
CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)\s*')
ROUTE_TOKEN = re.compile(r'[()]|[^\s()]+')

COLOURS = '''\
base picture:
  light grey shading    standard-cell density in square bins
  light blue            memories
  red, green, blue      spares of regions a, b and c (5 px squares),
                        the plan's boxes outlined in the same colour
  dark red, green, blue tie cells of the spares (3 px squares)
  black hollow square   clock leaf buffers of the spare flops

revision picture:
  paler shading, memories and boxes as in the base picture
  grey                  free spares (3 px squares)
  red                   used spare gates (7 px squares, black edge)
  magenta               used spare flops (7 px squares, black edge)
  teal                  base cells driving a net that base lacks
  orange                routed wires of the revision's new nets
  pale orange, thinner  the same for new nets driven by a tie cell
'''

REGION_COLOURS = {'a': (220, 30, 30), 'b': (20, 150, 40), 'c': (30, 70, 220)}
SPARE_COLOURS = [(200, 120, 0), (140, 60, 180), (0, 140, 140)]
BLACK = (0, 0, 0)
FREE_GREY = (140, 140, 140)
USED_GATE = (230, 0, 0)
USED_FLOP = (220, 0, 220)
REUSED = (0, 150, 150)
WIRE = (255, 130, 0)
TIE_WIRE = (250, 200, 150)


def fail(message):
    sys.exit(f'spare_picture: {message}')


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f'cannot read {path}: {error}')


def plain(name):
    return re.sub(r'\\(.)', r'\1', name) if '\\' in name else name


def darker(colour, share):
    return tuple(int(value * share) for value in colour)


def paler(colour, share):
    return tuple(int(255 - (255 - value) * share) for value in colour)


# ------------------------------------------------------------------------------
# Plan and LEF
# ------------------------------------------------------------------------------

def read_plan(path):
    regions, areas = [], []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        where = f'{path}:{number}'
        if fields[0] == 'region' and len(fields) >= 2:
            regions.append(fields[1])
        elif fields[0] == 'area' and len(fields) == 7:
            try:
                box = [float(value) for value in fields[2:6]]
            except ValueError:
                fail(f'{where}: cannot read "{line.strip()}"')
            areas.append((fields[1], box))
        elif fields[0] not in ('cell', 'clock', 'free'):
            fail(f'{where}: cannot read "{line.strip()}"')
    if not regions:
        fail(f'{path}: no regions declared')
    for region, _ in areas:
        if region not in regions:
            fail(f'{path}: area of region {region}, which is not declared')
    return regions, areas


class Master:
    def __init__(self, width, height, block):
        self.width, self.height, self.block = width, height, block
        self.inputs, self.outputs = [], []


def read_lefs(paths):
    masters = {}
    for path in paths:
        found = 0
        for macro in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', read_text(path), re.S | re.M):
            body = macro.group(2)
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body, re.M)
            if not size:
                fail(f'{path}: macro {macro.group(1)} has no SIZE')
            kind = re.search(r'^\s*CLASS\s+(\w+)', body, re.M)
            master = Master(float(size.group(1)), float(size.group(2)), bool(kind and kind.group(1) == 'BLOCK'))
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
                direction = re.search(r'\bDIRECTION\s+(\w+)', pin.group(2))
                if direction and direction.group(1) == 'INPUT':
                    master.inputs.append(pin.group(1))
                elif direction and direction.group(1) in ('OUTPUT', 'INOUT'):
                    master.outputs.append(pin.group(1))
            masters[macro.group(1)] = master
            found += 1
        if not found:
            fail(f'{path}: no MACRO read')
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def statements(text, name, path):
    head = re.search(rf'^\s*{name}\s+(\d+)\s*;', text, re.M)
    if not head:
        fail(f'{path}: no {name} section')
    end = re.compile(rf'^\s*END\s+{name}\b', re.M).search(text, head.end())
    if not end:
        fail(f'{path}: {name} section has no END')
    pieces = text[head.end():end.start()].split(';')
    if pieces[-1].strip():
        fail(f'{path}: {name}: cannot read "{pieces[-1].strip()[:60]}"')
    if len(pieces) - 1 != int(head.group(1)):
        fail(f'{path}: {name} declares {head.group(1)} entries and holds {len(pieces) - 1}')
    return pieces[:-1]


class Layout:
    def __init__(self, path, routes):
        text = read_text(path)
        units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
        die = re.search(r'^\s*DIEAREA\s+([^;]*);', text, re.M)
        if not units or not die:
            fail(f'{path}: no UNITS or DIEAREA')
        self.units = int(units.group(1))
        corners = [int(value) for value in re.findall(r'-?\d+', die.group(1))]
        if len(corners) < 4 or len(corners) % 2:
            fail(f'{path}: cannot read DIEAREA "{die.group(1).strip()}"')
        xs, ys = corners[0::2], corners[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        self.components = {}
        unplaced = []
        for statement in statements(text, 'COMPONENTS', path):
            match = COMPONENT.match(statement)
            if not match:
                fail(f'{path}: COMPONENTS: cannot read "{statement.strip()[:60]}"')
            place = PLACEMENT.search(match.group(3))
            if not place:
                unplaced.append(match.group(1))
                continue
            self.components[plain(match.group(1))] = (match.group(2), int(place.group(1)), int(place.group(2)),
                                                      place.group(3))
        if unplaced:
            fail(f'{path}: {len(unplaced)} components are not placed, such as {unplaced[0]}')
        if not self.components:
            fail(f'{path}: COMPONENTS is empty')

        self.nets, self.routes = {}, {}
        self.pins = defaultdict(dict)
        for statement in statements(text, 'NETS', path):
            head = NET_HEAD.match(statement)
            if not head:
                fail(f'{path}: NETS: cannot read "{statement.strip()[:60]}"')
            name = plain(head.group(1))
            connections, position = [], head.end()
            while True:
                pair = CONNECTION.match(statement, position)
                if not pair:
                    break
                connection = (plain(pair.group(1)), plain(pair.group(2)))
                if connection[0] not in self.components and connection[0] not in ('PIN', '*'):
                    fail(f'{path}: net {name}: instance {connection[0]} is not in COMPONENTS')
                connections.append(connection)
                self.pins[connection[0]][connection[1]] = name
                position = pair.end()
            rest = statement[position:]
            if rest.strip() and not rest.lstrip().startswith('+'):
                fail(f'{path}: net {name}: cannot read "{rest.strip()[:60]}"')
            self.nets[name] = frozenset(connections)
            if routes:
                self.routes[name] = rest

    def tie_nets(self, masters):
        found = set()
        for instance, (master, *_) in self.components.items():
            if master in TIE_MASTERS:
                found.update(self.pins[instance][pin] for pin in masters[master].outputs if pin in self.pins[instance])
        return found


# Patches (RECT) and vias are below a pixel at the picture's scale, so only
# the wire centre lines are drawn.
def wire_segments(net, text, path):
    tokens = ROUTE_TOKEN.findall(text)
    segments = []
    wiring, layer, previous = False, None, None
    index = 0

    def point(start):
        end = start + 1
        while end < len(tokens) and tokens[end] != ')':
            end += 1
        values = tokens[start + 1:end]
        if tokens[start:start + 1] != ['('] or end == len(tokens) or len(values) not in (2, 3):
            fail(f'{path}: net {net}: cannot read the point "{" ".join(tokens[start:end + 1])}"')
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == '*':
                if previous is None:
                    fail(f'{path}: net {net}: "*" with no point before it')
                coordinates.append(previous[axis])
            elif re.fullmatch(r'-?\d+', value):
                coordinates.append(int(value))
            else:
                fail(f'{path}: net {net}: cannot read the point "{" ".join(tokens[start:end + 1])}"')
        return tuple(coordinates), end + 1

    while index < len(tokens):
        token = tokens[index]
        if token == '+':
            wiring = index + 1 < len(tokens) and tokens[index + 1] in WIRING
            index += 2
            if wiring:
                layer, previous = tokens[index] if index < len(tokens) else None, None
                index += 1
        elif not wiring:
            index += 1
        elif token == 'NEW':
            layer, previous = tokens[index + 1] if index + 1 < len(tokens) else None, None
            index += 2
        elif token == 'TAPER':
            index += 1
        elif token in ('TAPERRULE', 'STYLE', 'MASK'):
            index += 2
        elif token == 'RECT':
            if index + 7 > len(tokens) or tokens[index + 1] != '(' or tokens[index + 6] != ')':
                fail(f'{path}: net {net}: cannot read the patch "{" ".join(tokens[index:index + 7])}"')
            index += 7
        elif token == 'VIRTUAL':
            previous, index = point(index + 1)
        elif token == '(':
            location, index = point(index)
            if previous is not None:
                segments.append((layer, previous, location))
            previous = location
        elif token == ')':
            fail(f'{path}: net {net}: unmatched ")" in its wiring')
        else:
            index += 1
        if wiring and layer is None:
            fail(f'{path}: net {net}: wiring without a layer')
    return segments


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.scale = (width - 1) / (x1 - self.x0)
        self.width = width
        self.height = int((y1 - self.y0) * self.scale) + 1
        self.pixels = bytearray(b'\xff' * (self.width * self.height * 3))

    def column(self, x):
        return int((x - self.x0) * self.scale)

    def row(self, y):
        return self.height - 1 - int((y - self.y0) * self.scale)

    def fill(self, left, top, right, bottom, colour):
        left, right = max(0, min(left, right)), min(self.width - 1, max(left, right))
        top, bottom = max(0, min(top, bottom)), min(self.height - 1, max(top, bottom))
        if left > right or top > bottom:
            return
        run = bytes(colour) * (right - left + 1)
        for row in range(top, bottom + 1):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(run)] = run

    def box(self, x0, y0, x1, y1, colour, edge=None):
        left, top, right, bottom = self.column(x0), self.row(y1), self.column(x1), self.row(y0)
        self.fill(left, top, right, bottom, colour)
        if edge:
            self.frame(left, top, right, bottom, edge, 1)

    def frame(self, left, top, right, bottom, colour, width):
        self.fill(left, top, right, top + width - 1, colour)
        self.fill(left, bottom - width + 1, right, bottom, colour)
        self.fill(left, top, left + width - 1, bottom, colour)
        self.fill(right - width + 1, top, right, bottom, colour)

    def mark(self, x, y, size, colour, edge=None):
        column, row, half = self.column(x), self.row(y), size // 2
        self.fill(column - half, row - half, column + half, row + half, colour)
        if edge:
            self.frame(column - half - 1, row - half - 1, column + half + 1, row + half + 1, edge, 1)

    def ring(self, x, y, size, colour):
        column, row, half = self.column(x), self.row(y), size // 2
        self.frame(column - half, row - half, column + half, row + half, colour, 2)

    def line(self, start, end, colour, width):
        columns = (self.column(start[0]), self.column(end[0]))
        rows = (self.row(start[1]), self.row(end[1]))
        if columns[0] == columns[1] or rows[0] == rows[1]:
            self.fill(min(columns), min(rows), max(columns) + width - 1, max(rows) + width - 1, colour)
            return
        steps = max(abs(columns[1] - columns[0]), abs(rows[1] - rows[0]))
        for step in range(steps + 1):
            column = columns[0] + round((columns[1] - columns[0]) * step / steps)
            row = rows[0] + round((rows[1] - rows[0]) * step / steps)
            self.fill(column, row, column + width - 1, row + width - 1, colour)

    def write(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)
        stride = self.width * 3
        raw = b''.join(b'\x00' + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))
        try:
            with open(path, 'wb') as out:
                out.write(b'\x89PNG\r\n\x1a\n')
                out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)))
                out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
                out.write(chunk(b'IEND', b''))
        except OSError as error:
            fail(f'cannot write {path}: {error}')


def extent(layout, masters, instance):
    master_name, x, y, orient = layout.components[instance]
    master = masters[master_name]
    width, height = master.width * layout.units, master.height * layout.units
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x, y, x + width, y + height


def centre(layout, masters, instance):
    x0, y0, x1, y1 = extent(layout, masters, instance)
    return (x0 + x1) / 2, (y0 + y1) / 2


def background(canvas, layout, masters, size, darkest, memory):
    x0, y0, x1, y1 = layout.die
    columns, lines = int((x1 - x0) / size) + 1, int((y1 - y0) / size) + 1
    covered = [[0.0] * columns for _ in range(lines)]
    memories = []

    # Cell area per bin
    for instance, (master_name, *_) in layout.components.items():
        if masters[master_name].block:
            memories.append(instance)
            continue
        if UNSHADED.search(master_name):
            continue
        left, bottom, right, top = extent(layout, masters, instance)
        low = bottom
        while low < top:
            line = int((low - y0) // size)
            high = min(top, y0 + (line + 1) * size)
            start = left
            while start < right:
                column = int((start - x0) // size)
                end = min(right, x0 + (column + 1) * size)
                if 0 <= line < lines and 0 <= column < columns:
                    covered[line][column] += (end - start) * (high - low)
                start = end
            low = high

    # Shading, one pixel row at a time
    area = size * size
    shades = [[bytes([255 - int((255 - darkest) * min(1.0, value / area))] * 3) for value in line]
              for line in covered]
    bin_columns = [min(columns - 1, int((column + 0.5) / canvas.scale // size)) for column in range(canvas.width)]
    stride = canvas.width * 3
    for row in range(canvas.height):
        line = min(lines - 1, int((canvas.height - 1 - row + 0.5) / canvas.scale // size))
        canvas.pixels[row * stride:(row + 1) * stride] = b''.join(shades[line][column] for column in bin_columns)

    for instance in memories:
        canvas.box(*extent(layout, masters, instance), memory, darker(memory, 0.75))
    canvas.frame(0, 0, canvas.width - 1, canvas.height - 1, (60, 60, 60), 1)


def plan_boxes(canvas, layout, areas, colours, share):
    for region, (x0, y0, x1, y1) in areas:
        units = layout.units
        left, top = canvas.column(x0 * units), canvas.row(y1 * units)
        right, bottom = canvas.column(x1 * units), canvas.row(y0 * units)
        canvas.frame(left, top, right, bottom, paler(colours[region], share), 2)


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

def find_spares(layout, regions):
    spares, ties, leaves = [], [], []
    for instance in sorted(layout.components):
        if not instance.startswith('spare_'):
            continue
        match = SPARE_NAME.match(instance)
        if not match:
            fail(f'{instance}: spare name not of the form spare_REGION_N, _tie_N or _leaf_N')
        region, kind = match.group(1), match.group(2)
        if region not in regions:
            fail(f'{instance}: region {region} is not in the plan')
        {'tie': ties, 'leaf': leaves, None: spares}[kind].append((instance, region))
    if not spares:
        fail('no spare cells (spare_REGION_N) in the layout')
    return spares, ties, leaves


# An antenna spare can sit on no net at all and is then free.
def spare_used(layout, masters, instance, ties):
    master_name = layout.components[instance][0]
    pins = layout.pins[instance]
    if master_name.startswith(SCAN_FLOP):
        if 'D' not in masters[master_name].inputs:
            fail(f'{instance}: scan flop {master_name} has no input D')
        return pins.get('D') not in ties
    if master_name == ANTENNA:
        return any(pins.get(pin) is not None and pins[pin] not in ties for pin in masters[master_name].inputs)
    return any(pins.get(pin) not in ties for pin in masters[master_name].inputs)


def region_colours(regions):
    colours, spare = {}, iter(SPARE_COLOURS)
    for region in regions:
        colours[region] = REGION_COLOURS.get(region) or next(spare, BLACK)
    return colours


def by_region(spares, regions):
    counts = defaultdict(int)
    for _, region in spares:
        counts[region] += 1
    return ', '.join(f'{region} {counts[region]}' for region in regions)


def draw_base(canvas, layout, masters, plan, args):
    regions, areas = plan
    colours = region_colours(regions)
    background(canvas, layout, masters, args.bin * layout.units, 190, (170, 205, 240))
    plan_boxes(canvas, layout, areas, colours, 1.0)

    # Spares, ties and leaf buffers
    spares, ties, leaves = find_spares(layout, regions)
    for instance, region in ties:
        canvas.mark(*centre(layout, masters, instance), 3, darker(colours[region], 0.5))
    for instance, region in spares:
        canvas.mark(*centre(layout, masters, instance), 5, colours[region])
    for instance, _ in leaves:
        canvas.ring(*centre(layout, masters, instance), 11, BLACK)

    return f'spares {by_region(spares, regions)}, tie cells {len(ties)}, leaf buffers {len(leaves)}'


def draw_revision(canvas, layout, masters, plan, base, args):
    regions, areas = plan
    colours = region_colours(regions)
    background(canvas, layout, masters, args.bin * layout.units, 225, (215, 232, 248))
    plan_boxes(canvas, layout, areas, colours, 0.35)

    # Spares in use
    spares, _, _ = find_spares(layout, regions)
    tie_nets = layout.tie_nets(masters)
    used, free = [], []
    for instance, _ in spares:
        (used if spare_used(layout, masters, instance, tie_nets) else free).append(instance)

    # Nets new to the revision
    new_nets = [net for net, connections in layout.nets.items() if base.nets.get(net) != connections]
    segments, tie_segments = [], []
    for net in new_nets:
        (tie_segments if net in tie_nets else segments).extend(wire_segments(net, layout.routes[net], args.revision))

    # Base cells driving a net that base lacks
    reused = set()
    for net, connections in layout.nets.items():
        if net in base.nets:
            continue
        for instance, pin in connections:
            if instance in ('PIN', '*') or instance.startswith('spare_'):
                continue
            if pin in masters[layout.components[instance][0]].outputs:
                reused.add(instance)

    # Free spares under the wires, used ones on top
    for instance in free:
        canvas.mark(*centre(layout, masters, instance), 3, FREE_GREY)
    for _, start, end in tie_segments:
        canvas.line(start, end, TIE_WIRE, 1)
    for _, start, end in segments:
        canvas.line(start, end, WIRE, 2)
    for instance in sorted(reused):
        canvas.mark(*centre(layout, masters, instance), 5, REUSED, BLACK)
    flops = 0
    for instance in used:
        flop = layout.components[instance][0].startswith(SCAN_FLOP)
        flops += flop
        canvas.mark(*centre(layout, masters, instance), 7, USED_FLOP if flop else USED_GATE, BLACK)

    return (f'spares {by_region(spares, regions)}, used {len(used)} ({len(used) - flops} gates, {flops} flops), '
            f'base cells on new nets {len(reused)}, new nets {len(new_nets)} ({len(tie_nets.intersection(new_nets))} of ties), '
            f'wire segments {len(segments) + len(tie_segments)}')


def check_masters(layout, masters, path):
    missing = defaultdict(int)
    for master, *_ in layout.components.values():
        if master not in masters:
            missing[master] += 1
    if missing:
        names = ', '.join(f'{name} ({count})' for name, count in sorted(missing.items())[:3])
        fail(f'{path}: {len(missing)} masters are in no LEF given, such as {names}')


def main():
    parser = argparse.ArgumentParser(description='Draw the spare cells of a layout, or the wiring of its revision.',
                                     epilog=COLOURS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--def', dest='def_path', required=True, help='base layout (routed DEF)')
    parser.add_argument('--revision', help='revision layout (routed DEF), for --mode revision')
    parser.add_argument('--lef', action='append', required=True, help='cell or memory LEF, repeatable')
    parser.add_argument('--plan', required=True, help='spare plan')
    parser.add_argument('--mode', required=True, choices=('base', 'revision'))
    parser.add_argument('--out', required=True, help='PNG file')
    parser.add_argument('--width', type=int, default=1200, help='picture width in pixels')
    parser.add_argument('--bin', type=float, default=10.0, help='shading bin in um')
    args = parser.parse_args()
    if (args.mode == 'revision') != bool(args.revision):
        parser.error('--revision is given with --mode revision and only then')
    if args.width < 100 or args.bin <= 0:
        parser.error('--width is at least 100 and --bin is positive')

    plan = read_plan(args.plan)
    masters = read_lefs(args.lef)
    base = Layout(args.def_path, routes=False)
    check_masters(base, masters, args.def_path)
    if args.mode == 'base':
        canvas = Canvas(base.die, args.width)
        summary = draw_base(canvas, base, masters, plan, args)
    else:
        revision = Layout(args.revision, routes=True)
        check_masters(revision, masters, args.revision)
        if revision.units != base.units or revision.die != base.die:
            fail(f'{args.revision}: units or die area differ from {args.def_path}')
        canvas = Canvas(revision.die, args.width)
        summary = draw_revision(canvas, revision, masters, plan, base, args)
    canvas.write(args.out)
    print(f'spare_picture: {args.mode} picture {args.out} ({canvas.width} x {canvas.height}): {summary}')


if __name__ == '__main__':
    main()
