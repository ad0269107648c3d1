#!/usr/bin/env python3
# ==============================================================================
# density_map.py  Cell density picture of a placed DEF
# ==============================================================================
"""Write a PNG of standard-cell density over the core, in square bins.

Each bin's shade is the share of its area covered by standard cells, fill
and taps aside: white is empty, black is full. Memories are drawn in blue.
Cell sizes come from the LEF files.

Usage:
  density_map.py --def PLACED.def --lef A.lef [--lef B.lef ...] --out MAP.png
                 [--bin 20] [--scale 2]
"""

import argparse
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f'density_map: {message}')


def read_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r'CLASS\s+BLOCK', match.group(2)):
                blocks.add(match.group(1))
    if not sizes:
        fail('no cell sizes read from the LEF files')
    return sizes, blocks


def read_components(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        fail(f'no COMPONENTS in {path}')
    cells = []
    for match in re.finditer(r'- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', section.group(1)):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, float(x) / units, float(y) / units, orient))
    if not cells:
        fail(f'no placed components in {path}')
    return die, cells


def read_def(path):
    die, cells = read_components(path)
    return die, [cell[1:] for cell in cells]


def coverage(cells, sizes, blocks, die, size):
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) / size) + 1
    lines = int((y1 - y0) / size) + 1
    covered = [[0.0] * columns for _ in range(lines)]
    memory = [[False] * columns for _ in range(lines)]
    missing = set()
    for master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        if master in blocks:
            for row in range(int((y - y0) / size), int((y + height - y0) / size) + 1):
                for column in range(int((x - x0) / size), int((x + width - x0) / size) + 1):
                    if 0 <= row < lines and 0 <= column < columns:
                        memory[row][column] = True
            continue
        if re.search(r'(fill|tap|decap)', master):
            continue
        # Spread the cell's area over the bins it overlaps
        bottom = y
        while bottom < y + height:
            row = int((bottom - y0) / size)
            top = min(y + height, y0 + (row + 1) * size)
            left = x
            while left < x + width:
                column = int((left - x0) / size)
                right = min(x + width, x0 + (column + 1) * size)
                if 0 <= row < lines and 0 <= column < columns:
                    covered[row][column] += (right - left) * (top - bottom)
                left = right
            bottom = top
    if missing:
        fail(f'no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}')
    return covered, memory


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)
    raw = b''.join(b'\x00' + bytes(row) for row in rows)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--bin', type=float, default=20.0)
    parser.add_argument('--scale', type=int, default=2, help='pixels per bin')
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    (x0, y0, x1, y1), cells = read_def(args.def_path)
    covered, memory = coverage(cells, sizes, blocks, (x0, y0, x1, y1), args.bin)
    lines, columns = len(covered), len(covered[0])

    area = args.bin * args.bin
    rows = []
    for row in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            if memory[row][column]:
                pixels += [70, 110, 200]
            else:
                shade = 255 - int(255 * min(1.0, covered[row][column] / area))
                pixels += [shade, shade, shade]
        wide = [value for index in range(0, len(pixels), 3) for value in pixels[index:index + 3] * args.scale]
        rows += [wide] * args.scale
    write_png(args.out, columns * args.scale, lines * args.scale, rows)
    full = [covered[r][c] / area for r in range(lines) for c in range(columns) if not memory[r][c]]
    print(f'density_map: {columns} x {lines} bins of {args.bin:g} um, '
          f'{sum(1 for share in full if share > 0.8)} of {len(full)} free bins over 80% full')


if __name__ == '__main__':
    main()
