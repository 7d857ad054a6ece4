#!/usr/bin/env python3
"""Check a placed hakea_ier (DEF) and the flow's settings against the floorplan of the specification."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LEFS = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
LANE_ORDER = ["tstore1", "tstore0", "delay"]
ORIENTATIONS = {"tstore1": "FS", "tstore0": "N", "delay": "N", "table": "N", "twiddle": "N", "power": "N"}
CORNER_DISTANCE = 150.0

# Pin sides, by port name
PIN_SIDES = [
    (r"(adc_.*|clk_adc|rst_adc_n)$", "east"),
    (r"dm_.*$", "south"),
    (r"(hop_.*|dwell_strobe)$", "north"),
    (r"(apb_.*|pclk|presetn)$", "west"),
    (r"(test_mode|scan_en|scan_in.*|scan_out.*)$", "west"),
    (r"(clk_core|rst_core_n)$", "northwest"),
]


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.wire_layers = set()


def read_settings(paths):
    """Single-line `set name value` statements of the flow's Tcl settings."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*(#.*)?$", line)
            if match and not match.group(2).startswith(("{", "[")):
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes():
    """Width and height of every site and cell of the LEFs that the flow reads, in um."""
    sizes = {}
    for lef in LEFS:
        path = Path(os.path.expandvars(lef))
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] or (words[:1] == ["SITE"] and len(words) == 2):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = Layout()
    layout.path = path
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout.dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) / layout.dbu for n in re.findall(r"-?\d+", line)]
            layout.die = numbers[:4]
        elif words[0] == "ROW":
            layout.rows.append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            statement = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                read_statement(layout, section, " ".join(statement))
                statement = []
    return layout


def read_statement(layout, section, text):
    words = text.split()
    if section == "COMPONENTS" and words[0] == "-":
        name = words[1].replace("\\", "")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if placed:
            x, y = float(placed.group(2)) / layout.dbu, float(placed.group(3)) / layout.dbu
            layout.components.append((name, words[2], x, y, placed.group(4)))
        else:
            layout.components.append((name, words[2], None, None, None))
    elif section == "PINS" and words[0] == "-":
        name = words[1].replace("\\", "")
        if "+ SPECIAL" in text:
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
    match = re.match(r"u_(?:quality|seq|survey)\.u_(table|twiddle|power)\.u_macro$", name)
    if match:
        return None, match.group(1)
    return None, None


def pin_side(position, die):
    x, y = position
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, rule, text):
        self.failures.append((rule, text))
        print(f"FAIL {rule}: {text}")


def check(layout, settings, sizes, check_scan):
    result = Check()
    lanes = int(settings["lanes"])
    halo = float(settings["macro_halo"])
    min_channel = float(settings["min_channel"])
    utilization_limit = float(settings["utilization_limit"])

    # Core from the rows
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for row in layout.rows:
        x, y = float(row[3]) / layout.dbu, float(row[4]) / layout.dbu
        count, step = int(row[7]), float(row[11]) / layout.dbu
        height = sizes[row[2]][1]
        core = [min(core[0], x), min(core[1], y), max(core[2], x + count * step), max(core[3], y + height)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Macros
    macros = {}
    cell_area = 0.0
    for name, master, x, y, orientation in layout.components:
        if master not in sizes:
            result.fail("library", f"{name} is a {master}, which no kit LEF has")
            continue
        width, height = sizes[master]
        if x is None:
            result.fail("placement", f"{name} is not placed")
            continue
        if master.startswith("RM_IHPSG13"):
            lane, role = macro_role(name)
            if role is None:
                result.fail("macro_position", f"{name} has no place in the floorplan")
                continue
            macros[(lane, role)] = (name, x, y, x + width, y + height, orientation)
        else:
            cell_area += width * height
    macro_area = sum((m[3] - m[1]) * (m[4] - m[2]) for m in macros.values())
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.3f} (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
          f"core {core_area / 1e6:.3f} mm2)")
    if utilization > utilization_limit:
        result.fail("utilization", f"{utilization:.3f} is over {utilization_limit}")

    expected = {(lane, role) for lane in range(lanes) for role in LANE_ORDER}
    expected |= {(None, "table"), (None, "twiddle"), (None, "power")}
    for key in sorted(expected - set(macros), key=str):
        result.fail("macro_position", f"no macro for {key}")

    # Orientation
    for (lane, role), (name, *_, orientation) in macros.items():
        if orientation not in ("N", "FS"):
            result.fail("macro_orientation", f"{name} is {orientation}, not N or MX")
        elif orientation != ORIENTATIONS[role]:
            wanted = "MX" if ORIENTATIONS[role] == "FS" else "N"
            result.fail("macro_orientation", f"{name} is {orientation}, the floorplan has {wanted}")

    # Channels and keep-outs
    boxes = list(macros.values())
    for index, first in enumerate(boxes):
        if first[1] < core[0] - 0.01 or first[2] < core[1] - 0.01 or first[3] > core[2] + 0.01 or first[4] > core[3] + 0.01:
            result.fail("macro_position", f"{first[0]} leaves the core")
        for second in boxes[index + 1:]:
            gap_x = max(second[1] - first[3], first[1] - second[3])
            gap_y = max(second[2] - first[4], first[2] - second[4])
            if max(gap_x, gap_y) < min_channel:
                result.fail("channel", f"{first[0]} and {second[0]} are {max(gap_x, gap_y):.1f} um apart, "
                                       f"under {min_channel} um")
    for name, master, x, y, orientation in layout.components:
        if x is None or master.startswith("RM_IHPSG13") or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes:
            if x < box[3] + halo and x + width > box[1] - halo and y < box[4] + halo and y + height > box[2] - halo:
                result.fail("keepout", f"{name} lies within {halo} um of {box[0]}")
                break

    # Strip and columns
    strip = {role: macros[(None, role)] for role in ("table", "twiddle", "power") if (None, role) in macros}
    lane_boxes = [box for (lane, role), box in macros.items() if lane is not None]
    if len(strip) == 3:
        centre = (core[0] + core[2]) / 2
        column_width = (core[2] - core[0]) / lanes
        twiddle = strip["twiddle"]
        if abs((twiddle[1] + twiddle[3]) / 2 - centre) > column_width / 4:
            result.fail("macro_position", f"the twiddle table is not at the centre of the strip")
        if not strip["table"][3] <= twiddle[1]:
            result.fail("macro_position", "the quality table is not west of the twiddle table")
        if not strip["power"][1] >= twiddle[3]:
            result.fail("macro_position", "the power store is not east of the twiddle table")
        strip_bottom = min(box[2] for box in strip.values())
        for box in lane_boxes:
            if box[4] > strip_bottom:
                result.fail("macro_position", f"{box[0]} reaches into the north strip")
    column_width = (core[2] - core[0]) / lanes
    for lane in range(lanes):
        low, high = core[0] + lane * column_width, core[0] + (lane + 1) * column_width
        heights = []
        for role in LANE_ORDER:
            if (lane, role) not in macros:
                continue
            name, x0, y0, x1, y1, _ = macros[(lane, role)]
            if x0 < low or x1 > high:
                result.fail("macro_position", f"{name} leaves the column of lane {lane}")
            heights.append((y0, role))
        if [role for _, role in sorted(heights)] != [role for role in LANE_ORDER if (lane, role) in macros]:
            result.fail("macro_position", f"lane {lane} macros are not stacked {', '.join(LANE_ORDER)} "
                                          "from the south")

    # Pin sides
    die = layout.die
    apb_lowest = min((pin[1][1] for name, pin in layout.pins.items()
                      if pin[1] and re.match(r"(apb_.*|pclk|presetn)$", name)), default=None)
    for name, (layer, position) in sorted(layout.pins.items()):
        if position is None:
            result.fail("pin_side", f"{name} is not placed")
            continue
        if layer not in SIGNAL_LAYERS:
            result.fail("routing_layers", f"pin {name} is on {layer}")
        side = pin_side(position, die)
        rule = next((wanted for pattern, wanted in PIN_SIDES if re.match(pattern, name)), None)
        if rule is None:
            result.fail("pin_side", f"{name} has no side in the floorplan")
        elif rule == "northwest":
            corner_distance = max(position[0] - die[0], die[3] - position[1])
            if corner_distance > CORNER_DISTANCE:
                result.fail("pin_side", f"{name} is {corner_distance:.0f} um from the northwest corner")
        elif side != rule:
            result.fail("pin_side", f"{name} is on the {side} edge, the floorplan has {rule}")
        elif name.startswith("dm_"):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            lane = bit if name.startswith("dm_valid") else bit // 16
            low = core[0] + lane * column_width
            if not low <= position[0] <= low + column_width:
                result.fail("pin_side", f"{name} is not under the column of lane {lane}")
        elif re.match(r"(test_mode|scan_)", name) and apb_lowest is not None and position[1] > apb_lowest:
            result.fail("pin_side", f"{name} is not south of the APB pins")

    # Routing layers
    if settings.get("signal_layers") != f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}":
        result.fail("routing_layers", f"the flow routes signals on {settings.get('signal_layers')}")
    for layer in sorted(layout.wire_layers - set(SIGNAL_LAYERS)):
        result.fail("routing_layers", f"signal wires on {layer}")

    # Scan flops
    if check_scan:
        plain = [name for name, master, *_ in layout.components if re.match(r"sg13g2_dfrbp", master)]
        if plain:
            result.fail("scan", f"{len(plain)} flip-flops are not scan flops, such as {plain[0]}")
        check_chains(layout, result)
    return result


# Scan chains
# Chains 0 to 15 run on clk_core and differ in length by one flop at most, chain 16
# runs on clk_adc and chain 17 on pclk. A chain changes clock branch (a gate, or a lane
# column) at most once on clk_core, and at most once a column boundary on clk_adc.
CHAIN_CLOCKS = {**{chain: "clk_core" for chain in range(16)}, 16: "clk_adc", 17: "pclk"}
CHAIN_HOPS = {"clk_core": 1, "clk_adc": 3, "pclk": 0}


def check_chains(layout, result):
    table = Path(layout.path).with_name("scan_chains.tsv")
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
        hops = sum(1 for first, second in zip(rows, rows[1:]) if first["branch"] != second["branch"])
        if hops > CHAIN_HOPS[CHAIN_CLOCKS[chain]]:
            result.fail("chains", f"chain {chain} changes clock branch {hops} times")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", default=[str(REPO / "flow/kit.tcl"), str(REPO / "flow/settings.tcl")])
    parser.add_argument("--no-scan", action="store_true", help="for a layout from before the scan flop swap")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("lanes", "macro_halo", "min_channel", "utilization_limit", "signal_layers"):
        if key not in settings:
            print(f"FAIL settings: {key} is missing from {' '.join(args.settings)}")
            return 1
    sizes = read_sizes()
    layout = read_def(args.def_file)
    if layout.die is None or not layout.rows or not layout.components or not layout.pins:
        print(f"FAIL def: {args.def_file} lacks the die, rows, components or pins")
        return 1
    result = check(layout, settings, sizes, not args.no_scan)
    if result.failures:
        print(f"check_floorplan: {len(result.failures)} failures")
        return 1
    print(f"check_floorplan: {len(layout.components)} instances and {len(layout.pins)} pins follow the floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
