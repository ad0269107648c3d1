#!/usr/bin/env python3
# ==============================================================================
# power_check.py  Counted power estimate against the release 1.4 reference
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--estimate', required=True, metavar='SIGNOFF_DIR')
    parser.add_argument('--reference', required=True)
    parser.add_argument('--limit', required=True, type=float)
    parser.add_argument('--liberty', action='append', help='Liberty files in place of those in power.tcl')
    args = parser.parse_args()
    if not 0.0 < args.limit <= 1.0:
        sys.exit(f'power_check: limit {args.limit} is not a fraction')

    records = power_breakdown.read_reference(args.reference)
    analysis = power_breakdown.analyse(args.estimate, args.liberty)
    name = analysis['name']
    if name not in records:
        sys.exit(f'power_check: {args.reference} has no estimate of {name}')
    run, reference_figure, reference = records[name]
    estimate = analysis['estimate']
    bound = args.limit * reference
    print(f'power_check: {name} sign-off figure {analysis["figures"]["power_mw"]:.3f} mW, '
          f'counted estimate {estimate:.3f} mW')
    print(f'power_check: reference {reference:.3f} mW (run {run}), limit {args.limit:.2f} x = {bound:.3f} mW')

    # Report every failure, so that a fault run shows which one it tripped
    failures = power_breakdown.cross_check_faults(analysis['checks'])
    for fault in failures:
        print(f'power_check: FAIL memory power off the modelled terms: {fault}')
    if estimate > bound:
        failures.append('limit')
        print(f'power_check: FAIL estimate is {100 * estimate / reference:.1f} % of the reference, '
              f'above the limit of {100 * args.limit:.0f} %')
    if failures:
        sys.exit(1)
    print(f'power_check: PASS estimate is {100 * estimate / reference:.1f} % of the reference')


if __name__ == '__main__':
    main()
