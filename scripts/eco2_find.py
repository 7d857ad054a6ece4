#!/usr/bin/env python3
"""Taps, spare cells and new connections of ECO 2, found in release 1.3's routed netlist and DEF."""

import argparse
import collections
import re
import sys

from eco1_find import Design, REACH_UM, distance

FANOUT_LIMIT = 8
CLOCK_FANOUT = 8
SINK_REACH_UM = 150
LEAF_PATTERN = re.compile(r"^clknet_leaf_\d+_clk_core_tap_")
SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")


def spare_key(name):
    match = SPARE.match(name)
    return (int(match.group(1)), int(match.group(2)))


def spare_key_of(name):
    return SPARE.match(name) is not None


def fail(message):
    sys.exit(f"eco2_find: {message}")


def kind(design, name):
    return re.sub(r"_\d+$", "", design.master(name))


def is_repeater(design, name):
    return kind(design, name) in ("sg13g2_buf", "sg13g2_inv")


def tree_root(design, net):
    # The net above a repeater tree, and whether the given net has its polarity
    same = True
    while design.driver.get(net) and is_repeater(design, design.driver[net][0]):
        name = design.driver[net][0]
        same = same == (kind(design, name) == "sg13g2_buf")
        net = design.pin(name, "A")
    return net, same


def signature(design, net, depth=3):
    # Structure above a net, through repeaters: synthesis and repair may build one
    # enable from duplicated gates whose inputs are copies of the same nets
    root, same = tree_root(design, net)
    driver = design.driver.get(root)
    if depth == 0 or driver is None or re.match(r"sg13g2_s?df", design.master(driver[0])):
        return (same, root)
    master, pins = design.cells[driver[0]]
    inputs = tuple(sorted((pin, signature(design, value, depth - 1)) for pin, value in pins.items()
                          if pin not in design.outputs[master]))
    return (same, kind(design, driver[0]), inputs)


def hold_pins(design, register):
    # A register with a load enable, as synthesis builds it:
    # D = o21ai(data_n, hold, nand2(hold, Q)), which holds Q while hold is high. Repair
    # may feed the two hold inputs from different copies of one repeater tree.
    data = design.pin(register, "D")
    gate = design.driven_by(data, ["sg13g2_o21ai"])
    loop = design.driven_by(design.pin(gate, "B1"), ["sg13g2_nand2"])
    own = design.output(register)
    loop_inputs = {pin: design.pin(loop, pin) for pin in ("A", "B")}
    held = [(pin, net) for pin, net in loop_inputs.items() if net != own]
    if own not in loop_inputs.values() or len(held) != 1:
        fail(f"{loop} does not hold {register}'s output")
    loop_pin, hold = held[0]
    root = signature(design, hold)
    gate_pins = [pin for pin in ("A1", "A2") if signature(design, design.pin(gate, pin)) == root]
    if len(gate_pins) != 1:
        fail(f"{gate} does not take a copy of the hold net {hold} once")
    return hold, [(gate, gate_pins[0]), (loop, loop_pin)]


def hold_tree(design, pins):
    # Nets of the repeater tree above the hold pins, each with its polarity against the
    # hold pins (True where equal), its driver's input, and its end loads
    polarity = {}
    parent = {}
    front = list({design.net_of(pin) for pin in pins})
    for net in front:
        polarity[net] = True
    while front:
        net = front.pop()
        driver = design.driver.get(net)
        if driver is None or not is_repeater(design, driver[0]):
            continue
        source = design.pin(driver[0], "A")
        parent[net] = source
        same = kind(design, driver[0]) == "sg13g2_buf"
        if source not in polarity:
            polarity[source] = polarity[net] == same
            front.append(source)
    ends = {}

    def end_loads(net):
        if net not in ends:
            loads = set()
            for name, pin in design.loads[net]:
                if is_repeater(design, name):
                    loads |= end_loads(design.output(name))
                elif not design.master(name).startswith("sg13g2_antenna"):
                    loads.add((name, pin))
            ends[net] = loads
        return ends[net]

    for net in polarity:
        end_loads(net)
    return polarity, parent, ends


def insertion_points(design, pins):
    # Highest nets whose end loads are all hold pins of the register group, and nets that
    # carry hold pins among other loads, where only those pins move
    wanted = set(pins)
    polarity, parent, ends = hold_tree(design, pins)
    exclusive = {net for net, loads in ends.items() if loads and loads <= wanted}
    points = []
    covered = set()
    for net in sorted(exclusive):
        if parent.get(net) in exclusive:
            continue
        loads = [(name, pin) for name, pin in design.loads[net] if not design.master(name).startswith("sg13g2_antenna")]
        points.append((net, polarity[net], loads))
        covered |= ends[net]
    for net in sorted(polarity):
        if net in exclusive:
            continue
        direct = [(name, pin) for name, pin in design.loads[net] if (name, pin) in wanted and (name, pin) not in covered]
        if direct:
            points.append((net, polarity[net], direct))
            covered |= set(direct)
    if covered != wanted:
        fail(f"{len(wanted - covered)} hold pins are not reached by the insertion points")
    return points


def copies(design, net):
    # The net and every copy of it below its buffers
    found = [net]
    for name, pin in design.loads[net]:
        if kind(design, name) == "sg13g2_buf":
            found += copies(design, design.output(name))
    return found


def tap(design, net, near):
    # The copy of a signal nearest to a point that has a free load and no wire on the held
    # layers, so that the new branch leaves Metal5 as it is
    found = [copy for copy in copies(design, net)
             if design.fanout(copy) < FANOUT_LIMIT and not design.held_wires(copy)]
    if not found:
        fail(f"no copy of {net} with a free load and no wire on the held layers")
    return min(found, key=lambda copy: distance(design.place(design.driver[copy][0]), near))


class Spares:
    def __init__(self, design):
        self.design = design
        self.groups = collections.defaultdict(dict)
        for name, (master, pins) in design.cells.items():
            match = SPARE.match(name)
            if match:
                self.groups[(int(match.group(1)), int(match.group(2)))][match.group(3)] = name
        if not self.groups:
            fail("no spare groups in the netlist")
        self.free = {}
        for key, group in self.groups.items():
            ties = {f"spare_{key[0]}_{key[1]}_low", f"spare_{key[0]}_{key[1]}_high"}
            for role, name in group.items():
                if role in ("tiehi", "tielo"):
                    continue
                master, pins = design.cells[name]
                outputs = [pin for pin in design.outputs[master] if pin in pins]
                inputs = [net for pin, net in pins.items() if pin not in design.outputs[master]]
                if not outputs and all(net in ties for net in inputs):
                    self.free[name] = (key, role)

    def place(self, key):
        return self.design.place(self.groups[key]["dfrbpq"])

    def tie(self, key, level):
        return f"spare_{key[0]}_{key[1]}_{level}"

    def take(self, roles, near):
        # The free cell of one of the roles nearest to a point
        found = [(distance(self.place(key), near), name, key, role)
                 for name, (key, role) in self.free.items() if role in roles]
        if not found:
            fail(f"no free spare of {roles}")
        _, name, key, role = min(found)
        del self.free[name]
        return name, key, role

    def take_group(self, roles, near):
        # A group with every role free, nearest to a point
        found = []
        for key, group in self.groups.items():
            if all(group.get(role) in self.free for role in roles):
                found.append((distance(self.place(key), near), key))
        if not found:
            fail(f"no group with {roles} free")
        _, key = min(found)
        for role in roles:
            del self.free[self.groups[key][role]]
        return key


def centroid(design, pins):
    places = [design.place(name) for name, _ in pins]
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def gate_point(design, spares, point, gate_net, net_name, connections):
    # A gate that passes the point's net while gate_net is low and forces the hold pins to
    # load (hold polarity: low; load polarity: high) while gate_net is high. The point's
    # net keeps its driver and feeds the gate, so no output is left without a load.
    net, hold_polarity, loads = point
    near = centroid(design, loads)
    driver = design.driver.get(net)
    inverted_source = None
    if hold_polarity and driver and kind(design, driver[0]) == "sg13g2_inv":
        source = design.pin(driver[0], "A")
        if design.fanout(source) < FANOUT_LIMIT and not design.held_wires(source):
            inverted_source = source
    roles = ("a21oi", "mux2") if inverted_source else ("mux2",)
    name, key, role = spares.take(roles, near)
    if role == "a21oi":
        # NOT((gate AND hold) OR NOT hold) = hold AND NOT gate
        connections += [(name, "A1", gate_net), (name, "A2", net), (name, "B1", inverted_source)]
        output = "Y"
    else:
        level = "low" if hold_polarity else "high"
        connections += [(name, "S", gate_net), (name, "A0", net), (name, "A1", spares.tie(key, level))]
        output = "X"
    connections.append((name, output, net_name))
    for load, pin in loads:
        connections.append((load, pin, net_name))
    return name


def depth(design, net, seen=None):
    # Gates between a net and the registers and ports behind it, at most 40
    seen = {} if seen is None else seen
    if net in seen:
        return seen[net]
    seen[net] = 0
    driver = design.driver.get(net)
    if driver is None or re.match(r"sg13g2_s?df|RM_", design.master(driver[0])):
        return 0
    master, pins = design.cells[driver[0]]
    inputs = [value for pin, value in pins.items() if pin not in design.outputs[master]]
    found = 1 + max((depth(design, value, seen) for value in inputs), default=0)
    seen[net] = min(found, 40)
    return seen[net]


def gate_points(design, spares, points, gate_net, prefix, connections):
    # Where every load of a point moves and a repeater drives it, the gate goes in front of
    # the repeater, which keeps its drive and its wires: P' = P OR gate, or P AND NOT gate,
    # as the repeater's polarity asks. An OR that drives a load term takes the gate on its
    # shallower input instead. Cells on one input and of one need share a gate.
    # Other points, and repeaters whose input is wired on the held layers, get a gate behind
    # them (gate_point).
    gates = []
    shared = collections.defaultdict(list)
    rest = []
    for point in points:
        net, hold_polarity, loads = point
        driver = design.driver.get(net)
        every = [(name, pin) for name, pin in design.loads[net] if not design.master(name).startswith("sg13g2_antenna")]
        exclusive = driver and sorted(loads) == sorted(every)
        if exclusive and is_repeater(design, driver[0]) and not design.held_wires(design.pin(driver[0], "A")):
            inverting = kind(design, driver[0]) == "sg13g2_inv"
            # The point must load while gate is high: hold pins low, load pins high
            level = "high" if inverting == hold_polarity else "low"
            shared[(design.pin(driver[0], "A"), level, "A")].append((net, driver[0]))
        elif exclusive and not hold_polarity and kind(design, driver[0]) == "sg13g2_or2":
            # A load term from an OR: the gate joins its shallower input, off the late path,
            # or the other one where that input is wired on the held layers
            pins = [pin for pin in sorted(("A", "B"), key=lambda pin: depth(design, design.pin(driver[0], pin)))
                    if not design.held_wires(design.pin(driver[0], pin))]
            if not pins:
                rest.append(point)
                continue
            shared[(design.pin(driver[0], pins[0]), "high", pins[0])].append((net, driver[0]))
        else:
            rest.append(point)
    for index, ((source, level, pin), members) in enumerate(sorted(shared.items())):
        for start in range(0, len(members), FANOUT_LIMIT):
            chunk = members[start:start + FANOUT_LIMIT]
            places = [design.place(repeater) for _, repeater in chunk]
            near = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            name, key, role = spares.take(("mux2",), near)
            input_net = f"{prefix}_in_{index}_{start}"
            connections += [(name, "S", gate_net), (name, "A0", source), (name, "A1", spares.tie(key, level)),
                            (name, "X", input_net)]
            for net, repeater in chunk:
                connections.append((repeater, pin, input_net))
                gates.append((net, name))
    for index, point in enumerate(rest):
        gates.append((point[0], gate_point(design, spares, point, gate_net, f"{prefix}_{index}", connections)))
    return gates


def merge_roots(design, spares, pins, gate_net, prefix, connections):
    # Synthesis builds a load enable as copies of one OR (rise | start) ahead of repeater
    # trees, and start arrives last. The late term joins one copy through a mux2 on its
    # earliest input, off the start path. That copy then serves these hold pins alone:
    # its other loads move to another copy, the branches of the other copies that serve
    # these pins alone move onto it, and pins below shared branches move onto a gated
    # repeater of their polarity.
    wanted = set(pins)
    polarity, parent, ends = hold_tree(design, pins)
    roots = sorted({net for net in polarity if net not in parent})
    ors = [net for net in roots if design.driver.get(net) and kind(design, design.driver[net][0]) == "sg13g2_or2"]
    if len(ors) != len(roots) or len(ors) < 2:
        fail(f"the hold trees of {prefix} start at {roots}, not at two or more OR gates")
    inputs = {net: {pin: design.pin(design.driver[net][0], pin) for pin in ("A", "B")} for net in ors}
    signature_of = {net: sorted(signature(design, value) for value in inputs[net].values()) for net in ors}
    if any(signature_of[net] != signature_of[ors[0]] for net in ors):
        fail(f"the OR gates at {ors} do not take copies of the same two signals")

    # The gated copy and its input: the shallowest input not wired on the held layers
    choices = sorted((depth(design, inputs[net][pin]), net, pin) for net in ors for pin in ("A", "B")
                     if not design.held_wires(inputs[net][pin]) and not design.held_wires(net))
    if not choices:
        fail(f"every OR input of {prefix} is wired on the held layers")
    _, root, pin = choices[0]
    spare_root = [net for net in ors if net != root][0]
    gate_driver = design.driver[root][0]
    name, key, role = spares.take(("mux2",), design.place(gate_driver))
    joined = f"{prefix}_join"
    connections += [(name, "S", gate_net), (name, "A0", inputs[root][pin]), (name, "A1", spares.tie(key, "high")),
                    (name, "X", joined), (gate_driver, pin, joined)]
    gates = [(root, f"{name} on {gate_driver}/{pin}")]

    def serves_only(load):
        return is_repeater(design, load) and ends[design.output(load)] and ends[design.output(load)] <= wanted

    # Loads of the gated copy that serve other logic move to an ungated copy
    for load, load_pin in design.loads[root]:
        if design.master(load).startswith("sg13g2_antenna") or serves_only(load):
            continue
        connections.append((load, load_pin, spare_root))
        gates.append((root, f"{load}/{load_pin} moved to {spare_root}"))
    # Branches of the other copies that serve these pins alone move onto the gated copy
    moved = []
    for other in ors:
        if other == root:
            continue
        for load, load_pin in design.loads[other]:
            if serves_only(load):
                connections.append((load, load_pin, root))
                moved.append(load)
                gates.append((design.output(load), f"moved onto {root}"))

    # Gated nets: below the gated copy, the moved branches included
    children = collections.defaultdict(list)
    for net, source in parent.items():
        children[source].append(net)
    gated = set()
    front = [design.output(load) for load, _ in design.loads[root] if serves_only(load)]
    front += [design.output(repeater) for repeater in moved]
    while front:
        net = front.pop()
        gated.add(net)
        front += children[net]
    added = collections.Counter()
    for net in sorted(polarity):
        if net in gated or net in ors:
            continue
        direct = [(load, load_pin) for load, load_pin in design.loads[net] if (load, load_pin) in wanted]
        if not direct:
            continue
        near = centroid(design, direct)
        targets = [value for value in gated if polarity[value] == polarity[net]
                   and design.fanout(value) + added[value] + len(direct) <= FANOUT_LIMIT]
        if not targets:
            fail(f"no gated net of {prefix} takes the hold pins on {net}")
        target = min(targets, key=lambda value: distance(design.place(design.driver[value][0]), near))
        added[target] += len(direct)
        for load, load_pin in direct:
            connections.append((load, load_pin, target))
        gates.append((net, f"{len(direct)} pins moved to {target}"))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="connections for the edit")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.def_file, arguments.lef)
    design.net_of = lambda pin: design.pin(*pin)
    spares = Spares(design)

    # Taps
    hop_taken = design.output(design.register("u_quality.hop_taken"))
    announced = design.output(design.register("u_seq.announced"))

    def group_pins(prefix):
        registers = sorted({cell for cell in design.cells
                            if cell.startswith(prefix + "[") and re.match(r"sg13g2_s?df", design.master(cell))})
        if not registers:
            fail(f"no registers {prefix}")
        pins = []
        for register in registers:
            pins += hold_pins(design, register)[1]
        return registers, pins

    announced_regs, announced_pins = group_pins("u_seq.announced_chan")
    dwell_regs, dwell_pins = group_pins("u_seq.dwell_chan")

    # A hold pin on a net wired on the held layers can't move. Its announced channel bit
    # takes the set in front of its D pin instead: D = take ? hop_taken_set : D.
    muxed = []
    for register in announced_regs:
        pins = hold_pins(design, register)[1]
        fixed = [pin for pin in pins if design.held_wires(design.net_of(pin))]
        if fixed:
            # The mux decides the bit while take is high, so neither hold pin needs a gate
            muxed.append(register)
            announced_pins = [pin for pin in announced_pins if pin not in pins]
    if any(design.held_wires(design.net_of(pin)) for pin in dwell_pins):
        fail("a dwell channel hold pin is on a net wired on the held layers")
    announced_points = insertion_points(design, announced_pins)
    dwell_points = insertion_points(design, dwell_pins)

    # Registers of the ECO: sync_q, a copy of hop_sync beside the channel registers, since
    # hop_sync stands by its port, and late_take. Each takes the group nearest the
    # announced register that has a clock leaf and a reset leaf in reach.
    announced_place = design.place(design.register("u_seq.announced"))
    leaves = [net for net in design.loads if LEAF_PATTERN.match(net) and design.fanout(net) < CLOCK_FANOUT
              and all(pin == "CLK" for _, pin in design.loads[net])]
    reset_net = design.pin(design.register("u_seq.announced"), "RESET_B")
    root = reset_net
    while design.master(design.driver[root][0]).startswith("sg13g2_buf_"):
        root = design.pin(design.driver[root][0], "A")
    tree = set()
    front = [root]
    while front:
        net = front.pop()
        tree.add(net)
        for name, pin in design.loads[net]:
            if design.master(name).startswith("sg13g2_buf_"):
                front.append(design.output(name))
    resets = [net for net in tree if design.driver.get(net)
              and design.master(design.driver[net][0]).startswith("sg13g2_buf_")
              and design.fanout(net) < FANOUT_LIMIT
              and all(pin == "RESET_B" for _, pin in design.loads[net])]
    added = collections.Counter()

    def sink_group(roles):
        candidates = sorted((distance(spares.place(key), announced_place), key) for key, group in spares.groups.items()
                            if all(group.get(role) in spares.free for role in roles))
        for _, key in candidates:
            here = spares.place(key)
            found = []
            for nets, limit in ((leaves, CLOCK_FANOUT), (resets, FANOUT_LIMIT)):
                free = [net for net in nets if design.fanout(net) + added[net] < limit]
                net = min(free, key=lambda net: distance(here, design.place(design.driver[net][0])), default=None)
                if net is None or distance(here, design.place(design.driver[net][0])) > SINK_REACH_UM:
                    break
                found.append(net)
            if len(found) == 2:
                for net in found:
                    added[net] += 1
                for role in roles:
                    del spares.free[spares.groups[key][role]]
                return key, found[0], found[1]
        fail(f"no free group with {roles} near the announced register has a clock leaf and reset leaf in reach")

    late_key, late_leaf, late_reset = sink_group(("a21oi", "inv", "o21ai", "dfrbpq"))
    sync_key, sync_leaf, sync_reset = sink_group(("dfrbpq",))
    late = spares.groups[late_key]
    sync = spares.groups[sync_key]
    late_place = spares.place(late_key)
    sync_place = spares.place(sync_key)

    # hop_sync's next state: a copy in the announced channels' hold tree with hop_sync's D
    # polarity, which is the load of that tree
    sync_next = design.pin(design.register("u_seq.hop_sync"), "D")
    sync_root = tree_root(design, sync_next)
    polarity, _, _ = hold_tree(design, announced_pins)
    sync_taps = [net for net in polarity if tree_root(design, net) == sync_root
                 and design.fanout(net) < FANOUT_LIMIT and not design.held_wires(net)]
    if not sync_taps:
        fail("no copy of hop_sync's next state in the announced channels' hold tree is free")
    sync_tap = min(sync_taps, key=lambda net: distance(design.place(design.driver[net][0]), sync_place))

    hop_taken_late = tap(design, hop_taken, late_place)
    announced = tap(design, announced, late_place)
    connections = [
        # sync_q = hop_sync, beside the channel registers
        (sync["dfrbpq"], "D", sync_tap),
        (sync["dfrbpq"], "CLK", sync_leaf),
        (sync["dfrbpq"], "RESET_B", sync_reset),
        (sync["dfrbpq"], "Q", "u_seq.sync_q"),
        # take = sync_q & hop_taken, and its complement
        (late["a21oi"], "A1", "u_seq.sync_q"),
        (late["a21oi"], "A2", hop_taken_late),
        (late["a21oi"], "B1", spares.tie(late_key, "low")),
        (late["a21oi"], "Y", "eco2_take_n"),
        (late["inv"], "A", "eco2_take_n"),
        (late["inv"], "Y", "eco2_take"),
        # late_take next = take & ~announced = NOT(take_n OR announced)
        (late["o21ai"], "A1", "eco2_take_n"),
        (late["o21ai"], "A2", announced),
        (late["o21ai"], "B1", spares.tie(late_key, "high")),
        (late["o21ai"], "Y", "eco2_late_take_next"),
        (late["dfrbpq"], "D", "eco2_late_take_next"),
        (late["dfrbpq"], "CLK", late_leaf),
        (late["dfrbpq"], "RESET_B", late_reset),
        (late["dfrbpq"], "Q", "u_seq.late_take"),
    ]
    gates = []
    # The dwell channels' load enable has the least slack, so its gates take the nearest
    # spares, then the muxed bits, whose D is driven by an o21ai of short reach
    for net, gate in merge_roots(design, spares, dwell_pins, "u_seq.late_take", "eco2_dwell", connections):
        gates.append(("dwell_chan", net, gate))
    for index, register in enumerate(muxed):
        bit = re.search(r"\[(\d+)\]", register).group(1)
        name, key, role = spares.take(("mux2",), design.place(register))
        data = tap(design, design.output(design.register(f"u_quality.hop_taken_set[{bit}]")), spares.place(key))
        connections += [(name, "S", "eco2_take"), (name, "A0", design.pin(register, "D")), (name, "A1", data),
                        (name, "X", f"eco2_announced_next_{index}"), (register, "D", f"eco2_announced_next_{index}")]
        gates.append(("announced_chan", register, name))
    for net, gate in gate_points(design, spares, announced_points, "eco2_take", "eco2_announced_hold", connections):
        gates.append(("announced_chan", net, gate))

    # Each gate net may spread wider than its driver reaches. The gates then split along the
    # longer side, the half nearer the driver keeps the net, and the other half takes a
    # copy from a mux2 that passes it, in the group nearest that half.
    def split(net, driver_place, reach, index):
        members = sorted({instance for instance, pin, value in connections if value == net
                          and pin not in ("Y", "X", "Q") and spare_key_of(instance)})
        places = {name: spares.place(spare_key(name)) for name in members}
        points = list(places.values()) + [driver_place]
        width = max(p[0] for p in points) - min(p[0] for p in points)
        height = max(p[1] for p in points) - min(p[1] for p in points)
        if width + height <= reach or len(members) < 2:
            return []
        axis = 0 if width >= height else 1
        order = sorted(members, key=lambda name: places[name][axis])
        halves = [order[:len(order) // 2], order[len(order) // 2:]]
        centres = [(sum(places[n][0] for n in half) / len(half), sum(places[n][1] for n in half) / len(half))
                   for half in halves]
        near = 0 if distance(centres[0], driver_place) <= distance(centres[1], driver_place) else 1

        def spread(group_points):
            return (max(p[0] for p in group_points) - min(p[0] for p in group_points)
                    + max(p[1] for p in group_points) - min(p[1] for p in group_points))

        # The buffer's group: the one that keeps the longer of the two nets shortest
        near_points = [places[n] for n in halves[near]] + [driver_place]
        far_points = [places[n] for n in halves[1 - near]]
        # within the box of the net, away from the crowded edges
        x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
        y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
        found = [(max(spread(near_points + [spares.place(key)]), spread(far_points + [spares.place(key)])), key)
                 for key, group in spares.groups.items() if group.get("mux2") in spares.free
                 and x0 <= spares.place(key)[0] <= x1 and y0 <= spares.place(key)[1] <= y1]
        if not found:
            fail(f"no free mux2 to copy {net}")
        _, key = min(found)
        del spares.free[spares.groups[key]["mux2"]]
        copy = f"{net}_copy{index}"
        far = set(halves[1 - near])
        connections[:] = [(instance, pin, copy if value == net and instance in far else value)
                          for instance, pin, value in connections]
        buffer = spares.groups[key]["mux2"]
        connections.extend([(buffer, "S", spares.tie(key, "low")), (buffer, "A0", net),
                            (buffer, "A1", spares.tie(key, "low")), (buffer, "X", copy)])
        # Either half may still spread too wide, and splits again
        keys = [key] + split(copy, spares.place(key), REACH_UM["sg13g2_mux2_1"], f"{index}1")
        return keys + split(net, driver_place, reach, f"{index}0")

    take_keys = split("eco2_take", late_place, REACH_UM["sg13g2_inv_1"], "")
    late_keys = split("u_seq.late_take", late_place, REACH_UM["sg13g2_dfrbpq_1"], "")

    # Report and limits
    faults = []
    moved = {(instance, pin) for instance, pin, _ in connections}
    pins = collections.defaultdict(set)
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

    lines = ["tap\tnet\tdriver\tplace_um\tloads_before"]
    for key, net in (("sync_next", sync_tap), ("hop_taken_late", hop_taken_late),
                     ("announced", announced), ("clock_leaf_late", late_leaf), ("reset_leaf_late", late_reset),
                     ("clock_leaf_sync", sync_leaf), ("reset_leaf_sync", sync_reset)):
        driver = design.driver[net][0]
        x, y = design.place(driver)
        lines.append(f"{key}\t{net}\t{driver}\t{x:.1f},{y:.1f}\t{design.fanout(net)}")
    for role, key in [("late", late_key), ("sync", sync_key)] + [("copy", key) for key in take_keys + late_keys]:
        x, y = spares.place(key)
        lines.append(f"group_{role}\tspare_{key[0]}_{key[1]}\t\t{x:.1f},{y:.1f}\t")
    lines.append("")
    lines.append("register_group\tnet\tgate")
    for group_name, net, gate in gates:
        lines.append(f"{group_name}\t{net}\t{gate}")
    lines.append("")
    lines.append("net\tdriver_master\tloads_after\thalf_perimeter_um\treach_um")
    for net in sorted(changed):
        places = [design.place(instance) for instance, _ in pins[net]]
        length = (max(p[0] for p in places) - min(p[0] for p in places)
                  + max(p[1] for p in places) - min(p[1] for p in places)) if places else 0.0
        drivers = [(instance, pin) for instance, pin in pins[net] if pin in design.outputs[design.master(instance)]]
        master = design.master(drivers[0][0]) if drivers else "-"
        loads = len(pins[net]) - len(drivers)
        reach = REACH_UM.get(master)
        lines.append(f"{net}\t{master}\t{loads}\t{length:.0f}\t{reach if reach else '-'}")
        if loads > FANOUT_LIMIT and not net.startswith("spare_") and not LEAF_PATTERN.match(net):
            faults.append(f"{net} would have {loads} loads")
        if reach and length > reach and not net.startswith("spare_"):
            faults.append(f"{net} needs {length:.0f} um from a {master}, which reaches {reach} um")
        if design.held_wires(net):
            faults.append(f"{net} changes and has wires on the held layers")
    open(arguments.report, "w").write("\n".join(lines) + "\n")

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Connections of ECO 2, written by scripts/eco2_find.py\n")
        tcl.write("set eco2_connections {\n")
        for instance, pin, net in connections:
            tcl.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        tcl.write("}\n")
    print("\n".join(lines))
    if faults:
        fail("; ".join(faults))


if __name__ == "__main__":
    main()
