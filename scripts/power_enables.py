#!/usr/bin/env python3
"""Share of clock cycles in which each register group loads, from per-pin workload activity."""

import argparse
import os
import random
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import is_output, read_netlist  # noqa: E402

GROUPS = [
    ("transform engine, lane {k}", r"^u_lane\[{k}\]\.u_lane\.u_fft\."),
    ("sequencer", r"^u_seq\."),
    ("mask banks, lane {k}", r"^u_lane\[{k}\]\.u_lane\.u_mask\.bank\["),
    ("mask output, lane {k}", r"^u_lane\[{k}\]\.u_lane\.u_mask\.(?!bank\[)"),
    ("survey histograms", r"^u_survey\.(coarse|fine)\["),
    ("survey, other", r"^u_survey\.(?!coarse\[|fine\[)"),
    ("lane intake, lane {k}", r"^u_lane\[{k}\]\.u_lane\.u_intake\."),
    ("intake", r"^u_intake\."),
    ("quality unit", r"^u_quality\."),
    ("APB registers", r"^u_regs\."),
]
CORE_PERIOD_NS = 7.8125
DEPTH = 4
TRIALS = 48


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r"\n\s*cell \(\"?(\w+)\"?\) \{", text):
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end(): end if end > 0 else len(text)]
        for pin in re.finditer(r"pin \(\"?(\w+)\"?\) \{[^{}]*?function : \"([^\"]+)\"", body):
            expression = pin.group(2).replace("!", " not ").replace("*", " and ").replace("+", " or ")
            functions[(cell.group(1), pin.group(1))] = compile(expression.replace("^", " != ").strip(), "f", "eval")
    return functions


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = line_form.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if len(activity) < 1000:
        sys.exit(f"FAIL activity {path}: only {len(activity)} pins read")
    return activity


class Cones:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)

    # Value of a net from its leaves, through up to DEPTH combinational cells
    def evaluate(self, net, leaves, depth=0):
        if net in leaves:
            return leaves[net]
        name, pin = self.driver[net]
        cell, pins = self.cells[name]
        inputs = {p: self.evaluate(n, leaves, depth + 1) for p, n in pins.items() if not is_output(cell, p)}
        return bool(eval(self.functions[(cell, pin)], {}, inputs))

    def leaves(self, net, depth=0, found=None):
        found = set() if found is None else found
        driver = self.driver.get(net)
        combinational = driver and (self.cells[driver[0]][0], driver[1]) in self.functions \
            and not re.match(r"sg13g2_(s?df|slgcp|tie)", self.cells[driver[0]][0])
        if depth >= DEPTH or not combinational:
            found.add(net)
            return found
        cell, pins = self.cells[driver[0]]
        for pin, input_net in pins.items():
            if not is_output(cell, pin):
                self.leaves(input_net, depth + 1, found)
        return found

    # The net and value under which D follows Q, the register's hold condition
    def hold_condition(self, flop):
        cell, pins = self.cells[flop]
        data, output = pins.get("D"), pins.get("Q")
        leaves = sorted(self.leaves(data))
        if output not in leaves or len(leaves) < 3:
            return None
        generator = random.Random(flop)
        for candidate in leaves:
            if candidate == output:
                continue
            for value in (False, True):
                held = True
                for trial in range(TRIALS):
                    assignment = {leaf: generator.random() < 0.5 for leaf in leaves}
                    assignment[candidate] = value
                    if self.evaluate(data, assignment) != assignment[output]:
                        held = False
                        break
                if held:
                    return candidate, value
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("liberty")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    cones = Cones(cells, read_functions(args.liberty))
    activity = read_activity(args.activity)
    pin_of_net = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if f"{name}.{pin}" in activity:
                pin_of_net.setdefault(net, f"{name}.{pin}")
    core_toggles = activity["clk_core"][0]

    print(f"{'register group':<28} {'flops':>6} {'clock':>7} {'enabled':>9} {'loads':>7}")
    for label, pattern in GROUPS:
        for lane in (range(4) if "{k}" in label else [None]):
            expression = re.compile(pattern.format(k=lane))
            flops = [name for name, (cell, pins) in cells.items()
                     if re.match(r"sg13g2_s?df", cell) and expression.match(name)]
            if not flops:
                sys.exit(f"FAIL no registers in group {label.format(k=lane)}")
            clock_shares, enable_shares = [], []
            for flop in flops:
                clock_net = cells[flop][1]["CLK"]
                clock_shares.append(activity[pin_of_net[clock_net]][0] / core_toggles)
                hold = cones.hold_condition(flop)
                if hold is None:
                    enable_shares.append(1.0)
                    continue
                net, value = hold
                duty = activity[pin_of_net[net]][1]
                enable_shares.append(1.0 - duty if value else duty)
            clock = statistics.mean(clock_shares)
            enable = statistics.mean(enable_shares)
            print(f"{label.format(k=lane):<28} {len(flops):>6} {100 * clock:6.1f}% {100 * enable:8.1f}% "
                  f"{100 * clock * enable:6.1f}%")


if __name__ == "__main__":
    main()
