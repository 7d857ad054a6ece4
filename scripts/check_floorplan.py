#!/usr/bin/env python3
"""Check a placed hakea_ier or hakea_ier_dual (DEF) and the flow's settings against the floorplan of the specification."""

import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import namedtuple
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CELL_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef"
SRAM_512X64 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_512X32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_256X32 = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SETTINGS = ("design", "lanes", "die_area", "core_area", "macro_halo", "row_inset", "utilization_limit",
            "signal_layers", "spine_channel_lanes", "west_pins", "east_pins", "north_pins", "south_lane_pins")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LANE_ORDER = ["tstore1", "tstore0", "delay"]
SHARED_ROLES = ["twiddle", "power", "table"]

# Outline and margins
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
CORE_MARGIN = 40.0
CORNER_DISTANCE = 150.0
SLACK = 1.0
FILL_MASTER = re.compile(r"sg13g2_fill_\d+$")
GRID = 0.01

# Levels, by the design name in the DEF
# The derivative's east strip must reach west of its first demodulator range, which
# starts 1,690 um from the die's west side, 580 um short of the core's east edge.
Level = namedtuple("Level", "lanes settings_file settings masters east_strip channel_lanes")
LEVELS = {
    "hakea_ier": Level(
        lanes=4, settings_file="flow/settings.tcl", settings=("corridor",),
        masters={"tstore1": SRAM_512X64, "tstore0": SRAM_512X64, "delay": SRAM_512X64,
                 "power": SRAM_512X64, "twiddle": SRAM_256X32, "table": SRAM_256X32},
        east_strip=450.0, channel_lanes=(2, 3)),
    "hakea_ier_dual": Level(
        lanes=2, settings_file="flow/dual/settings.tcl",
        settings=("edge_gap", "lane_band", "macro_spacing", "min_channel"),
        masters={"tstore1": SRAM_512X64, "tstore0": SRAM_512X64, "delay": SRAM_512X64,
                 "power": SRAM_512X32, "twiddle": SRAM_256X32, "table": SRAM_256X32},
        east_strip=580.0, channel_lanes=(1,)),
}

RULES = ["outline", "placement", "utilization", "macro_rows", "macro_orientation", "corridor",
         "west_channel", "east_strip", "keepout", "pin_side", "routing_layers", "scan", "chains"]

# Pin groups, by port name
PIN_GROUPS = [
    (r"(clk_core|rst_core_n)$", "clock"),
    (r"(apb_.*|pclk|presetn)$", "apb"),
    (r"(test_mode|scan_en|scan_in.*|scan_out.*)$", "test"),
    (r"(adc_.*|clk_adc|rst_adc_n)$", "adc"),
    (r"dm_.*$", "demodulator"),
    (r"(hop_.*|dwell_strobe)$", "sequencer"),
]
GROUP_SIDES = {"apb": "west", "test": "west", "adc": "east", "demodulator": "south", "sequencer": "north"}
PIN_RANGES = {"west_pins": "west", "east_pins": "east", "north_pins": "north"}

Box = namedtuple("Box", "name x0 y0 x1 y1 orientation")

# What the macro arrangement leaves for the pins and the east strip
Plan = namedtuple("Plan", "band row_end under_delay")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.design = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.wire_layers = set()
        self.declared = {}
        self.unparsed = []


def read_settings(paths):
    """`set name value` statements of the flow's Tcl settings, braced values across lines included."""
    settings = {}
    for path in paths:
        lines = iter(Path(path).read_text().splitlines())
        for line in lines:
            match = re.match(r"\s*set\s+(\w+)\s+\{(.*)$", line)
            if match:
                text = match.group(2)
                depth = 1 + text.count("{") - text.count("}")
                while depth > 0:
                    line = next(lines, None)
                    if line is None:
                        break
                    text += "\n" + line
                    depth += line.count("{") - line.count("}")
                settings[match.group(1)] = text[:text.rindex("}")] if "}" in text else text
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*(#.*)?$", line)
            if match and not match.group(2).startswith("["):
                settings[match.group(1)] = match.group(2)
    return settings


def tcl_words(text):
    """Words of a Tcl list, one level of braces taken off."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def pin_ranges(settings):
    """(edge, patterns, lane, low, high) of every pin range in the settings."""
    ranges = []
    for key, edge in PIN_RANGES.items():
        words = tcl_words(settings[key])
        for index in range(0, len(words) - 2, 3):
            ranges.append((edge, words[index].split(), None, float(words[index + 1]), float(words[index + 2])))
    words = tcl_words(settings["south_lane_pins"])
    for index in range(0, len(words) - 2, 3):
        ranges.append(("south", [], int(words[index]), float(words[index + 1]), float(words[index + 2])))
    return ranges


def read_sizes(lefs):
    """Width and height of every site and cell of the given LEFs, in um."""
    sizes = {}
    for lef in lefs:
        path = Path(os.path.expandvars(lef))
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] or (words[:1] == ["SITE"] and len(words) == 2):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def level_lefs(level):
    return [CELL_LEF] + [SRAM_LEF.format(master) for master in sorted(set(level.masters.values()))]


def read_def(path):
    layout = Layout()
    layout.path = path
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "UNITS":
            layout.dbu = float(words[3])
        elif words[0] == "DESIGN" and not section:
            layout.design = words[1]
        elif words[0] == "DIEAREA":
            numbers = [float(n) / layout.dbu for n in re.findall(r"-?\d+", line)]
            layout.die = numbers[:4]
        elif words[0] == "ROW":
            layout.rows.append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            layout.declared[section] = int(words[1])
            statement = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                read_statement(layout, section, " ".join(statement))
                statement = []
    for section, count in (("COMPONENTS", len(layout.components)), ("PINS", len(layout.pins))):
        if section in layout.declared and layout.declared[section] != count:
            layout.unparsed.append(f"{section} declares {layout.declared[section]} entries, {count} were read")
    return layout


def read_statement(layout, section, text):
    words = text.split()
    if section in ("COMPONENTS", "PINS") and (words[0] != "-" or len(words) < 3):
        layout.unparsed.append(f"unparsed {section} statement: {text[:80]}")
    elif section == "COMPONENTS":
        name = words[1].replace("\\", "")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if placed:
            x, y = float(placed.group(2)) / layout.dbu, float(placed.group(3)) / layout.dbu
            layout.components.append((name, words[2], x, y, placed.group(4)))
        else:
            layout.components.append((name, words[2], None, None, None))
    elif section == "PINS":
        name = words[1].replace("\\", "")
        if "+ SPECIAL" in text:
            layout.declared["PINS"] -= 1
            return
        layer = re.search(r"\+ LAYER (\w+)", text)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        position = None
        if placed:
            position = (float(placed.group(2)) / layout.dbu, float(placed.group(3)) / layout.dbu)
        layout.pins[name] = (layer.group(1) if layer else None, position)
    elif section == "NETS":
        layout.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))


def macro_role(name):
    match = re.match(r"u_lane\[(\d+)\]\..*\bu_(delay|tstore0|tstore1)\.u_macro$", name)
    if match:
        return int(match.group(1)), match.group(2)
    match = re.match(r"u_(?:quality|seq|survey)\..*\bu_(table|twiddle|power)\.u_macro$", name)
    if match:
        return None, match.group(1)
    return None, None


def pin_side(position, die):
    x, y = position
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def overlap(first, second, margin=0.0):
    return (first.x0 < second.x1 + margin - GRID and first.x1 > second.x0 - margin + GRID
            and first.y0 < second.y1 + margin - GRID and first.y1 > second.y0 - margin + GRID)


def numbers(text):
    return [float(word) for word in text.split()]


class Check:
    def __init__(self):
        self.failures = {rule: [] for rule in RULES}
        self.notes = {}

    def fail(self, rule, text):
        self.failures[rule].append(text)

    def note(self, rule, text):
        self.notes[rule] = text

    def count(self):
        return sum(len(texts) for texts in self.failures.values())

    def report(self, skipped):
        for rule in RULES:
            if rule in skipped:
                print(f"SKIP {rule}: not checked on a layout from before the scan flop swap")
            elif self.failures[rule]:
                for text in self.failures[rule]:
                    print(f"FAIL {rule}: {text}")
            elif rule in self.notes:
                print(f"PASS {rule}: {self.notes[rule]}")
            else:
                print(f"FAIL {rule}: the rule could not be checked")


def check(layout, settings, sizes, level, check_scan, chains=None):
    result = Check()
    lanes = int(settings["lanes"])
    halo = float(settings["macro_halo"])
    utilization_limit = float(settings["utilization_limit"])

    # Outline
    die = layout.die
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    row_height = 0.0
    for row in layout.rows:
        x, y = float(row[3]) / layout.dbu, float(row[4]) / layout.dbu
        count, step = int(row[7]), float(row[11]) / layout.dbu
        row_height = max(row_height, sizes[row[2]][1])
        core = [min(core[0], x), min(core[1], y), max(core[2], x + count * step), max(core[3], y + sizes[row[2]][1])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    planned_die = numbers(settings["die_area"])
    planned_core = numbers(settings["core_area"])
    if any(abs(value - planned) > GRID for value, planned in zip(die, planned_die)):
        result.fail("outline", f"the die is {die_width:.2f} x {die_height:.2f} um, the settings have "
                               f"{planned_die[2] - planned_die[0]:.0f} x {planned_die[3] - planned_die[1]:.0f} um")
    planned_margins = [planned_core[0] - planned_die[0], planned_core[1] - planned_die[1],
                       planned_die[2] - planned_core[2], planned_die[3] - planned_core[3]]
    if any(abs(margin - CORE_MARGIN) > GRID for margin in planned_margins):
        result.fail("outline", f"the settings put the core {min(planned_margins):g} to {max(planned_margins):g} um "
                               f"inside the die, not {CORE_MARGIN:.0f} um")
    aspect = die_width / die_height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        result.fail("outline", f"the die is {aspect:.3f}:1, not {ASPECT}:1 within {ASPECT_TOLERANCE}")

    # The rows snap to the site grid, so the core may lie up to one row height further in.
    margins = {"west": core[0] - die[0], "south": core[1] - die[1], "east": die[2] - core[2], "north": die[3] - core[3]}
    for side, margin in margins.items():
        if not CORE_MARGIN - GRID <= margin < CORE_MARGIN + row_height:
            result.fail("outline", f"the core is {margin:.2f} um inside the die on the {side}, "
                                   f"the floorplan has {CORE_MARGIN:.0f} um")
    result.note("outline", f"die {die_width:.2f} x {die_height:.2f} um ({aspect:.3f}:1), core "
                           f"{min(margins.values()):.2f} to {max(margins.values()):.2f} um inside it")

    # Instances and macros
    macros = {}
    cells = []
    cell_area = 0.0
    fill_area = 0.0
    for name, master, x, y, orientation in layout.components:
        if master not in sizes:
            result.fail("placement", f"{name} is a {master}, which no kit LEF has")
            continue
        if x is None:
            result.fail("placement", f"{name} is not placed")
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = Box(name, x, y, x + width, y + height, orientation)
        if master.startswith("RM_IHPSG13"):
            lane, role = macro_role(name)
            if role is None or (lane is not None and lane >= lanes):
                result.fail("macro_rows", f"{name} has no place in the floorplan")
                continue
            if master != level.masters[role]:
                result.fail("macro_rows", f"{name} is a {master}, the floorplan has {level.masters[role]}")
            macros[(lane, role)] = box
        elif FILL_MASTER.match(master):
            fill_area += width * height
        else:
            cells.append(box)
            cell_area += width * height
    result.note("placement", f"{len(layout.components)} instances placed, every master in the kit's LEFs")

    # Utilization
    macro_area = sum((box.x1 - box.x0) * (box.y1 - box.y0) for box in macros.values())
    utilization = (cell_area + macro_area) / core_area
    figures = (f"{utilization:.3f} (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
               f"core {core_area / 1e6:.3f} mm2)")
    if utilization > utilization_limit:
        result.fail("utilization", f"{figures} is over {utilization_limit}")
    result.note("utilization", f"{figures}, at most {utilization_limit}"
                + (f", fill cells of {fill_area / 1e6:.3f} mm2 left out" if fill_area else ""))

    # Macros in the core, apart
    expected = {(lane, role) for lane in range(lanes) for role in LANE_ORDER}
    expected |= {(None, role) for role in SHARED_ROLES}
    for lane, role in sorted(expected - set(macros), key=str):
        result.fail("macro_rows", f"no macro for {role} of lane {lane}" if lane is not None else f"no macro for {role}")
    if lanes != level.lanes:
        result.fail("macro_rows", f"the rows are laid out for {level.lanes} lanes, not {lanes}")
    boxes = sorted(macros.values())
    for index, first in enumerate(boxes):
        if first.x0 < core[0] - GRID or first.y0 < core[1] - GRID or first.x1 > core[2] + GRID or first.y1 > core[3] + GRID:
            result.fail("macro_rows", f"{first.name} leaves the core")
        for second in boxes[index + 1:]:
            if overlap(first, second):
                result.fail("macro_rows", f"{first.name} overlaps {second.name}")

    # The spine's channel
    channel_lanes = tuple(int(word) for word in settings["spine_channel_lanes"].split())
    if channel_lanes != level.channel_lanes:
        result.fail("west_channel", f"the flow keeps the spine's channel beside lanes {channel_lanes}, "
                                    f"the floorplan beside {level.channel_lanes}")

    complete = lanes == level.lanes and expected <= set(macros)
    if level.lanes == 4:
        plan = four_lane_rows(result, settings, macros, boxes, core, complete)
    else:
        plan = dual_rows(result, settings, macros, boxes, cells, core, complete)

    if plan is None:
        for rule in ("corridor", "west_channel", "east_strip", "pin_side"):
            result.fail(rule, "no complete rows to hold the layout to")
    else:
        check_pins(result, layout, settings, plan)

    # Keep-outs
    for box in cells:
        for macro in boxes:
            if overlap(box, macro, halo):
                result.fail("keepout", f"{box.name} lies within {halo:g} um of {macro.name}")
                break
    result.note("keepout", f"no standard cell within {halo:g} um of a macro")

    # Routing layers
    for name, (layer, _) in sorted(layout.pins.items()):
        if layer not in SIGNAL_LAYERS:
            result.fail("routing_layers", f"pin {name} is on {layer}")
    if settings.get("signal_layers") != f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}":
        result.fail("routing_layers", f"the flow routes signals on {settings.get('signal_layers')}")
    for layer in sorted(layout.wire_layers - set(SIGNAL_LAYERS)):
        result.fail("routing_layers", f"signal wires on {layer}")
    result.note("routing_layers", f"signal pins and wires on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, "
                                  f"and so are the flow's signal_layers")

    # Scan flops
    if check_scan:
        # Spare flops stay out of the chains, since they hold no state until a metal fix uses one
        spares = [name for name, master, *_ in layout.components
                  if re.fullmatch(r"spare_\d+_\d+_dfrbpq", name) and master == "sg13g2_dfrbpq_1"]
        plain = [name for name, master, *_ in layout.components
                 if re.match(r"sg13g2_dfrbp", master) and name not in spares]
        if plain:
            result.fail("scan", f"{len(plain)} flip-flops without scan, such as {plain[0]}")
        result.note("scan", f"every flip-flop is a scan flop but the {len(spares)} spare flops")
        check_chains(layout, result, chains)
    return result


def four_lane_rows(result, settings, macros, boxes, core, complete):
    halo = float(settings["macro_halo"])
    corridor = float(settings["corridor"])
    row_inset = float(settings["row_inset"])
    rows = {}
    for lane in range(4):
        row = [macros[(lane, role)] for role in LANE_ORDER if (lane, role) in macros]
        if len(row) < len(LANE_ORDER):
            continue
        rows[lane] = row
        if max(box.y0 for box in row) - min(box.y0 for box in row) > GRID:
            heights = ", ".join(f"{role} {box.y0:.2f}" for role, box in zip(LANE_ORDER, row))
            result.fail("macro_rows", f"lane {lane}'s macros are not in one row (y {heights} um)")
        for index in range(len(row) - 1):
            if row[index].x1 > row[index + 1].x0 + GRID:
                result.fail("macro_rows", f"lane {lane}'s {LANE_ORDER[index]} is not west of its {LANE_ORDER[index + 1]}")
    shared = [macros[(None, role)] for role in SHARED_ROLES if (None, role) in macros]
    complete = complete and sorted(rows) == [0, 1, 2, 3] and len(shared) == len(SHARED_ROLES)
    if complete:
        bottom = {lane: min(box.y0 for box in row) for lane, row in rows.items()}
        top = {lane: max(box.y1 for box in row) for lane, row in rows.items()}
        bottom["shared"] = min(box.y0 for box in shared)
        top["shared"] = max(box.y1 for box in shared)
        names = {0: "lane 0's row", 1: "lane 1's row", "shared": "the shared macros", 2: "lane 2's row", 3: "lane 3's row"}
        stack = [0, 1, "shared", 2, 3]
        for lower, upper in zip(stack, stack[1:]):
            if bottom[upper] < top[lower] - GRID:
                result.fail("macro_rows", f"{names[upper]} is not north of {names[lower]}")
        for lower, upper in ((0, 1), (2, 3)):
            gap = bottom[upper] - top[lower]
            if gap >= halo:
                result.fail("macro_rows", f"lanes {lower} and {upper}'s rows are {gap:.2f} um apart, "
                                          f"not back to back (under the {halo:g} um halo)")
        result.note("macro_rows", "rows at y " + ", ".join(f"{bottom[lane]:.2f}" for lane in range(4)) +
                    f" um, shared macros from {bottom['shared']:.2f} to {top['shared']:.2f} um")
    else:
        result.fail("macro_rows", "the rows and the shared macros are incomplete")

    # Orientation
    for (lane, role), box in sorted(macros.items(), key=str):
        wanted = "FS" if lane is not None and lane % 2 == 1 else "N"
        if box.orientation != wanted:
            result.fail("macro_orientation", f"{box.name} is {box.orientation}, the floorplan has {wanted}")
    result.note("macro_orientation", "lanes 0 and 2 and the shared macros at N, lanes 1 and 3 at FS")

    if not complete:
        return None

    # Corridor
    edges = {lane: (row[0].x1, row[1].x0) for lane, row in rows.items()}
    for lane, (west, east) in edges.items():
        if east - west < corridor - SLACK:
            result.fail("corridor", f"lane {lane}'s corridor is {east - west:.2f} um wide, under {corridor:g} um")
    wests = [west for west, _ in edges.values()]
    easts = [east for _, east in edges.values()]
    if max(wests) - min(wests) > SLACK or max(easts) - min(easts) > SLACK:
        result.fail("corridor", f"the corridor runs from {min(wests):.2f}-{max(wests):.2f} um "
                                f"to {min(easts):.2f}-{max(easts):.2f} um, not at one x in every row")
    opening = Box("corridor", max(wests), bottom[0], min(easts), top[3], None)
    for box in boxes:
        if overlap(box, opening):
            result.fail("corridor", f"{box.name} lies over the corridor ({opening.x0:.2f} to {opening.x1:.2f} um)")
    result.note("corridor", f"{opening.x0:.2f} to {opening.x1:.2f} um ({opening.x1 - opening.x0:.2f} um) "
                            f"in every row, open from {opening.y0:.2f} to {opening.y1:.2f} um")

    # West channel
    insets = {lane: min(box.x0 for box in rows[lane]) - core[0] for lane in (2, 3)}
    for lane, inset in insets.items():
        if inset < row_inset - SLACK:
            result.fail("west_channel", f"lane {lane}'s row starts {inset:.2f} um east of the core's "
                                        f"west edge, under {row_inset:g} um")
    result.note("west_channel", f"lanes 2 and 3's rows start {min(insets.values()):.2f} um east of the core's west edge")

    # East strip
    east_strip = LEVELS["hakea_ier"].east_strip
    row_end = max(box.x1 for row in rows.values() for box in row)
    ends = {f"lane {lane}'s row": max(box.x1 for box in row) for lane, row in rows.items()}
    ends.update({box.name: box.x1 for box in shared})
    for name, end in ends.items():
        if core[2] - end < east_strip:
            result.fail("east_strip", f"{name} ends {core[2] - end:.2f} um short of the core's east edge, "
                                      f"under {east_strip:.0f} um")
    result.note("east_strip", f"every macro ends at least {core[2] - max(ends.values()):.2f} um short of the core's east edge")

    # Lane 0's outputs leave under its delay buffer, the other lanes' under the east strip.
    return Plan(band=(top[1], bottom[2]), row_end=row_end, under_delay={0: rows[0][2]})


def dual_rows(result, settings, macros, boxes, cells, core, complete):
    halo = float(settings["macro_halo"])
    row_inset = float(settings["row_inset"])
    edge_gap = float(settings["edge_gap"])
    lane_band = float(settings["lane_band"])
    spacing = float(settings["macro_spacing"])
    min_channel = float(settings["min_channel"])

    # Orientation
    # Lane 0's stores face north and its delay buffer south, lane 1's the other way round.
    # The shared macros face north, away from lane 0's delay buffer.
    facing = {(0, "tstore1"): "FS", (0, "tstore0"): "FS", (0, "delay"): "N",
              (1, "tstore1"): "N", (1, "tstore0"): "N", (1, "delay"): "FS"}
    for (lane, role), box in sorted(macros.items(), key=str):
        wanted = facing.get((lane, role), "FS")
        if box.orientation != wanted:
            result.fail("macro_orientation", f"{box.name} is {box.orientation}, the floorplan has {wanted}")
    result.note("macro_orientation", "lane 0's stores, lane 1's delay buffer and the shared macros at FS, "
                                     "lane 1's stores and lane 0's delay buffer at N")

    if not complete:
        result.fail("macro_rows", "the rows and the shared macros are incomplete")
        return None

    # Store rows
    stores = {lane: (macros[(lane, "tstore1")], macros[(lane, "tstore0")]) for lane in (0, 1)}
    delays = {lane: macros[(lane, "delay")] for lane in (0, 1)}
    shared = [macros[(None, role)] for role in SHARED_ROLES]
    for lane, (west, east) in stores.items():
        gap = east.x0 - west.x1
        if abs(west.y0 - east.y0) > GRID:
            result.fail("macro_rows", f"lane {lane}'s transform stores are not in one row "
                                      f"(y {west.y0:.2f} and {east.y0:.2f} um)")
        elif gap < -GRID:
            result.fail("macro_rows", f"lane {lane}'s transform store 1 is not west of its transform store 0")
        elif gap > spacing + SLACK:
            result.fail("macro_rows", f"lane {lane}'s transform stores stand {gap:.2f} um apart, "
                                      f"over {spacing:g} um")
    edges = {0: stores[0][0].y0 - core[1], 1: core[3] - stores[1][0].y1}
    for lane, side in ((0, "south"), (1, "north")):
        if abs(edges[lane] - edge_gap) > SLACK:
            result.fail("macro_rows", f"lane {lane}'s stores stand {edges[lane]:.2f} um from the core's {side} "
                                      f"edge, not {edge_gap:g} um")

    # Delay rows, across each band from transform store 0
    bands = {0: delays[0].y0 - stores[0][0].y1, 1: stores[1][0].y0 - delays[1].y1}
    for lane in (0, 1):
        if abs(delays[lane].x0 - stores[lane][1].x0) > SLACK:
            result.fail("macro_rows", f"lane {lane}'s delay buffer is not under its transform store 0 "
                                      f"(x {delays[lane].x0:.2f} against {stores[lane][1].x0:.2f} um)")
        if abs(bands[lane] - lane_band) > SLACK:
            result.fail("macro_rows", f"lane {lane}'s delay buffer stands {bands[lane]:.2f} um across the band "
                                      f"from its stores, not {lane_band:g} um")
    if delays[1].y0 < delays[0].y1 - GRID:
        result.fail("macro_rows", "lane 1's delay buffer is not north of lane 0's")

    # Shared macros, in a row at the bottom of the shared band
    for box in shared:
        if box.y0 < delays[0].y1 - GRID or box.y1 > delays[1].y0 + GRID:
            result.fail("macro_rows", f"{box.name} is not between the delay rows "
                                      f"({delays[0].y1:.2f} to {delays[1].y0:.2f} um)")
        elif abs(box.y0 - delays[0].y1 - spacing) > SLACK:
            result.fail("macro_rows", f"{box.name} stands {box.y0 - delays[0].y1:.2f} um above lane 0's delay "
                                      f"buffer, not {spacing:g} um")
    result.note("macro_rows", f"stores at y {stores[0][0].y0:.2f} and {stores[1][0].y0:.2f} um, delay buffers at "
                              f"{delays[0].y0:.2f} and {delays[1].y0:.2f} um, shared macros from "
                              f"{min(box.y0 for box in shared):.2f} to {max(box.y1 for box in shared):.2f} um")

    # Corridor
    # The opening west of the delay buffers carries the broadcasts and the bin power
    # between the lane bands and the shared band.
    if abs(delays[0].x0 - delays[1].x0) > SLACK:
        result.fail("corridor", f"the delay buffers start at x {delays[0].x0:.2f} and {delays[1].x0:.2f} um, "
                                f"not at one x")
    opening = Box("opening", core[0], delays[0].y0, min(box.x0 for box in delays.values()), delays[1].y1, None)
    for box in boxes:
        if overlap(box, opening):
            result.fail("corridor", f"{box.name} lies in the opening west of the delay buffers "
                                    f"({opening.x0:.2f} to {opening.x1:.2f} um)")
    result.note("corridor", f"open west of the delay buffers, {opening.x0:.2f} to {opening.x1:.2f} um "
                            f"({opening.x1 - opening.x0:.2f} um), from {opening.y0:.2f} to {opening.y1:.2f} um")

    # West channel
    # The top store row starts row_inset east of the core's edge, as at four lanes, so
    # that the clock spine's drop has its channel.
    for lane in LEVELS["hakea_ier_dual"].channel_lanes:
        row = stores[lane][0]
        inset = row.x0 - core[0]
        if inset < row_inset - SLACK:
            result.fail("west_channel", f"lane {lane}'s stores start {inset:.2f} um east of the core's "
                                        f"west edge, under {row_inset:g} um")
        result.note("west_channel", f"lane {lane}'s stores start {inset:.2f} um east of the core's west edge")

    # East strip
    east_strip = LEVELS["hakea_ier_dual"].east_strip
    rows = {f"lane {lane}'s store row": stores[lane][1].x1 for lane in (0, 1)}
    rows.update({f"lane {lane}'s delay row": delays[lane].x1 for lane in (0, 1)})
    for name, end in rows.items():
        if core[2] - end < east_strip:
            result.fail("east_strip", f"{name} ends {core[2] - end:.2f} um short of the core's east edge, "
                                      f"under {east_strip:.0f} um")
    for box in shared:
        if core[2] - box.x1 < min_channel:
            result.fail("east_strip", f"{box.name} ends {core[2] - box.x1:.2f} um short of the core's east edge, "
                                      f"under {min_channel:g} um")
    row_end = max(rows.values())
    result.note("east_strip", f"the rows end {core[2] - row_end:.2f} um and the shared macros "
                              f"{core[2] - max(box.x1 for box in shared):.2f} um short of the core's east edge")

    return Plan(band=(delays[0].y1, delays[1].y0), row_end=row_end, under_delay={})


def check_pins(result, layout, settings, plan):
    die = layout.die
    ranges = pin_ranges(settings)
    apb_heights = [position[1] for name, (_, position) in layout.pins.items()
                   if position and re.match(PIN_GROUPS[1][0], name)]
    apb_lowest = min(apb_heights, default=None)
    lanes = int(settings["lanes"])
    for name, (layer, position) in sorted(layout.pins.items()):
        group = next((group for pattern, group in PIN_GROUPS if re.match(pattern, name)), None)
        if position is None:
            result.fail("pin_side", f"{name} is not placed")
            continue
        x, y = position
        side = pin_side(position, die)
        lane = None
        if group == "demodulator":
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            lane = bit if name.startswith("dm_valid") else bit // 16
        fault = None
        if group is None:
            fault = f"{name} has no side in the floorplan"
        elif group == "clock":
            corner_distance = max(x - die[0], die[3] - y)
            if corner_distance > CORNER_DISTANCE:
                fault = f"{name} is {corner_distance:.0f} um from the northwest corner"
        elif side != GROUP_SIDES[group]:
            fault = f"{name} is on the {side} edge, the floorplan has {GROUP_SIDES[group]}"
        elif group in ("apb", "adc") and not plan.band[0] <= y <= plan.band[1]:
            fault = f"{name} at y {y:.2f} um is outside the shared band ({plan.band[0]:.2f} to {plan.band[1]:.2f} um)"
        elif group == "test" and (apb_lowest is None or y >= apb_lowest):
            fault = f"{name} is not south of the APB pins"
        elif group == "demodulator" and lane >= lanes:
            fault = f"{name} belongs to no lane"
        elif group == "demodulator" and lane in plan.under_delay:
            delay = plan.under_delay[lane]
            if not delay.x0 <= x <= delay.x1:
                fault = (f"{name} at x {x:.2f} um is not under lane {lane}'s delay buffer "
                         f"({delay.x0:.2f} to {delay.x1:.2f} um)")
        elif group in ("demodulator", "sequencer") and x <= plan.row_end:
            fault = f"{name} at x {x:.2f} um is not by the east strip (from {plan.row_end:.2f} um)"

        # Range of the settings
        if fault is None and group is not None:
            span = next((span for span in ranges
                         if (lane is not None and span[2] == lane)
                         or (lane is None and any(fnmatch.fnmatchcase(name, pattern) for pattern in span[1]))), None)
            if span is None:
                fault = f"{name} has no range in the settings"
            else:
                edge, _, _, low, high = span
                along = y - die[1] if edge in ("west", "east") else x - die[0]
                if side != edge:
                    fault = f"{name} is on the {side} edge, its range is on the {edge} edge"
                elif not low - GRID <= along <= high + GRID:
                    fault = f"{name} at {along:.2f} um is outside its range on the {edge} edge ({low:g} to {high:g} um)"
        if fault:
            result.fail("pin_side", fault)
    result.note("pin_side", f"{len(layout.pins)} pins on their edges and in their ranges")


# Scan chains
# Chains 0 to 15 run on clk_core and differ in length by one flop at most, chain 16
# runs on clk_adc and chain 17 on pclk. A chain changes clock branch (a clock gate, or
# the ungated registers of its clock, whose taps are balanced to one arrival) at most
# twice on clk_core, since a mask bank's gate holds 1,024 flops, fewer than a
# four-lane chain, and so can lie inside one with a change on either side. The
# derivative's chains are shorter and keep the same bound. The other clocks have no gate.
CHAIN_CLOCKS = {**{chain: "clk_core" for chain in range(16)}, 16: "clk_adc", 17: "pclk"}
CHAIN_HOPS = {"clk_core": 2, "clk_adc": 0, "pclk": 0}


def clock_branch(row):
    return f"{row['clock']} ungated" if " tap " in row["branch"] else row["branch"]


def check_chains(layout, result, table=None):
    table = table or Path(layout.path).with_name("scan_chains.tsv")
    if not table.exists():
        result.fail("chains", f"no chain table {table} beside the layout")
        return
    chains = {}
    with open(table) as rows:
        for row in csv.DictReader(rows, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        result.fail("chains", f"chains {sorted(chains)} against 0 to 17")
        return
    lengths = [len(chains[chain]) for chain in range(16)]
    if max(lengths) - min(lengths) > 1:
        result.fail("chains", f"clk_core chains of {min(lengths)} to {max(lengths)} flops")
    scan_flops = sum(1 for _, master, *_ in layout.components if re.match(r"sg13g2_sdfrbp", master))
    stitched = sum(len(rows) for rows in chains.values())
    if stitched != scan_flops:
        result.fail("chains", f"{stitched} flops in chains, {scan_flops} scan flops in the layout")
    for chain, rows in sorted(chains.items()):
        rows.sort(key=lambda row: int(row["position"]))
        clocks = {row["clock"] for row in rows}
        if clocks != {CHAIN_CLOCKS[chain]}:
            result.fail("chains", f"chain {chain} runs on {sorted(clocks)}, not {CHAIN_CLOCKS[chain]}")
            continue
        hops = sum(1 for first, second in zip(rows, rows[1:]) if clock_branch(first) != clock_branch(second))
        if hops > CHAIN_HOPS[CHAIN_CLOCKS[chain]]:
            result.fail("chains", f"chain {chain} changes clock branch {hops} times")
    result.note("chains", f"18 chains of {stitched} flops, clk_core chains of {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", help="the flow's settings, by default those of the DEF's design")
    parser.add_argument("--no-scan", action="store_true", help="for a layout from before the scan flop swap")
    parser.add_argument("--chains", type=Path, help="chain table, if not beside the layout")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    level = LEVELS.get(layout.design)
    if level is None:
        print(f"FAIL def: {args.def_file} holds {layout.design}, which has no floorplan here")
        return 1
    settings_files = args.settings or [str(REPO / "flow/kit.tcl"), str(REPO / level.settings_file)]
    settings = read_settings(settings_files)
    if settings.get("design") != layout.design:
        print(f"FAIL settings: {' '.join(settings_files)} are for {settings.get('design')}, the layout is {layout.design}")
        return 1
    missing = [key for key in SETTINGS + level.settings if key not in settings]
    if missing:
        print(f"FAIL settings: {', '.join(missing)} missing from {' '.join(settings_files)}")
        return 1
    lefs = level_lefs(level)
    absent = [lef for lef in lefs if not Path(os.path.expandvars(lef)).is_file()]
    if absent:
        print(f"FAIL lef: no {', '.join(absent)}")
        return 1
    sizes = read_sizes(lefs)
    if layout.die is None or not layout.rows or not layout.components or not layout.pins:
        print(f"FAIL def: {args.def_file} lacks the die, rows, components or pins")
        return 1
    if layout.unparsed:
        for text in layout.unparsed:
            print(f"FAIL def: {text}")
        return 1
    unknown_sites = sorted({row[2] for row in layout.rows} - set(sizes))
    if unknown_sites:
        print(f"FAIL def: rows of site {', '.join(unknown_sites)}, which no kit LEF has")
        return 1

    result = check(layout, settings, sizes, level, not args.no_scan, args.chains)
    result.report(() if not args.no_scan else ("scan", "chains"))
    if result.count():
        print(f"check_floorplan: {result.count()} failures")
        return 1
    print(f"check_floorplan: {len(layout.components)} instances and {len(layout.pins)} pins follow the floorplan"
          + (", scan flops and chains unchecked" if args.no_scan else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
