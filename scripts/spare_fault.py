#!/usr/bin/env python3
# ==============================================================================
# spare_fault.py  Copy of a DEF without one region's spare cells
# ==============================================================================

import argparse
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)\s*')
NET_HEAD = re.compile(r'\s*-\s+\S+\s*')


def fail(message):
    sys.exit(f'spare_fault: {message}')


def plain(name):
    return re.sub(r'\\(.)', r'\1', name)


def rewrite(text, name, edit):
    head = re.search(rf'^(\s*{name}\s+)(\d+)(\s*;)', text, re.M)
    if not head:
        return text, 0
    end = re.compile(rf'^\s*END\s+{name}\b', re.M).search(text, head.end())
    if not end:
        fail(f'{name} section has no END')
    pieces = text[head.end():end.start()].split(';')
    kept = [piece for piece in map(edit, pieces[:-1]) if piece is not None]
    dropped = len(pieces) - 1 - len(kept)
    count = f'{head.group(1)}{int(head.group(2)) - dropped}{head.group(3)}'
    return text[:head.start()] + count + ';'.join(kept + [pieces[-1]]) + text[end.start():], dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source', help='DEF to copy')
    parser.add_argument('target', help='DEF to write')
    parser.add_argument('--region', required=True, help='region whose spare cells are taken out')
    args = parser.parse_args()

    try:
        text = open(args.source).read()
    except OSError as error:
        fail(f'cannot read {args.source}: {error}')
    for name in ('COMPONENTS', 'NETS'):
        if not re.search(rf'^\s*{name}\s+\d+\s*;', text, re.M):
            fail(f'no {name} section in {args.source}')

    # A section that names components would still hold the removed cells.
    for name in ('GROUPS', 'SCANCHAINS', 'REGIONS'):
        if re.search(rf'^\s*{name}\s+\d+\s*;', text, re.M):
            fail(f'{args.source} has a {name} section, which this copy does not edit')

    # Spare cells, ties and leaf buffers of the region
    spare = re.compile(rf'spare_{re.escape(args.region)}_(?:(?:tie|leaf)_)?\d+$')
    removed = set()

    def component(statement):
        match = re.match(r'\s*-\s+(\S+)', statement)
        if match and spare.match(plain(match.group(1))):
            removed.add(plain(match.group(1)))
            return None
        return statement

    text, components = rewrite(text, 'COMPONENTS', component)
    if not components:
        fail(f'no spare cells of region {args.region} in {args.source}')

    # Their pins on nets
    pins = 0

    def net(statement, drop_empty):
        nonlocal pins
        if 'spare_' not in statement:
            return statement
        head = NET_HEAD.match(statement)
        if not head:
            fail(f'cannot read net "{statement.strip()[:60]}"')
        position, kept, total = head.end(), [], 0
        while pair := CONNECTION.match(statement, position):
            total += 1
            if plain(pair.group(1)) not in removed:
                kept.append(pair.group(0))
            position = pair.end()
        pins += total - len(kept)
        if len(kept) == total:
            return statement
        if not kept and drop_empty:
            return None
        return statement[:head.end()] + ''.join(kept) + statement[position:]

    text, _ = rewrite(text, 'SPECIALNETS', lambda statement: net(statement, False))
    text, nets = rewrite(text, 'NETS', lambda statement: net(statement, True))

    with open(args.target, 'w') as handle:
        handle.write(text)
    print(f'{args.target}: {components} components of region {args.region} taken out, '
          f'{pins} net pins removed, {nets} nets left without pins dropped')


if __name__ == '__main__':
    main()
