#!/usr/bin/env python3
# ==============================================================================
# drop_scan_outputs.py  Netlist copy with scan_out turned into a wire
# ==============================================================================

import re
import sys


def main(source, target):
    text = open(source).read()
    text, declared = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
    text, listed = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
    if declared != 1 or listed != 1:
        sys.exit(f"drop_scan_outputs: scan_out declared {declared} and listed {listed} times in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
