#!/usr/bin/env python3
"""Port slacks of the flat block against those through its Liberty model, at one corner."""

import argparse
import sys

# A table lookup at the timed slews and load reproduces flat timing to a few picoseconds.
# The block's hold margins are tens of picoseconds, so 2% of the core period (156 ps)
# would let a model hide a hold miss at the top; 20 ps does not.
TOLERANCE_NS = 0.020

INPUT_FIGURES = ["setup rise", "setup fall", "hold rise", "hold fall"]
OUTPUT_FIGURES = ["late clock-to-output rise", "late clock-to-output fall",
                  "early clock-to-output rise", "early clock-to-output fall"]


def read(path, failures):
    """{port: (direction, [slack or None] * 4)}, the clock ports, the model's pins and the corner."""
    ports, clocks, pins, corner = {}, set(), set(), None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"parse: {error}")
        return ports, clocks, pins, corner
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 4 and words[0] == "side" and words[2] == "corner":
            corner = words[3]
        elif len(words) == 2 and words[0] == "clock":
            clocks.add(words[1])
        elif len(words) == 2 and words[0] == "pin":
            pins.add(words[1])
        elif len(words) == 7 and words[0] == "port" and words[2] in ("power", "ground"):
            continue
        elif len(words) == 7 and words[0] == "port" and words[2] in ("input", "output"):
            try:
                slacks = [None if word == "-" else float(word) for word in words[3:]]
            except ValueError:
                failures.append(f"parse: line {number} of {path} reads '{line}'")
                continue
            ports[words[1]] = (words[2], slacks)
        else:
            failures.append(f"parse: line {number} of {path} reads '{line}'")
    if corner is None:
        failures.append(f"parse: {path} names no corner")
    return ports, clocks, pins, corner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--name", default="abstract")
    arguments = parser.parse_args()

    failures = []
    flat, flat_clocks, _, corner = read(arguments.flat, failures)
    model, model_clocks, model_pins, _ = read(arguments.model, failures)
    name = arguments.name

    block_ports = set(flat) | flat_clocks
    for port in sorted(block_ports - model_pins):
        failures.append(f"{name}: {port} is a port of the block and no pin of the model")
    for pin in sorted(model_pins - block_ports):
        failures.append(f"{name}: {pin} is a pin of the model and no port of the block")
    if flat_clocks != model_clocks:
        failures.append(f"{name}: clock ports {sorted(flat_clocks)} flat, {sorted(model_clocks)} in the model")

    compared = 0
    worst = (0.0, "-", "-")
    for port, (direction, slacks) in sorted(flat.items()):
        if port not in model:
            failures.append(f"{name}: {port} is not timed through the model")
            continue
        labels = INPUT_FIGURES if direction == "input" else OUTPUT_FIGURES
        for label, flat_slack, model_slack in zip(labels, slacks, model[port][1]):
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                timed = "flat timing" if model_slack is None else "the model"
                failures.append(f"{name}: {port} {label} is timed only by {timed}")
                continue
            compared += 1
            difference = model_slack - flat_slack
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, label)
            if abs(difference) > TOLERANCE_NS:
                failures.append(f"{name}: {port} {label} slack {model_slack:.4f} ns through the model, "
                                f"{flat_slack:.4f} ns flat, {difference * 1000:+.1f} ps apart")
    if compared == 0:
        failures.append(f"{name}: no figure was compared")

    print(f"{name}: corner {corner}, {len(block_ports)} ports, {compared} figures compared, "
          f"tolerance {TOLERANCE_NS * 1000:.0f} ps")
    print(f"FIGURE {name}_worst_difference_ps {worst[0] * 1000:.1f} at {worst[1]} ({worst[2]})")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{name}: {len(failures)} failures")
        return 1
    print(f"PASS {name}: every port's setup, hold and clock-to-output figure within "
          f"{TOLERANCE_NS * 1000:.0f} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
