#!/usr/bin/env python3
"""Splices the routed changed nets of ECO 1 into the edited DEF, leaving every other line as it is."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"eco1_splice: {message}")


def net_entries(lines):
    # Net name -> (first line, last line) of its entry in the NETS section
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r"\s*-\s+(\S+)", line)
            if not match:
                fail(f"line {number + 1} does not start a net: {line.strip()}")
            start = number
            name = match.group(1).replace("\\", "")
        if line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside or start is not None:
        fail("no complete NETS section")
    return entries


def connections(lines):
    # Pins of an entry: the parenthesized pairs ahead of the first '+'
    text = " ".join(lines)
    head = text.split("+", 1)[0]
    return sorted(CONNECTION.findall(head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF after the edit, changed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("changed", help="names of the nets that the edit changed and left without wires, one a line")
    parser.add_argument("rerouted", help="names of every net routed again, the changed ones included")
    parser.add_argument("output")
    arguments = parser.parse_args()

    edited = open(arguments.edited).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    changed = {line.strip().replace("\\", "") for line in open(arguments.changed) if line.strip()}
    names = [line.strip().replace("\\", "") for line in open(arguments.rerouted) if line.strip()]
    if not changed or not changed <= set(names):
        fail("the rerouted nets do not hold every changed net")
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacements = []
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            fail(f"net {name} is missing from a DEF")
        first, last = edited_entries[name]
        old = edited[first:last + 1]
        routed_first, routed_last = routed_entries[name]
        new = routed[routed_first:routed_last + 1]
        if connections(old) != connections(new):
            fail(f"net {name} has other pins in the routed DEF")
        if name in changed and "ROUTED" in " ".join(old):
            fail(f"net {name} still has wires in the edited DEF")
        pins = len(connections(new))
        if pins > 1 and "ROUTED" not in " ".join(new):
            fail(f"net {name} with {pins} pins has no wires in the routed DEF")
        replacements.append((first, last, new))

    output = []
    position = 0
    for first, last, new in sorted(replacements):
        output.extend(edited[position:first])
        output.extend(new)
        position = last + 1
    output.extend(edited[position:])
    open(arguments.output, "w").write("\n".join(output))
    print(f"spliced the wiring of {len(replacements)} nets into {arguments.output}")


if __name__ == "__main__":
    main()
