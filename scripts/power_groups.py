#!/usr/bin/env python3
"""Power of a layout by unit and by kind, from a per-instance power table and its netlist."""

import argparse
import collections
import csv
import re
import sys

sys.setrecursionlimit(200000)

REGISTER = re.compile(r"sg13g2_s?df")
CLOCK_GATE = "sg13g2_slgcp_1"
REPAIR = re.compile(r"^(rebuffer|fanout|hold|input|output|load|max|split|wire|place|clone)\d")
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
LANE = re.compile(r"^u_lane\[(\d)\]\.u_lane\.(u_\w+)?")
SHARED_UNITS = ("u_seq", "u_survey", "u_quality", "u_regs", "u_intake")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+" + name + r"\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")
    cells = {}
    for match in instance.finditer(body):
        pins = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if len(cells) < 1000:
        sys.exit(f"FAIL netlist {path}: only {len(cells)} cells read")
    return cells


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("RM_") and "DOUT" in pin)


def read_power(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL power table {path} is empty")
    return {row["instance"]: row for row in rows}


def named_unit(instance):
    lane = LANE.match(instance)
    if lane:
        sub = lane.group(2)
        if instance.endswith("u_macro"):
            return f"u_lane[{lane.group(1)}] SRAMs"
        if sub in ("u_fft", "u_intake", "u_mask"):
            return f"u_lane[{lane.group(1)}].{sub}"
        return f"u_lane[{lane.group(1)}] registers and logic"
    top = instance.split(".")[0]
    if top in SHARED_UNITS:
        return top
    return None


class Layout:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)
        self.unit_memo = {}
        self.depth_memo = {}
        self.fed_memo = {}

    def output_nets(self, name):
        cell, pins = self.cells[name]
        return [net for pin, net in pins.items() if is_output(cell, pin)]

    # Unnamed logic belongs to the unit that most of its loads belong to.
    def unit(self, name):
        if name in self.unit_memo:
            return self.unit_memo[name]
        self.unit_memo[name] = None
        found = named_unit(name)
        if found is None and not clock_kind(name, self.cells.get(name, ("", {}))[0]):
            votes = collections.Counter()
            for net in self.output_nets(name) if name in self.cells else []:
                for load in self.loads.get(net, []):
                    unit = self.unit(load)
                    if unit:
                        votes[unit] += 1
            if votes:
                found = votes.most_common(1)[0][0]
        self.unit_memo[name] = found
        return found

    # Unit of the registers that a clock buffer feeds, through the buffers below it
    def fed_unit(self, name):
        votes = collections.Counter(self.fed_units(name))
        return votes.most_common(1)[0][0] if votes else None

    def fed_units(self, name):
        if name in self.fed_memo:
            return self.fed_memo[name]
        self.fed_memo[name] = []
        found = []
        for net in self.output_nets(name):
            for load in self.loads.get(net, []):
                if is_cluster_buffer(load) or load.startswith("clk_delay_"):
                    found += self.fed_units(load)
                else:
                    unit = named_unit(load)
                    if unit:
                        found.append(unit)
        self.fed_memo[name] = found
        return found

    # Levels of the tree builder, counted below the cluster root that feeds them
    def depth(self, name):
        if name in self.depth_memo:
            return self.depth_memo[name]
        self.depth_memo[name] = 1
        cell, pins = self.cells[name]
        parent = self.driver.get(pins.get("A", ""))
        level = 1
        if parent and is_cluster_buffer(parent):
            level = self.depth(parent) + 1
        self.depth_memo[name] = level
        return level


def is_cluster_buffer(name):
    return name.startswith("clkbuf_") or re.search(r"_leaf\d*$", name) is not None


# Hand-placed clock cells, by their names in the clock tree script
def clock_kind(name, cell):
    if re.match(r"clk_(core|adc)_root$|clk_core_spine_\d+$", name):
        return "root and spine"
    if re.match(r"clk_core_(corridor|sram_hub|srams_|node_|gates_)", name):
        return "branches and nodes"
    if re.match(r"clk_core_tap_|clk_adc_tap$", name):
        return "taps"
    if re.match(r"clk_core_gate_\d+(_share\d+)?$", name):
        return "gate buffers"
    if re.match(r"clk_core_gate_\d+_\d+_", name) and not is_cluster_buffer(name):
        return "region buffers"
    if name.startswith("clk_delay_"):
        return "balancing delay buffers"
    if is_cluster_buffer(name):
        return "cluster"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--quiet", help="table of the same layout with the register data held quiet")
    parser.add_argument("--title", default="power")
    parser.add_argument("--tsv", help="write the groups here as well")
    args = parser.parse_args()

    power = read_power(args.instances)
    quiet = read_power(args.quiet) if args.quiet else None
    layout = Layout(read_netlist(args.netlist))
    missing = [name for name, row in power.items() if name not in layout.cells
               and not row["cell"].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))]
    if len(missing) > 0.001 * len(power):
        sys.exit(f"FAIL {len(missing)} instances of the power table are not in the netlist, such as {missing[:3]}")

    units = collections.defaultdict(float)
    kinds = collections.defaultdict(float)
    kind_cells = collections.Counter()
    fed = collections.defaultdict(float)
    clock_pins = collections.defaultdict(float)
    total = 0.0
    for name, row in power.items():
        cell = row["cell"]
        watts = float(row["total_w"])
        total += watts
        kind = clock_kind(name, cell)
        if kind == "cluster":
            kind = f"cluster level {layout.depth(name)}"
            fed[layout.fed_unit(name) or "no registers"] += watts
        if kind:
            unit = "top-level clock cells"
            kind = f"clock tree: {kind}" if not kind.startswith("balancing") else kind
        elif REPAIR.match(name):
            unit, kind = "top-level repair and hold buffers", "repair and hold buffers"
        else:
            unit = layout.unit(name) if name in layout.cells else None
            unit = unit or "other top-level cells"
            if cell.startswith("RM_"):
                kind = "SRAMs"
            elif cell == CLOCK_GATE:
                kind = "clock gate cells"
            elif REGISTER.match(cell):
                if quiet is None:
                    kind = "registers"
                else:
                    clock = float(quiet[name]["internal_w"]) + float(quiet[name]["switching_w"])
                    kinds["register clock pins"] += clock
                    clock_pins[unit] += clock
                    watts -= clock
                    kind = "register data"
            else:
                kind = "other logic"
        units[unit] += float(row["total_w"])
        kinds[kind] += watts
        kind_cells[kind] += 1

    def ordered_units(name):
        lane = re.match(r"u_lane\[(\d)\](.*)", name)
        if lane:
            return (0, int(lane.group(1)), lane.group(2))
        order = list(SHARED_UNITS) + ["top-level clock cells", "top-level repair and hold buffers", "other top-level cells"]
        return (1, order.index(name) if name in order else 99, name)

    def ordered_kinds(name):
        order = ["register clock pins", "register data", "registers", "clock gate cells"]
        if name in order:
            return (0, order.index(name), name)
        if name.startswith("clock tree"):
            parts = ["root and spine", "branches and nodes", "taps", "gate buffers", "region buffers", "cluster level"]
            return (1, next(i for i, part in enumerate(parts) if part in name), name)
        order = ["balancing delay buffers", "repair and hold buffers", "SRAMs", "other logic"]
        return (2, order.index(name) if name in order else 9, name)

    rows = [("total", total)]
    rows += [(f"unit {name}", units[name]) for name in sorted(units, key=ordered_units)]
    rows += [(f"kind {name}", kinds[name]) for name in sorted(kinds, key=ordered_kinds)]
    print(f"{args.title}: {total * 1e3:.1f} mW in {len(power)} instances")
    for name, watts in rows:
        cells = ""
        kind = name[len("kind "):]
        if kind.startswith(("clock tree", "clock gate", "balancing", "repair")):
            cells = f" {kind_cells[kind]:7d} cells"
        print(f"  {name:<52} {watts * 1e3:8.2f} mW {100 * watts / total:6.1f} %{cells}")
    if clock_pins:
        print("register clock pins by unit")
        for name in sorted(clock_pins, key=ordered_units):
            rows.append((f"clock pins of {name}", clock_pins[name]))
            print(f"  {name:<52} {clock_pins[name] * 1e3:8.2f} mW")
    print("cluster buffers by the unit whose registers they feed")
    for name in sorted(fed, key=lambda unit: ordered_units(unit) if unit != "no registers" else (2, 0, unit)):
        rows.append((f"clusters feeding {name}", fed[name]))
        print(f"  {name:<52} {fed[name] * 1e3:8.2f} mW")
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("group\tmW\n")
            for name, watts in rows:
                table.write(f"{name}\t{watts * 1e3:.3f}\n")


if __name__ == "__main__":
    main()
