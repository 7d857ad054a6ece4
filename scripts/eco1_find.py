#!/usr/bin/env python3
"""Taps, spare groups and new connections of ECO 1, found in release 1.2's routed netlist and DEF."""

import argparse
import collections
import re
import sys

CLOCK_FANOUT = 8
FANOUT_LIMIT = 8

# New wire that each driver takes at the slow corner before its output slew passes 1.0 ns
# with a 0.5 ns input slew, from the kit's slow Liberty and 0.173 fF/um of routed wire
# (specification, ECO 1)
REACH_UM = {
    "sg13g2_inv_1": 900,
    "sg13g2_mux2_1": 910,
    "sg13g2_a21oi_1": 430,
    "sg13g2_o21ai_1": 370,
    "sg13g2_dfrbpq_1": 910,
    "sg13g2_nor2b_1": 440,
}

# Clock leaves, and how far a group may stand from its clock and reset drivers
LEAF_PATTERN = re.compile(r"^clknet_leaf_\d+_clk_core_tap_")
SINK_REACH_UM = 150


def fail(message):
    sys.exit(f"eco1_find: {message}")


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


def read_netlist(path):
    text = open(path).read()
    cells = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in instance.finditer(text):
        pins = {}
        for pin in connection.finditer(match.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[match.group(2).strip().lstrip("\\")] = (match.group(1), pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def read_places(path, sizes):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    inside = False
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                places[name] = (x + width / 2, y + height / 2)
    if not places:
        fail(f"no placed components read from {path}")
    return places


HELD_LAYERS = ("Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2")


def read_held_nets(path):
    # Nets whose wiring in the DEF touches a held layer
    held = set()
    inside = False
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
        if name and any(layer in line for layer in HELD_LAYERS):
            held.add(name)
    return held


class Design:
    def __init__(self, netlist, def_path, lefs):
        self.sizes, self.outputs = read_lef(lefs)
        self.cells = read_netlist(netlist)
        self.places = read_places(def_path, self.sizes)
        self.held = read_held_nets(def_path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def held_wires(self, net):
        return net in self.held

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def register(self, name):
        found = [cell for cell in self.cells
                 if cell.startswith(name + "$") and re.match(r"sg13g2_s?df", self.cells[cell][0])]
        if len(found) != 1:
            fail(f"{len(found)} registers named {name}")
        return found[0]

    def output(self, name):
        master, pins = self.cells[name]
        nets = [pins[pin] for pin in self.outputs[master] if pin in pins]
        if len(nets) != 1:
            fail(f"{name} has {len(nets)} connected outputs")
        return nets[0]

    def driven_by(self, net, masters):
        name, pin = self.driver.get(net, (None, None))
        if name is None or not any(self.master(name).startswith(m) for m in masters):
            fail(f"{net} is driven by {name and self.master(name)}, not {masters}")
        return name

    def fanout(self, net):
        return len([load for load in self.loads[net] if not self.master(load[0]).startswith("sg13g2_antenna")])

    def place(self, name):
        if name not in self.places:
            fail(f"{name} has no place in the DEF")
        return self.places[name]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def a22oi_pairs(design, cell):
    if not design.master(cell).startswith("sg13g2_a22oi"):
        fail(f"{cell} is a {design.master(cell)}, not an a22oi")
    return [(("A1", design.pin(cell, "A1")), ("A2", design.pin(cell, "A2"))),
            (("B1", design.pin(cell, "B1")), ("B2", design.pin(cell, "B2")))]


def mux_through_inverter(design, register):
    # A register loaded through inv(a22oi(...)): the two AND terms of its next state
    data = design.pin(register, "D")
    inverter = design.driven_by(data, ["sg13g2_inv_"])
    return design.driven_by(design.pin(inverter, "A"), ["sg13g2_a22oi"])


def up_to_free(design, net):
    # Through non-inverting buffers toward the root, to the first copy with a free load
    while design.fanout(net) >= FANOUT_LIMIT:
        name = design.driven_by(net, ["sg13g2_buf_"])
        net = design.pin(name, "A")
    return net


def find_taps(design):
    taps = {}

    # Offer load: the select that loads best_chan into hop_ch
    hop_ch = design.register("u_quality.hop_ch[0]")
    best = design.output(design.register("u_quality.best_chan[0][0]"))
    held = design.output(hop_ch)
    mux = mux_through_inverter(design, hop_ch)
    pairs = a22oi_pairs(design, mux)
    hold = [other for pair in pairs for (pin, net), (_, other) in (pair, pair[::-1]) if net == held]
    if len(hold) != 1 or not any(best in (a[1], b[1]) for a, b in pairs):
        fail(f"{mux} does not select between best_chan[0][0] and hop_ch[0]")
    taps["offer_load_n"] = up_to_free(design, hold[0])

    # Offered set, and hop_ready past its input buffer
    taps["hop_valid"] = design.output(design.register("u_quality.hop_valid"))
    buffers = [name for name, pin in design.loads["hop_ready"] if design.master(name).startswith("sg13g2_buf_")]
    if len(buffers) != 1:
        fail(f"hop_ready feeds {len(buffers)} buffers")
    taps["hop_ready"] = design.output(buffers[0])

    # Enable edge: cfg_enable high and its copy in the sequencer still low
    enable = design.output(design.register("u_regs.cfg_enable"))
    enable_q = design.output(design.register("u_seq.enable_q"))
    edges = [name for name, pin in design.loads[enable_q]
             if design.master(name).startswith("sg13g2_nor2b") and pin == "A" and design.pin(name, "B_N") == enable]
    if len(edges) != 1:
        fail(f"{len(edges)} gates form cfg_enable & ~enable_q")
    rise = design.output(edges[0])
    taps["enable_rise"] = rise

    # Inverted enable edge: an inverter of the edge gate with a free load and no wire on
    # the held layers, so that the new branch leaves Metal5 as it is
    copies = [design.output(name) for name, pin in design.loads[rise] if design.master(name).startswith("sg13g2_inv_")]
    copies = [net for net in copies if design.fanout(net) < FANOUT_LIMIT and not design.held_wires(net)]
    if not copies:
        fail("no inverted copy of the enable edge with a free load and no wire on the held layers")
    taps["enable_rise_n"] = copies

    # Set offered and enabled, inverted: the nand2b of hop_valid and the inverted cfg_enable
    offered = [name for name, pin in design.loads[taps["hop_valid"]]
               if design.master(name).startswith("sg13g2_nand2b") and pin == "B"
               and design.pin(design.driven_by(design.pin(name, "A_N"), ["sg13g2_inv_"]), "A") == enable]
    if len(offered) != 1:
        fail(f"{len(offered)} gates form NOT(cfg_enable AND hop_valid)")
    taps["offered_n"] = design.output(offered[0])

    # STATUS decode: the index term that joins noset into bit 2 and hop_valid into bit 3
    noset = design.output(design.register("u_quality.noset"))
    partners = collections.Counter()
    for signal in (noset, taps["hop_valid"]):
        for name, pin in design.loads[signal]:
            if design.master(name).startswith("sg13g2_a22oi"):
                for pair in a22oi_pairs(design, name):
                    nets = [net for _, net in pair]
                    if signal in nets:
                        partners[nets[1 - nets.index(signal)]] += 1
    status = [net for net, count in partners.items() if count == 2]
    if len(status) != 1:
        fail(f"{len(status)} nets decode STATUS for both noset and hop_valid")
    taps["status_select"] = status[0]
    design.driven_by(status[0], ["sg13g2_and4"])

    # Register space not in decode: or3 of the state decode and access_addr[9:8]
    address = {design.output(design.register(f"u_regs.access_addr[{bit}]")) for bit in (8, 9)}
    spaces = []
    for name, pin in design.loads[next(iter(address))]:
        if design.master(name).startswith("sg13g2_or3"):
            inputs = {design.pin(name, p) for p in ("A", "B", "C")}
            if address <= inputs:
                state = (inputs - address).pop()
                decode = design.driven_by(state, ["sg13g2_nand2b"])
                states = {design.output(design.register(f"u_regs.state[{bit}]")) for bit in (0, 1)}
                if {design.pin(decode, "A_N"), design.pin(decode, "B")} == states:
                    spaces.append(design.output(name))
    if len(spaces) != 1:
        fail(f"{len(spaces)} nets give the register space out of decode")
    taps["register_space_n"] = spaces[0]

    # Read data of bit 4: the term of rdata_held[4]'s next state that is not its hold
    held4 = design.register("u_regs.rdata_held[4]")
    mux = mux_through_inverter(design, held4)
    own = design.output(held4)
    pairs = [pair for pair in a22oi_pairs(design, mux) if own not in (pair[0][1], pair[1][1])]
    if len(pairs) != 1:
        fail(f"{mux} has no single data term")
    data = [(pin, net) for pin, net in pairs[0] if design.fanout(net) == 1]
    if len(data) != 1:
        fail(f"{mux}'s data term has {len(data)} single-load nets")
    taps["status_data"] = data[0][1]
    taps["status_data_load"] = (mux, data[0][0])
    return taps


def spare_groups(design):
    groups = collections.defaultdict(dict)
    for name, (master, pins) in design.cells.items():
        match = re.match(r"spare_(\d+)_(\d+)_(\w+)$", name)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            groups[key][match.group(3)] = name
            for pin in design.outputs[master]:
                if pin in pins and match.group(3) not in ("tiehi", "tielo"):
                    fail(f"spare {name} already drives {pins[pin]}")
    if not groups:
        fail("no spare groups in the netlist")
    return groups


def group_place(design, group):
    return design.place(group["dfrbpq"])


def reset_tree(design, root_net):
    nets = set()
    front = [root_net]
    while front:
        net = front.pop()
        nets.add(net)
        for name, pin in design.loads[net]:
            if design.master(name).startswith("sg13g2_buf_"):
                front.append(design.output(name))
    return nets


def choose(design, taps):
    groups = spare_groups(design)

    # Flag group: nearest to the offer's drivers, with a clock leaf and a reset leaf in reach
    drivers = [design.place(design.driver[taps[key]][0]) for key in ("offer_load_n", "offered_n", "hop_ready")]
    leaves = [net for net in design.loads if LEAF_PATTERN.match(net) and design.fanout(net) < CLOCK_FANOUT
              and all(pin == "CLK" for _, pin in design.loads[net])]
    reset_net = design.pin(design.register("u_quality.hop_valid"), "RESET_B")
    root = reset_net
    while design.master(design.driver[root][0]).startswith("sg13g2_buf_"):
        root = design.pin(design.driver[root][0], "A")
    resets = [net for net in reset_tree(design, root)
              if net in design.driver and design.fanout(net) < FANOUT_LIMIT
              and design.master(design.driver[net][0]).startswith("sg13g2_buf_")
              and all(pin == "RESET_B" for _, pin in design.loads[net])]

    # Read group: nearest to the STATUS read logic
    readers = [design.place(design.driver[taps[key]][0]) for key in ("status_select", "register_space_n", "status_data")]
    readers.append(design.place(taps["status_data_load"][0]))
    read_key = min(groups, key=lambda key: sum(distance(group_place(design, groups[key]), place) for place in readers))
    read_place = group_place(design, groups[read_key])

    # Flag group: least new wire to the offer's drivers and, twice over, to the read group,
    # with a clock leaf and a reset leaf in reach
    best = None
    for key, group in groups.items():
        if key == read_key:
            continue
        here = group_place(design, group)
        leaf = min(leaves, key=lambda net: distance(here, design.place(design.driver[net][0])), default=None)
        reset = min(resets, key=lambda net: distance(here, design.place(design.driver[net][0])), default=None)
        if leaf is None or reset is None:
            continue
        if distance(here, design.place(design.driver[leaf][0])) > SINK_REACH_UM:
            continue
        if distance(here, design.place(design.driver[reset][0])) > SINK_REACH_UM:
            continue
        cost = sum(distance(here, place) for place in drivers) + 2 * distance(here, read_place)
        if best is None or cost < best[0]:
            best = (cost, key, leaf, reset)
    if best is None:
        fail("no spare group has a free clock leaf and reset leaf in reach")
    _, flag_key, leaf, reset = best
    flag_place = group_place(design, groups[flag_key])

    # Inverted enable edge: the copy nearest the flag group
    taps["enable_rise_n"] = min(taps["enable_rise_n"],
                                key=lambda net: distance(design.place(design.driver[net][0]), flag_place))
    return groups, flag_key, read_key, leaf, reset, root


def edits(design, taps, groups, flag_key, read_key, leaf, reset):
    flag = groups[flag_key]
    read = groups[read_key]
    high = "spare_%d_%d_high" % flag_key
    read_high = "spare_%d_%d_high" % read_key
    # (instance, pin, net); a net that is not in the netlist is created
    connections = [
        # load & cfg_enable & hop_valid as NOR(NOT load, NOT(cfg_enable & hop_valid)), which
        # is load & hop_valid, since a load needs cfg_enable
        (flag["a21oi"], "A1", taps["offer_load_n"]),
        (flag["a21oi"], "A2", high),
        (flag["a21oi"], "B1", taps["offered_n"]),
        (flag["a21oi"], "Y", "eco1_offer"),
        # set = offer & ~hop_ready; A1 stays tied low
        (flag["mux2"], "S", taps["hop_ready"]),
        (flag["mux2"], "A0", "eco1_offer"),
        (flag["mux2"], "X", "eco1_replace"),
        # NOT next = NOT((set | flag) & NOT enable edge)
        (flag["o21ai"], "A1", "eco1_replace"),
        (flag["o21ai"], "A2", "u_quality.hop_replaced"),
        (flag["o21ai"], "B1", taps["enable_rise_n"]),
        (flag["o21ai"], "Y", "eco1_replaced_next_n"),
        (flag["inv"], "A", "eco1_replaced_next_n"),
        (flag["inv"], "Y", "eco1_replaced_next"),
        (flag["dfrbpq"], "D", "eco1_replaced_next"),
        (flag["dfrbpq"], "CLK", leaf),
        (flag["dfrbpq"], "RESET_B", reset),
        (flag["dfrbpq"], "Q", "u_quality.hop_replaced"),
        # STATUS bit 4: the flag where index 5 is read in decode, else the old read data,
        # which is 0 there
        (read["inv"], "A", taps["status_select"]),
        (read["inv"], "Y", "eco1_status_select_n"),
        (read["a21oi"], "A1", "eco1_status_select_n"),
        (read["a21oi"], "A2", read_high),
        (read["a21oi"], "B1", taps["register_space_n"]),
        (read["a21oi"], "Y", "eco1_status_select"),
        (read["mux2"], "S", "eco1_status_select"),
        (read["mux2"], "A0", taps["status_data"]),
        (read["mux2"], "A1", "u_quality.hop_replaced"),
        (read["mux2"], "X", "eco1_status_data"),
        (taps["status_data_load"][0], taps["status_data_load"][1], "eco1_status_data"),
    ]
    low = "spare_%d_%d_low" % flag_key
    if low not in design.loads or read_high not in design.loads:
        fail(f"spare tie nets {low} or {read_high} are missing")
    return connections


def half_perimeter(design, pins):
    places = [design.place(instance) for instance, _ in pins]
    if not places:
        return 0.0
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def net_report(design, connections):
    # Pins of every net before and after the edit, with the half perimeter of their places
    before = collections.defaultdict(set)
    for net, loads in design.loads.items():
        before[net].update(loads)
    for net, driver in design.driver.items():
        before[net].add(driver)
    pins = collections.defaultdict(set)
    moved = {(instance, pin) for instance, pin, _ in connections}
    for net, loads in design.loads.items():
        for instance, pin in loads:
            if (instance, pin) not in moved:
                pins[net].add((instance, pin))
    for net, (instance, pin) in design.driver.items():
        if (instance, pin) not in moved:
            pins[net].add((instance, pin))
    changed = set()
    for instance, pin, net in connections:
        old = design.pin(instance, pin)
        if old:
            changed.add(old)
        pins[net].add((instance, pin))
        changed.add(net)
    rows = []
    for net in sorted(changed):
        length = half_perimeter(design, pins[net])
        length_before = half_perimeter(design, before.get(net, set()))
        drivers = [(instance, pin) for instance, pin in pins[net] if pin in design.outputs[design.master(instance)]]
        master = design.master(drivers[0][0]) if drivers else "-"
        loads = len(pins[net]) - len(drivers)
        rows.append((net, master, loads, length_before, length))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="connections for the edit")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.def_file, arguments.lef)
    taps = find_taps(design)
    groups, flag_key, read_key, leaf, reset, root = choose(design, taps)
    connections = edits(design, taps, groups, flag_key, read_key, leaf, reset)
    rows = net_report(design, connections)

    faults = []
    lines = ["tap\tnet\tdriver\tplace_um\tloads_before"]
    for key, net in taps.items():
        if key == "status_data_load":
            continue
        driver = design.driver[net][0]
        x, y = design.place(driver)
        lines.append(f"{key}\t{net}\t{driver}\t{x:.1f},{y:.1f}\t{design.fanout(net)}")
    for role, key in (("flag", flag_key), ("read", read_key)):
        x, y = group_place(design, groups[key])
        lines.append(f"group_{role}\tspare_{key[0]}_{key[1]}\t\t{x:.1f},{y:.1f}\t")
    for role, net in (("clock_leaf", leaf), ("reset_leaf", reset)):
        driver = design.driver[net][0]
        x, y = design.place(driver)
        lines.append(f"{role}\t{net}\t{driver}\t{x:.1f},{y:.1f}\t{design.fanout(net)}")
    lines.append(f"reset_root\t{root}\t{design.driver[root][0]}\t\t")
    lines.append("")
    lines.append("net\tdriver_master\tloads_after\thalf_perimeter_before_um\thalf_perimeter_after_um\treach_um")
    for net, master, loads, length_before, length in rows:
        reach = REACH_UM.get(master)
        lines.append(f"{net}\t{master}\t{loads}\t{length_before:.0f}\t{length:.0f}\t{reach if reach else '-'}")
        if loads > FANOUT_LIMIT and not net.startswith("spare_"):
            faults.append(f"{net} would have {loads} loads")
        if reach and length > reach and not net.startswith("spare_"):
            faults.append(f"{net} needs {length:.0f} um from a {master}, which reaches {reach} um")
        if design.held_wires(net):
            faults.append(f"{net} changes and has wires on the held layers")
    open(arguments.report, "w").write("\n".join(lines) + "\n")

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Connections of ECO 1, written by scripts/eco1_find.py\n")
        tcl.write("set eco1_connections {\n")
        for instance, pin, net in connections:
            tcl.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        tcl.write("}\n")
    print("\n".join(lines))
    if faults:
        fail("; ".join(faults))


if __name__ == "__main__":
    main()
