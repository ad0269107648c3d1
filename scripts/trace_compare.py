#!/usr/bin/env python3
# ==============================================================================
# trace_compare.py  Line by line comparison of two output traces
# ==============================================================================

import argparse
import itertools
import os
import sys


def fields(line):
    clock, edge, *ports = line.split()
    return clock, edge, dict(port.split("=", 1) for port in ports)


def first_difference(line_a, line_b):
    try:
        clock_a, edge_a, ports_a = fields(line_a)
        clock_b, edge_b, ports_b = fields(line_b)
    except ValueError:
        return "unreadable line\n  A: %s\n  B: %s" % (line_a, line_b)
    if (clock_a, edge_a) != (clock_b, edge_b) or ports_a.keys() != ports_b.keys():
        return "lines out of step\n  A: %s\n  B: %s" % (line_a, line_b)
    for port in ports_a:
        if ports_a[port] != ports_b[port]:
            return "%s edge %s, %s\n  A: %s\n  B: %s" % (clock_a, edge_a, port, ports_a[port], ports_b[port])
    return "lines differ\n  A: %s\n  B: %s" % (line_a, line_b)


def main():
    parser = argparse.ArgumentParser(description="Compare two output traces line by line.")
    parser.add_argument("trace_a")
    parser.add_argument("trace_b")
    args = parser.parse_args()

    # Existence
    for path in (args.trace_a, args.trace_b):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("TRACE FAIL %s is missing or empty" % path)
            return 1

    # Line by line
    lines = 0
    with open(args.trace_a) as file_a, open(args.trace_b) as file_b:
        for line_a, line_b in itertools.zip_longest(file_a, file_b):
            if line_a is None or line_b is None:
                short = args.trace_a if line_a is None else args.trace_b
                print("TRACE FAIL %s ends after %d lines" % (short, lines))
                return 1
            lines += 1
            if line_a != line_b:
                print("TRACE FAIL line %d: %s" % (lines, first_difference(line_a.rstrip("\n"), line_b.rstrip("\n"))))
                return 1

    print("TRACE PASS %d lines" % lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
