#!/usr/bin/env python3
# ==============================================================================
# drc_markers.py  Markers of a KLayout report database, by rule
# ==============================================================================
"""Count the markers of a KLayout report database (.lyrdb) by category and
print them. Exit 1 when there are markers, or when the report is missing,
is not a report database, names another top cell, or lists no rule.

Usage:
  drc_markers.py REPORT.lyrdb --top CELL
"""

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    sys.exit(f'drc_markers: {message}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('report')
    parser.add_argument('--top', required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.report):
        fail(f'{args.report} is missing')
    try:
        root = ElementTree.parse(args.report).getroot()
    except ElementTree.ParseError as error:
        fail(f'{args.report}: {error}')
    if root.tag != 'report-database':
        fail(f'{args.report}: not a report database')
    top = (root.findtext('top-cell') or '').strip()
    if top != args.top:
        fail(f"{args.report}: top cell '{top}', not '{args.top}'")
    categories = root.find('categories')
    rules = [] if categories is None else \
        [category.findtext('name').strip("'") for category in categories.iter('category')
         if category.findtext('name') is not None]
    if not rules:
        fail(f'{args.report}: lists no rule')
    items = root.find('items')
    if items is None:
        fail(f'{args.report}: has no item list')
    counts = collections.Counter((item.findtext('category') or '').strip("'") for item in items.iter('item'))
    total = sum(counts.values())
    for rule in sorted(counts):
        print(f'  {rule}: {counts[rule]}')
    print(f'{args.report}: {total} markers in {len(rules)} rules')
    sys.exit(1 if total else 0)


if __name__ == '__main__':
    main()
