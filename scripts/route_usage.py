#!/usr/bin/env python3
# ==============================================================================
# route_usage.py  Global route usage and cell spread by floorplan region
# ==============================================================================
"""Report routing usage and interpolator placement in the floorplan's regions.

Usage:
  route_usage.py --guide ROUTED.guide --def ROUTED.def --placement PLACED.def
                 --lef TECH.lef --lef CELLS.lef --lef MACRO.lef [...]
                 [--settings flow/settings.tcl] [--congestion congestion.rpt]
                 [--layers Metal1,Metal2,Metal3,Metal4,Metal5] [--module u_interp]
"""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import numpy

from density_map import coverage, read_components, read_sizes

SAMPLE = 0.48           # um along a track when tracing obstructions
DENSITY_BIN = 20.0      # um, as in the density picture
FULL = 0.8              # bin share taken as full in the density picture
NEAR_FULL = 0.9         # usage counted as near the capacity


def fail(message):
    sys.exit(f'route_usage: {message}')


def need(path):
    if not Path(path).is_file():
        fail(f'missing input {path}')
    return path


# ------------------------------------------------------------------------------
# Technology and memory views
# ------------------------------------------------------------------------------

def read_layers(paths):
    layers = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^LAYER (\S+)\s*$(.*?)^END \1', text, re.S | re.M):
            body = match.group(2)
            if not re.search(r'TYPE\s+ROUTING', body):
                continue
            direction = re.search(r'DIRECTION\s+(\w+)', body).group(1)
            width = float(re.search(r'^\s*WIDTH\s+([\d.]+)', body, re.M).group(1))
            spacing = re.search(r'^\s*SPACING\s+([\d.]+)', body, re.M) \
                or re.search(r'SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)', body, re.S)
            if not spacing:
                fail(f'no spacing for layer {match.group(1)} in {path}')
            layers[match.group(1)] = {'direction': direction, 'width': width, 'spacing': float(spacing.group(1))}
    if not layers:
        fail('no routing layers in the LEF files')
    return layers


def read_block_shapes(paths):
    shapes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            body = match.group(2)
            if not re.search(r'CLASS\s+BLOCK', body):
                continue
            if 'POLYGON' in body:
                fail(f'{match.group(1)} has polygons, which are not traced')
            layer = None
            rects = []
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ['LAYER']:
                    layer = words[1]
                elif words[:1] == ['RECT'] and layer:
                    rects.append((layer, *map(float, words[1:5])))
            shapes[match.group(1)] = rects
    return shapes


def routing_settings(settings):
    script = f"source {settings}\nputs $signal_layers\nputs [list {{*}}$layer_adjustments]\n"
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != 2:
        fail(f'cannot read the signal layers and adjustments of {settings}: {result.stderr.strip()}')
    words = lines[1].split()
    return lines[0].strip(), {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
    if not match:
        fail(f'no {name} in {path}')
    return match.group(1)


def via_metals(text, path):
    vias = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);', section(text, 'VIAS', path), re.S | re.M):
        name, body = match.groups()
        rule = re.search(r'\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)'
                         r'\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)', body)
        if rule and not re.search(r'\+ (ORIGIN|OFFSET|PATTERN)', body):
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            half_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / 2
            half_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / 2
            vias[name] = [(bottom, -half_x - int(bottom_x), -half_y - int(bottom_y), half_x + int(bottom_x), half_y + int(bottom_y)),
                          (top, -half_x - int(top_x), -half_y - int(top_y), half_x + int(top_x), half_y + int(top_y))]
            continue
        rects = re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', body)
        if not rects or re.search(r'VIARULE|POLYGON', body):
            fail(f'via {name} in {path} is not understood')
        vias[name] = [(layer, *map(int, corners)) for layer, *corners in rects]
    return vias


def special_shapes(text, vias, path):
    shapes = []
    for statement in section(text, 'SPECIALNETS', path).split(';'):
        if re.search(r'\+ (RECT|POLYGON|VIA) ', statement):
            fail(f'special wiring in {path} has shapes that are not traced')
        for segment in re.split(r'\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b', statement)[1:]:
            words = segment.split()
            layer, width = words[0], int(words[1])
            points = []
            index = 2
            while index < len(words):
                word = words[index]
                if word == '+' and words[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    index += 3
                elif word == '(':
                    end = words.index(')', index)
                    x, y = words[index + 1:index + 3]
                    x = points[-1][0] if x == '*' else int(x)
                    y = points[-1][1] if y == '*' else int(y)
                    points.append((x, y))
                    index = end + 1
                elif word in vias and points:
                    x, y = points[-1]
                    shapes += [(via_layer, x + x1, y + y1, x + x2, y + y2) for via_layer, x1, y1, x2, y2 in vias[word]]
                    index += 1
                else:
                    fail(f'special wiring in {path} not understood near "{" ".join(words[:8])}"')
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def read_routed_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r'^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)', text, re.M):
        tracks.setdefault(layer, {})[axis] = int(start) + int(step) * numpy.arange(int(count))
    grid = {}
    for axis, start, count, step in re.findall(r'^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)', text, re.M):
        grid.setdefault(axis, set()).update(int(start) + int(step) * index for index in range(int(count)))
    rows = [(int(x), int(y), int(x) + int(count) * int(step))
            for x, y, count, step in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)]
    heights = numpy.diff(sorted({row[1] for row in rows}))
    if not len(heights):
        fail(f'fewer than two row heights in {path}')
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + heights.min())
    shapes = special_shapes(text, via_metals(text, path), path)
    return {'units': units, 'die': die, 'tracks': tracks, 'grid': grid, 'shapes': shapes,
            'core': core, 'nets': net_pins(text, path)}


def net_pins(text, path):
    nets = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);', section(text, 'NETS', path), re.S | re.M):
        nets[match.group(1)] = re.findall(r'\( (\S+) \S+ \)', match.group(2))
    return nets


# ------------------------------------------------------------------------------
# Gcell grid and guide demand
# ------------------------------------------------------------------------------

def gcell_edges(routed, guide_path):
    x0, y0, x1, y1 = routed['die']
    if set(routed['grid']) == {'X', 'Y'}:
        edges_x, edges_y = routed['grid']['X'], routed['grid']['Y']
    else:
        # No GCELLGRID: the smallest guide box gives the gcell size.
        size = None
        with open(guide_path) as guides:
            for line in guides:
                words = line.split()
                if len(words) == 5:
                    width = int(words[2]) - int(words[0])
                    size = width if size is None else min(size, width)
        if not size:
            fail(f'no guide boxes in {guide_path}')
        edges_x = set(range(x0, x1 - size + 1, size))
        edges_y = set(range(y0, y1 - size + 1, size))
    # The last gcell of a row or column takes the rest of the die.
    edges_x = sorted(edge for edge in edges_x if edge < x1) + [x1]
    edges_y = sorted(edge for edge in edges_y if edge < y1) + [y1]
    return numpy.array(edges_x), numpy.array(edges_y)


def guide_demand(path, layers, edges_x, edges_y, module_nets):
    """Wires crossing each gcell, per layer, from the route guides.

    A net's guide on a layer is taken as one wire along the layer's preferred
    direction. Each gcell edge that the net crosses counts once, and half of
    it goes to each gcell beside the edge. Boxes of a single gcell, which are
    vias and pin access, add no demand, as in the router's edge usage.
    """
    index_x = {edge: index for index, edge in enumerate(edges_x)}
    index_y = {edge: index for index, edge in enumerate(edges_y)}
    columns, lines = len(edges_x) - 1, len(edges_y) - 1
    order = list(layers)
    horizontal = [layers[name]['direction'] == 'HORIZONTAL' for name in order]
    crossings = []
    module_crossings = []
    nets = 0
    boxes = 0
    net, net_edges = None, set()
    inside = False
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if words == ['(']:
                if inside or net is None:
                    fail(f'{path}:{number}: guide boxes without a net name')
                inside = True
                net_edges = set()
                continue
            if words == [')']:
                crossings.extend(net_edges)
                if net in module_nets:
                    module_crossings.extend(net_edges)
                inside = False
                net = None
                nets += 1
                continue
            if not inside:
                if len(words) != 1:
                    fail(f'{path}:{number}: not a net name: {line.strip()}')
                net = words[0]
                continue
            if len(words) != 5:
                fail(f'{path}:{number}: not a guide box: {line.strip()}')
            if words[4] not in layers:
                fail(f'{path}:{number}: guide on {words[4]}, which is not a reported routing layer')
            try:
                left, right = index_x[int(words[0])], index_x[int(words[2])] - 1
                bottom, top = index_y[int(words[1])], index_y[int(words[3])] - 1
            except KeyError:
                fail(f'{path}:{number}: guide box off the gcell grid: {line.strip()}')
            boxes += 1
            layer = order.index(words[4])
            base = layer * lines * columns
            if horizontal[layer]:
                for row in range(bottom, top + 1):
                    net_edges.update(base + row * columns + column for column in range(left, right))
            else:
                for column in range(left, right + 1):
                    net_edges.update(base + row * columns + column for row in range(bottom, top))
    if inside or not nets:
        fail(f'{path} ends inside a net or holds none')

    demand = []
    for found in (crossings, module_crossings):
        counts = numpy.bincount(numpy.array(found, dtype=numpy.int64), minlength=len(order) * lines * columns)
        counts = counts.reshape(len(order), lines, columns).astype(float)
        demand.append({})
        for layer, name in enumerate(order):
            crossing = counts[layer] / 2
            cells = crossing.copy()
            if horizontal[layer]:
                cells[:, 1:] += crossing[:, :-1]
            else:
                cells[1:, :] += crossing[:-1, :]
            demand[-1][name] = cells
    return demand[0], demand[1], nets, boxes


# ------------------------------------------------------------------------------
# Track capacity
# ------------------------------------------------------------------------------

def obstructions(routed, macros, block_shapes):
    rects = {}
    for layer, *box in routed['shapes']:
        rects.setdefault(layer, []).append(box)
    units = routed['units']
    for name, master, x, y, orient, (width, height) in macros:
        if orient not in ('N', 'S', 'FN', 'FS'):
            fail(f'memory {name} in orientation {orient}, which is not traced')
        mirror_x = orient in ('S', 'FN')
        mirror_y = orient in ('S', 'FS')
        for layer, x1, y1, x2, y2 in block_shapes[master]:
            if mirror_x:
                x1, x2 = width - x2, width - x1
            if mirror_y:
                y1, y2 = height - y2, height - y1
            rects.setdefault(layer, []).append([(x + x1) * units, (y + y1) * units, (x + x2) * units, (y + y2) * units])
    return rects


def track_capacity(name, layer, routed, rects, edges_x, edges_y):
    """Free tracks through each gcell, before the router's adjustment.

    A track is blocked where an obstruction comes closer to its centre than
    the spacing and half the wire width, and it counts in a gcell only if it
    is free all through it, since a wire cannot pass a via stack of the grid.
    """
    horizontal = layer['direction'] == 'HORIZONTAL'
    if name not in routed['tracks'] or 'X' not in routed['tracks'][name] or 'Y' not in routed['tracks'][name]:
        fail(f'no tracks of {name} in the routed DEF')
    units = routed['units']
    x0, y0, x1, y1 = routed['die']
    tracks = routed['tracks'][name]['Y' if horizontal else 'X']
    across_edges, along_edges = (edges_y, edges_x) if horizontal else (edges_x, edges_y)
    low, high = (x0, x1) if horizontal else (y0, y1)
    step = SAMPLE * units
    samples = numpy.arange(low + step / 2, high, step)
    tracks = tracks[(tracks >= across_edges[0]) & (tracks < across_edges[-1])]

    free = numpy.ones((len(tracks), len(samples)), dtype=bool)
    margin = (layer['spacing'] + layer['width'] / 2) * units
    for left, bottom, right, top in rects.get(name, []):
        across, along = ((bottom, top), (left, right)) if horizontal else ((left, right), (bottom, top))
        first = numpy.searchsorted(tracks, across[0] - margin, 'right')
        last = numpy.searchsorted(tracks, across[1] + margin, 'left')
        start = numpy.searchsorted(samples, along[0] - margin, 'right')
        end = numpy.searchsorted(samples, along[1] + margin, 'left')
        free[first:last, start:end] = False

    sample_cell = numpy.searchsorted(along_edges, samples, 'right') - 1
    starts = numpy.flatnonzero(numpy.r_[True, numpy.diff(sample_cell) != 0])
    if len(starts) != len(along_edges) - 1:
        fail(f'gcells of {name} without a sample')
    per_track = numpy.logical_and.reduceat(free, starts, axis=1)
    track_cell = numpy.searchsorted(across_edges, tracks, 'right') - 1
    capacity = numpy.zeros((len(across_edges) - 1, len(along_edges) - 1))
    numpy.add.at(capacity, track_cell, per_track)
    return capacity if horizontal else capacity.T


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def memories_named(macros, pattern, expected):
    found = sorted((macro for macro in macros if fnmatch.fnmatch(macro[0], pattern)), key=lambda macro: macro[0])
    if len(found) != expected:
        fail(f'{len(found)} memories match {pattern}, not {expected}')
    return found


def outline(macro):
    name, master, x, y, orient, (width, height) = macro
    return x, y, x + width, y + height


def regions_of(macros, core):
    banks = memories_named(macros, '*u_bank_*', 8)
    currents = memories_named(macros, '*u_current_*', 2)
    north = memories_named(macros, '*u_above_*', 2) + memories_named(macros, '*u_coarse*', 1)

    middle = sum(outline(bank)[0] + outline(bank)[2] for bank in banks) / 16
    west = [bank for bank in banks if outline(bank)[2] < middle]
    east = [bank for bank in banks if outline(bank)[0] > middle]
    if len(west) != 4 or len(east) != 4:
        fail('the banks do not form two stacks of four')

    channels = []
    for stack in (west, east):
        stack = sorted(stack, key=lambda bank: outline(bank)[1])
        for lower, upper in zip(stack, stack[1:]):
            # Facing pairs: the lower bank mirrored, pins up, the upper in R0, pins down.
            if lower[4] == 'FS' and upper[4] == 'N':
                channels.append((min(outline(lower)[0], outline(upper)[0]), outline(lower)[3],
                                 max(outline(lower)[2], outline(upper)[2]), outline(upper)[1]))
    if len(channels) != 4:
        fail(f'{len(channels)} bank channels between facing pairs, not 4')

    stack_bottom = max(min(outline(bank)[1] for bank in stack) for stack in (west, east))
    stack_top = min(max(outline(bank)[3] for bank in stack) for stack in (west, east))
    spine = (max(outline(bank)[2] for bank in west), stack_bottom,
             min(outline(bank)[0] for bank in east), stack_top)
    south = (core[0], max(outline(memory)[3] for memory in currents), core[2], stack_bottom)
    north_band = (core[0], stack_top, core[2], min(outline(memory)[1] for memory in north))

    regions = {'spine': [spine], 'channels': channels, 'south band': [south], 'north band': [north_band]}
    for name, rects in regions.items():
        for left, bottom, right, top in rects:
            if right <= left or top <= bottom:
                fail(f'region {name} is empty: ({left:.2f}, {bottom:.2f}) ({right:.2f}, {top:.2f})')
    return regions


def share(part, whole):
    return f'{100 * part.sum() / whole.sum():.1f}%' if whole.sum() else '-'


def inside(rects, x, y):
    return any(left <= x < right and bottom <= y < top for left, bottom, right, top in rects)


def region_mask(rects, centres_x, centres_y):
    mask = numpy.zeros((len(centres_y), len(centres_x)), dtype=bool)
    for left, bottom, right, top in rects:
        rows = (centres_y >= bottom) & (centres_y < top)
        columns = (centres_x >= left) & (centres_x < right)
        mask |= numpy.outer(rows, columns)
    return mask


# ------------------------------------------------------------------------------
# Router's congestion report
# ------------------------------------------------------------------------------

def congestion(path, regions):
    if not Path(path).is_file():
        print(f'Congestion report {path}: not present, so the router reported no overflow')
        return
    text = open(path).read()
    entries = re.findall(r'violation type: (.*?)\n.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?'
                         r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)', text, re.S)
    if len(entries) != text.count('violation type:'):
        fail(f'{path}: {text.count("violation type:")} entries, {len(entries)} understood')
    kinds = ', '.join(f'{count} {kind.split()[0].lower()}'
                      for kind, count in sorted(Counter(entry[0] for entry in entries).items()))
    print(f'Congestion report {path}: {len(entries)} gcells over the adjusted capacity ({kinds or "none"})')
    for name, rects in regions.items():
        found = [entry for entry in entries
                 if inside(rects, (float(entry[4]) + float(entry[6])) / 2, (float(entry[5]) + float(entry[7])) / 2)]
        worst = max((int(entry[3]) for entry in found), default=0)
        print(f'  {name:<11} {len(found):5d} gcells, worst by {worst} tracks')


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--guide', required=True)
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the routed stage')
    parser.add_argument('--placement', required=True, help='DEF of the detailed placement')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--congestion', default='build/global_route/congestion.rpt')
    parser.add_argument('--layers', default='Metal1,Metal2,Metal3,Metal4,Metal5')
    parser.add_argument('--module', default='u_interp')
    args = parser.parse_args()

    for path in [args.guide, args.def_path, args.placement, args.settings] + args.lef:
        need(path)
    layers = read_layers(args.lef)
    names = args.layers.split(',')
    unknown = [name for name in names if name not in layers]
    if unknown:
        fail(f'unknown routing layers {", ".join(unknown)}')
    layers = {name: layers[name] for name in names}
    signal_layers, adjustments = routing_settings(args.settings)
    sizes, blocks = read_sizes(args.lef)
    block_shapes = read_block_shapes(args.lef)

    # Memories and regions
    routed = read_routed_def(args.def_path)
    die, components = read_components(args.def_path)
    macros = [(name, master, x, y, orient, sizes[master]) for name, master, x, y, orient in components if master in blocks]
    placed_die, placed = read_components(args.placement)
    placed_macros = [(name, master, x, y, orient, sizes[master]) for name, master, x, y, orient in placed if master in blocks]
    if sorted(placed_macros) != sorted(macros) or placed_die != die:
        fail(f'memories or die of {args.placement} differ from {args.def_path}')
    units = routed['units']
    core = [value / units for value in routed['core']]
    regions = regions_of(macros, core)

    print(f'Regions from the memory placement of {args.def_path} (um):')
    for name, rects in regions.items():
        for left, bottom, right, top in rects:
            print(f'  {name:<11} ({left:8.2f}, {bottom:8.2f}) ({right:8.2f}, {top:8.2f})  '
                  f'{right - left:7.2f} x {top - bottom:6.2f}')
    regions['core'] = [tuple(core)]
    print()

    # Usage by gcell
    edges_x, edges_y = gcell_edges(routed, args.guide)
    prefix = (args.module + '.', args.module + '/')
    module_nets = {net for net, pins in routed['nets'].items() if any(pin.startswith(prefix) for pin in pins)}
    if not module_nets:
        fail(f'no net of {args.def_path} reaches a cell of {args.module}')
    demand, module_demand, nets, boxes = guide_demand(args.guide, layers, edges_x, edges_y, module_nets)
    rects = obstructions(routed, macros, block_shapes)
    centres_x = (edges_x[:-1] + edges_x[1:]) / 2 / units
    centres_y = (edges_y[:-1] + edges_y[1:]) / 2 / units
    print(f'Guides {args.guide}: {nets} nets, {boxes} boxes, '
          f'{len(centres_x)} x {len(centres_y)} gcells of {(edges_x[1] - edges_x[0]) / units:g} um; '
          f'{len(module_nets)} nets reach a cell of {args.module}')
    congestion(args.congestion, regions)
    print()

    print('Usage, guide wires over adjusted track capacity, % per gcell; '
          f'{args.module}: its nets\' share of the wires, in all gcells and in those at 90% or more')
    print(f'  {"region":<11} {"layer":<7} {"dir":<3} {"adjust":>6} {"tracks":>6} {"gcells":>6} '
          f'{"mean":>6} {"p95":>6} {"peak":>6} {">=90%":>6} {">100%":>6} {args.module:>8} {"at hot":>6}  '
          'peak at (um), wires/tracks')
    usage, capacities = {}, {}
    for name, layer in layers.items():
        # The router rounds each adjusted capacity down.
        capacity = numpy.floor(track_capacity(name, layer, routed, rects, edges_x, edges_y)
                               * (1 - adjustments.get(name, 0.0)) + 1e-6)
        with numpy.errstate(divide='ignore', invalid='ignore'):
            usage[name] = numpy.where(capacity >= 1, 100 * demand[name] / capacity, numpy.nan)
        capacities[name] = capacity
    for region, region_rects in regions.items():
        mask = region_mask(region_rects, centres_x, centres_y)
        if not mask.any():
            fail(f'region {region} holds no gcell')
        for name, layer in layers.items():
            values = usage[name][mask]
            open_cells = ~numpy.isnan(values)
            if not open_cells.any():
                print(f'  {region:<11} {name:<7} {layer["direction"][0]:<3} {100 * adjustments.get(name, 0.0):5.0f}% '
                      f'{0:6.1f} {0:6d}  no gcell with a free track')
                continue
            values = values[open_cells]
            peak = numpy.nanargmax(numpy.where(mask, usage[name], numpy.nan))
            row, column = numpy.unravel_index(peak, mask.shape)
            hot = mask & (usage[name] >= 100 * NEAR_FULL)
            where = '-'
            if values.max() > 0:
                where = (f'({centres_x[column]:.1f}, {centres_y[row]:.1f}), '
                         f'{demand[name][row, column]:g}/{capacities[name][row, column]:g}')
            print(f'  {region:<11} {name:<7} {layer["direction"][0]:<3} {100 * adjustments.get(name, 0.0):5.0f}% '
                  f'{capacities[name][mask][open_cells].mean():6.1f} {len(values):6d} '
                  f'{values.mean():6.1f} {numpy.percentile(values, 95):6.1f} {values.max():6.1f} '
                  f'{int(hot.sum()):6d} {int((values > 100).sum()):6d} '
                  f'{share(module_demand[name][mask], demand[name][mask]):>8} '
                  f'{share(module_demand[name][hot], demand[name][hot]):>6}  {where}')
    print(f'  Signals route on {signal_layers}; a guide on a layer below them is pin access and adds no wire.')
    print()

    # Interpolator cells and density
    module_cells = []
    for name, master, x, y, orient in placed:
        if name.startswith(prefix):
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            module_cells.append((x + width / 2, y + height / 2))
    if not module_cells:
        fail(f'no cells of {args.module} in {args.placement}')
    covered, memory = coverage([cell[1:] for cell in placed], sizes, blocks, placed_die, DENSITY_BIN)
    covered = numpy.array(covered) / DENSITY_BIN ** 2
    memory = numpy.array(memory)
    bin_x = placed_die[0] + (numpy.arange(covered.shape[1]) + 0.5) * DENSITY_BIN
    bin_y = placed_die[1] + (numpy.arange(covered.shape[0]) + 0.5) * DENSITY_BIN

    print(f'Cells of {args.module} and cell density of {args.placement} in {DENSITY_BIN:g} um bins')
    print(f'  {"region":<11} {"cells":>6} {"share":>6} {"bins":>6} {"density":>7} {">80%":>6} {"share":>6}')
    counted = 0
    for region, region_rects in regions.items():
        count = sum(1 for x, y in module_cells if inside(region_rects, x, y))
        mask = region_mask(region_rects, bin_x, bin_y) & ~memory
        if not mask.any():
            fail(f'region {region} holds no density bin')
        if region != 'core':
            counted += count
        full = int((covered[mask] > FULL).sum())
        print(f'  {region:<11} {count:6d} {100 * count / len(module_cells):5.1f}% {int(mask.sum()):6d} '
              f'{100 * covered[mask].mean():6.1f}% {full:6d} {100 * full / mask.sum():5.1f}%')
    outside = len(module_cells) - counted
    print(f'  {"elsewhere":<11} {outside:6d} {100 * outside / len(module_cells):5.1f}%')


if __name__ == '__main__':
    main()
