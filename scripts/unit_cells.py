#!/usr/bin/env python3
"""Cells and cell area of each unit in a DEF from before placement, such as the floorplan's."""

import re
import sys
from collections import Counter, defaultdict

from layout_area import LayoutError, read_masters
from unit_area import label_units


def read_components(path):
    """Components (name, master) and the instances on each net, placed or not."""
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    text = statement.replace("\\", "")
                    statement = ""
                    if section == "COMPONENTS":
                        match = re.match(r"\s*- (\S+) (\S+)", text)
                        if not match:
                            raise LayoutError(f"can't read the component '{text.strip()[:80]}'")
                        components[match.group(1)] = (match.group(2),)
                    else:
                        nets.append([inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", text) if inst != "PIN"])
    if not components:
        raise LayoutError(f"{path} has no COMPONENTS")
    return components, nets


def main(path):
    masters = read_masters()
    components, nets = read_components(path)
    for name, (master,) in components.items():
        if master not in masters:
            raise LayoutError(f"{name} is a {master}, which no LEF has")
    labels = label_units(components, nets, masters)

    cells = Counter()
    areas = defaultdict(float)
    for name, (master,) in components.items():
        cell = masters[master]
        if cell.is_macro or cell.is_filler:
            continue
        unit = labels[name] or "unassigned"
        cells[unit] += 1
        areas[unit] += cell.area
    total = sum(cells.values())
    print("unit cells area")
    for unit in sorted(cells):
        print(f"  {unit:18s} {cells[unit]:7d} {100 * cells[unit] / total:5.1f}% {areas[unit]:10.0f} um2")
    print(f"  {'total':18s} {total:7d}        {sum(areas.values()):10.0f} um2")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py DEF")
    try:
        main(sys.argv[1])
    except (LayoutError, OSError, KeyError) as error:
        sys.exit(f"FAIL unit_cells: {error}")
