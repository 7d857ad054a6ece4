#!/usr/bin/env python3
"""Copy a layout netlist with two neighbouring flops of one scan chain swapped."""

import argparse
import csv
import re
import sys


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


def chain_flops(table, chain):
    with open(table, newline="") as rows:
        return [row["instance"] for row in csv.DictReader(rows, delimiter="\t") if int(row["chain"]) == chain]


def instance_span(text, name):
    match = re.search(re.escape(verilog_name(name)) + r"\s*\(", text)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"no {pin} connection in {statement[:80]}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table written by the stitch")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int, help="the first of the two flops")
    parser.add_argument("out")
    args = parser.parse_args()

    flops = chain_flops(args.table, args.chain)
    if not 1 <= args.position <= len(flops) - 3:
        sys.exit(f"position {args.position} needs a flop before and two after it in a chain of {len(flops)}")
    text = open(args.netlist).read()

    # A, B, C, D in chain order become A, C, B, D
    before, first, second, after = flops[args.position - 1:args.position + 3]
    output = {}
    for name in (before, first, second):
        start, end = instance_span(text, name)
        output[name] = pin_net(text[start:end], "Q").group(1)
    new_input = {second: output[before], first: output[second], after: output[first]}

    # Edit from the end of the file, so earlier offsets stay valid
    edits = []
    for name, net in new_input.items():
        start, end = instance_span(text, name)
        link = pin_net(text[start:end], "SCD")
        edits.append((start + link.start(1), start + link.end(1), net))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]

    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"chain {args.chain}: positions {args.position} and {args.position + 1} swapped "
          f"({first.replace(chr(92), '')} and {second.replace(chr(92), '')})")


if __name__ == "__main__":
    main()
