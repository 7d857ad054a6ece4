#!/usr/bin/env python3
"""Supply feed points for the IR-drop check, from the TopMetal2 straps of a routed DEF."""

import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal2"
NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_straps(path):
    """East-west TopMetal2 stripes of each supply net, as (x0, x1, y, width) in DEF units."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or SPECIALNETS section")

    straps = {net: [] for net in NETS}
    net = None
    for line in section.group(1).splitlines():
        heading = re.match(r"\s*- (\S+)", line)
        if heading:
            net = heading.group(1)
            continue
        wire = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE (.*)", line)
        if net not in straps or not wire or wire.group(1) != LAYER:
            continue
        points = POINT.findall(wire.group(3))
        if len(points) != 2:
            raise ValueError(f"{path}: stripe of {net} with {len(points)} points: {line.strip()}")
        (x0, y0), (x1, y1) = points
        y1 = y0 if y1 == "*" else y1
        x1 = x0 if x1 == "*" else x1
        if y0 != y1:
            raise ValueError(f"{path}: {LAYER} stripe of {net} is not east-west: {line.strip()}")
        x0, x1 = sorted((int(x0), int(x1)))
        straps[net].append((x0, x1, int(y0), int(wire.group(2))))
    return int(units.group(1)), straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--edges", default="west,east", help="core edges where the straps are fed")
    args = parser.parse_args()
    edges = args.edges.split(",")
    if not edges or set(edges) - {"west", "east"}:
        sys.exit("FAIL supply_feeds: edges must be west, east or both")

    try:
        dbu, straps = read_straps(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL supply_feeds: {error}")

    # Each point sits half a strap width in from the end, so it lies on the wire.
    print(f"# Supply feed points, written by scripts/supply_feeds.py from {Path(args.def_file).name}:")
    print(f"# the {LAYER} straps' ends on the {' and '.join(edges)} edges of the core")
    for net in NETS:
        if not straps[net]:
            sys.exit(f"FAIL supply_feeds: no {LAYER} straps on {net}")
        points = []
        for x0, x1, y, width in sorted(straps[net], key=lambda strap: strap[2]):
            if "west" in edges:
                points.append((x0 + width / 2, y))
            if "east" in edges:
                points.append((x1 - width / 2, y))
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'    ["{LAYER}", {x / dbu:.2f}, {y / dbu:.2f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
