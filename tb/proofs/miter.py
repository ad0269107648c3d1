#!/usr/bin/env python3
# ==============================================================================
# miter.py  Writes the miter of an original and a mutated module
# ==============================================================================
"""Write a miter top from the port list that Yosys gives for both copies.

Every input is shared by the two copies and every output is asserted equal
in every cycle. Instances cut out of a copy by 'expose -evert' appear as
ports named INSTANCE.PORT, so the cut instance's outputs become shared free
inputs and its inputs become compared outputs. Sharing the outputs is sound
because the inputs are proved equal as well: both copies then feed the
instance the same sequence from the same reset, and it answers both alike.

The core reset is held low in the first cycle, so that both copies start
from reset.

Usage:
  miter.py --ports ports.json --gold me_decision --gate me_decision_mutant --out miter.sv
"""

import argparse
import json
import sys


def name(port):
    return f"\\{port} " if not port.replace("_", "a").isalnum() else port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--when", action="append", default=[])
    parser.add_argument("--held", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = json.load(open(args.ports))["modules"]
    gold = modules[args.gold]["ports"]
    gate = modules[args.gate]["ports"]

    # Port lists must agree
    for port in sorted(set(gold) ^ set(gate)):
        sys.exit(f"miter.py: port {port} is in one copy only")
    for port in gold:
        if gold[port]["direction"] != gate[port]["direction"] or \
           len(gold[port]["bits"]) != len(gate[port]["bits"]):
            sys.exit(f"miter.py: port {port} differs between the copies")
    if args.reset != "none" and gold.get(args.reset, {}).get("direction") != "input":
        sys.exit(f"miter.py: no reset input {args.reset}")

    guards = {}
    for rule in args.when:
        port, guard = rule.split("=")
        for needed in (port, guard):
            if gold.get(needed, {}).get("direction") != "output":
                sys.exit(f"miter.py: --when names {needed}, which is no compared port")
        guards[port] = guard

    # A cut memory's read data, a shared input, holds unless its enable,
    # a compared output, was high at the edge before.
    holds = {}
    for rule in args.held:
        port, enable = rule.split("=")
        if gold.get(port, {}).get("direction") != "input":
            sys.exit(f"miter.py: --held names {port}, which is no shared input")
        if gold.get(enable, {}).get("direction") != "output":
            sys.exit(f"miter.py: --held names {enable}, which is no compared port")
        holds[port] = enable

    inputs = [port for port in gold if gold[port]["direction"] == "input"]
    outputs = [port for port in gold if gold[port]["direction"] == "output"]
    if [port for port in gold if gold[port]["direction"] not in ("input", "output")]:
        sys.exit("miter.py: inout ports are not handled")

    def width(port):
        bits = len(gold[port]["bits"])
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = [
        "// " + "=" * 76,
        f"// miter.sv  Miter of {args.gold} and its mutant, written by miter.py",
        "// " + "=" * 76,
        "",
        "module miter (",
        ",\n".join(f"  input {width(port)}{name(port)}" for port in inputs),
        ");",
        "",
    ]

    # Copies
    for copy in ("gold", "gate"):
        for port in outputs:
            lines.append(f"  wire {width(port)}{name(copy + '.' + port)};")
    for copy, module in (("gold", args.gold), ("gate", args.gate)):
        connections = [f"    .{name(port)}({name(port)})" for port in inputs]
        connections += [f"    .{name(port)}({name(copy + '.' + port)})" for port in outputs]
        lines += ["", f"  {module} u_{copy} (", ",\n".join(connections), "  );"]

    # Start from reset
    lines += [
        "",
        "  reg first_cycle = 1'b1;",
        "",
        f"  always @(posedge {name('clk')})",
        "    first_cycle <= 1'b0;",
        "",
    ]
    if args.reset != "none":
        lines += [
            "  always @* begin",
            "    if (first_cycle)",
            f"      assume (!{name(args.reset)});",
            "  end",
            "",
        ]

    # Held inputs, which start at zero, as the proof models' memories do
    for port, enable in holds.items():
        held = "held_" + port.replace(".", "_")
        lines += [
            f"  reg {width(port)}{held} = 0;",
            f"  reg {held}_enable = 1'b0;",
            "",
            f"  always @(posedge {name('clk')}) begin",
            f"    {held} <= {name(port)};",
            f"    {held}_enable <= {name('gold.' + enable)};",
            "  end",
            "",
            "  always @* begin",
            f"    if (!{held}_enable)",
            f"      assume ({name(port)} == {held});",
            "  end",
            "",
        ]

    # Outputs equal in every cycle
    lines.append("  always @* begin")
    for port in outputs:
        check = f"assert ({name('gold.' + port)} == {name('gate.' + port)});"
        if port in guards:
            lines.append(f"    if ({name('gold.' + guards[port])})")
            lines.append(f"      {check}")
        else:
            lines.append(f"    {check}")
    lines += ["  end", "", "endmodule", ""]

    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    print(f"miter: {len(inputs)} shared inputs, {len(outputs)} compared outputs -> {args.out}")


if __name__ == "__main__":
    main()
