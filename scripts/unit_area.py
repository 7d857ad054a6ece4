"""Standard-cell area of each unit and density of each band in a placed DEF, for
sizing the floorplan's bands.

Synthesis names the registers after their unit but not most of the logic, so a cell
without a unit's name takes the unit that most of its neighbours on small nets have.
"""

import re
import sys
from collections import Counter, defaultdict

from layout_area import LayoutError, read_masters

UNITS = [
    (r"u_lane\[(\d)\]\.", "lane {}"),
    (r"u_survey\.", "survey"),
    (r"u_seq\.", "sequencer"),
    (r"u_quality\.", "quality"),
    (r"u_regs\.|u_rst_apb\.", "registers"),
    (r"u_intake\.|u_rst_adc\.", "sample crossing"),
]
SMALL_NET = 16
ROUNDS = 30


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_placed(path):
    """Components (name, master, x, y, orientation) and the instances on each net."""
    components = {}
    nets = []
    dbu = None
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    text = statement.replace("\\", "")
                    statement = ""
                    if section == "COMPONENTS":
                        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
                        if not match:
                            raise LayoutError(f"can't read the component '{text.strip()[:80]}'")
                        components[match.group(1)] = (match.group(2), int(match.group(3)) / dbu,
                                                      int(match.group(4)) / dbu, match.group(5))
                    else:
                        nets.append([inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", text) if inst != "PIN"])
    if dbu is None or not components:
        raise LayoutError(f"{path} has no UNITS or no placed COMPONENTS")
    return components, nets


def label_units(components, nets, masters):
    labels = {name: unit_of(name) for name in components}
    neighbours = defaultdict(list)
    for members in nets:
        if len(members) <= SMALL_NET:
            for name in members:
                neighbours[name].extend(members)
    for _ in range(ROUNDS):
        changed = 0
        for name, label in list(labels.items()):
            if label is not None or masters[components[name][0]].is_macro:
                continue
            votes = Counter(labels[other] for other in neighbours[name] if other != name and labels.get(other))
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return labels


def macro_rows(components, masters, role):
    """Lane macros of one role by lane: y0, y1."""
    rows = {}
    for name, (master, x, y, orientation) in components.items():
        match = re.match(r"u_lane\[(\d)\]\..*\bu_" + role + r"\.u_macro$", name)
        if match:
            rows[int(match.group(1))] = (y, y + masters[master].height)
    return rows


def bands(components, masters):
    """Bands of the row floorplan, from the lane macros: name, y0, y1."""
    rows = macro_rows(components, masters, "tstore1")
    if sorted(rows) != [0, 1, 2, 3]:
        raise LayoutError("the DEF does not hold four lane rows")
    return rows


def dual_limits(components, masters, core_y0, core_y1):
    """Regions of the dual-lane floorplan from south to north: name, y0, y1."""
    stores = macro_rows(components, masters, "tstore1")
    delays = macro_rows(components, masters, "delay")
    if sorted(stores) != [0, 1] or sorted(delays) != [0, 1]:
        raise LayoutError("the DEF does not hold two lanes' store and delay rows")
    return [
        ("lane 0 stores", core_y0, stores[0][1]),
        ("lane 0 band", stores[0][1], delays[0][0]),
        ("lane 0 delay", delays[0][0], delays[0][1]),
        ("shared band", delays[0][1], delays[1][0]),
        ("lane 1 delay", delays[1][0], delays[1][1]),
        ("lane 1 band", delays[1][1], stores[1][0]),
        ("lane 1 stores", stores[1][0], core_y1),
    ]


def main(path, lane_band):
    masters = read_masters()
    components, nets = read_placed(path)
    for name, (master, *_) in components.items():
        if master not in masters:
            raise LayoutError(f"{name} is a {master}, which no LEF has")
    labels = label_units(components, nets, masters)

    areas = defaultdict(float)
    for name, (master, *_) in components.items():
        cell = masters[master]
        if not cell.is_macro and not cell.is_filler:
            areas[labels[name] or "unassigned"] += cell.area
    total = sum(areas.values())
    print("unit area")
    for unit in sorted(areas):
        print(f"  {unit:18s} {areas[unit]:10.0f} um2 {100 * areas[unit] / total:5.1f}%")
    print(f"  {'total':18s} {total:10.0f} um2")

    # Band density: cell area over the band's area less its macros
    xs = [x for master, x, *_ in components.values()]
    ys = [y for master, x, y, _ in components.values()]
    core_y0, core_y1 = min(ys), max(y + masters[m].height for m, x, y, _ in components.values())
    core_x0, core_x1 = min(xs), max(x + masters[m].width for m, x, y, _ in components.values())
    if len(macro_rows(components, masters, "tstore1")) == 2:
        limits = dual_limits(components, masters, core_y0, core_y1)
    else:
        limits = four_lane_limits(components, masters, core_y0, core_y1, lane_band)
    print("band density (standard cells over the band less its macros)")
    for label, y0, y1 in limits:
        free = (core_x1 - core_x0) * (y1 - y0)
        used = 0.0
        for name, (master, x, y, _) in components.items():
            cell = masters[master]
            overlap_y = max(0.0, min(y + cell.height, y1) - max(y, y0))
            if overlap_y <= 0:
                continue
            share = cell.width * overlap_y
            if cell.is_macro:
                free -= share
            elif not cell.is_filler:
                used += share
        print(f"  {label:14s} {y0:7.1f} to {y1:7.1f} um {used / 1e6:6.3f} mm2 of {free / 1e6:6.3f} mm2 {100 * used / free:5.1f}%")


def four_lane_limits(components, masters, core_y0, core_y1, lane_band):
    rows = bands(components, masters)
    return [
        ("lane 0 band", core_y0, rows[0][0]),
        ("rows 0 and 1", rows[0][0], rows[1][1]),
        ("lane 1 band", rows[1][1], rows[1][1] + lane_band),
        ("shared band", rows[1][1] + lane_band, rows[2][0] - lane_band),
        ("lane 2 band", rows[2][0] - lane_band, rows[2][0]),
        ("rows 2 and 3", rows[2][0], rows[3][1]),
        ("lane 3 band", rows[3][1], core_y1),
    ]


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: unit_area.py DEF LANE_BAND_UM")
    try:
        main(sys.argv[1], float(sys.argv[2]))
    except (LayoutError, OSError, KeyError) as error:
        sys.exit(f"FAIL unit_area: {error}")
