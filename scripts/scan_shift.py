#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py  Chain lengths for the shift simulation
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8


def plain(name):
    return name.replace("\\", "")


def read_listing(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"scan_shift: {path}:{number}: cannot read '{line.rstrip()}'")
        chain, position, name = int(fields[0]), int(fields[1]), plain(fields[2])
        chains.setdefault(chain, []).append((position, name))
    return chains


def scan_flops(netlist):
    text = open(netlist).read()
    pattern = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    return {plain(name.lstrip("\\")) for _, name in pattern.findall(text)}


def cut(netlist, chains, chain, target):
    members = sorted(chains[chain])
    name = members[len(members) // 2][1]
    text = open(netlist).read()
    instance = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?)\.SCD\([^()]*\)", re.S)
    text, count = instance.subn(r"\1.SCD(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"scan_shift: no scan input of {name} in {netlist}")
    open(target, "w").write(text)
    print(f"scan_shift: scan input of {name}, flop {len(members) // 2} of chain {chain}, tied low in {target}")


def main():
    parser = argparse.ArgumentParser(description="Check the chain listing against the netlist "
                                                 "and write the lengths as plusargs.")
    parser.add_argument("listing")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut", nargs=2, metavar=("CHAIN", "NETLIST"),
                        help="write a copy of the netlist with the scan input of the middle flop "
                             "of CHAIN tied low")
    args = parser.parse_args()

    chains = read_listing(args.listing)
    flops = scan_flops(args.netlist)
    errors = []

    # Listing
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"chains {sorted(chains)} listed, 0 to {CHAINS - 1} expected")
    listed = []
    for chain, members in sorted(chains.items()):
        positions = sorted(position for position, _ in members)
        if positions != list(range(len(members))):
            errors.append(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        listed += [name for _, name in members]

    # Netlist
    repeated = len(listed) - len(set(listed))
    if repeated:
        errors.append(f"{repeated} flops listed more than once")
    missing = sorted(set(listed) - flops)
    if missing:
        errors.append(f"{len(missing)} listed flops are not scan flops of the netlist, such as {missing[:3]}")
    unlisted = sorted(flops - set(listed))
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {unlisted[:3]}")

    for error in errors:
        print(f"scan_shift: {error}", file=sys.stderr)
    if errors:
        return 1

    with open(args.output, "w") as handle:
        for chain, members in sorted(chains.items()):
            handle.write(f"+length{chain}={len(members)}\n")
    if args.cut:
        cut(args.netlist, chains, int(args.cut[0]), args.cut[1])

    print(f"scan_shift: {len(listed)} scan flops on {len(chains)} chains, lengths "
          + " ".join(str(len(members)) for _, members in sorted(chains.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
