#!/usr/bin/env python3
"""Copy of a Liberty model with the tables of one pin's arcs of one timing type scaled."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:e-?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    lines = open(arguments.source).read().splitlines()
    pin_head = re.compile(rf'^\s*pin\("{re.escape(arguments.pin)}"\)\s*{{')
    wanted = f"timing_type : {arguments.timing_type};"

    # Line ranges of the timing groups inside the pin
    groups = []
    inside_pin = False
    depth = 0
    for index, line in enumerate(lines):
        if not inside_pin:
            inside_pin = bool(pin_head.match(line))
            depth = 1 if inside_pin else 0
            continue
        if re.match(r"^\s*timing\(\)\s*{", line):
            groups.append([index, None])
        depth += line.count("{") - line.count("}")
        if groups and groups[-1][1] is None and depth == 1:
            groups[-1][1] = index
        if depth == 0:
            break

    scaled = 0
    for first, last in groups:
        if last is None or not any(wanted in line for line in lines[first:last + 1]):
            continue
        for index in range(first, last + 1):
            if "values(" in lines[index] or lines[index].lstrip().startswith('"'):
                lines[index] = NUMBER.sub(lambda match: f"{float(match[0]) * arguments.factor:.5f}", lines[index])
                scaled += 1
    if scaled == 0:
        print(f"no {arguments.timing_type} table of pin {arguments.pin} in {arguments.source}")
        return 1
    open(arguments.target, "w").write("\n".join(lines) + "\n")
    print(f"scaled {scaled} table rows of {arguments.pin} ({arguments.timing_type}) by {arguments.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
