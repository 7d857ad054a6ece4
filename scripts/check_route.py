#!/usr/bin/env python3
"""Holds a routed stage to the CI bars: no router violation, antenna fault,
unrouted net, floating supply pin or instance whose outputs drive nothing, and no
negative slack at any corner, unless signoff/pending lists the item."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path)
    parser.add_argument("pending", type=Path, nargs="?", default=Path("signoff/pending"))
    parser.add_argument("--stage", default="7_route")
    args = parser.parse_args()
    layout = args.layout
    stage = args.stage
    pending = pending_keys(args.pending)
    findings = {}

    # Slack by corner and mode
    report = layout / f"{stage}.rpt"
    slack_lines = re.findall(r"^slack (\S+) setup (\S+) tns \S+ hold (\S+) tns \S+$",
                             report.read_text(), re.M)
    if len(slack_lines) < 2:
        sys.exit(f"FAIL {report}: no slack lines for the corners")
    for scene, setup, hold in slack_lines:
        for kind, value in (("setup", setup), ("hold", hold)):
            findings[f"route_{kind}_{scene}"] = (float(value) < 0, f"{value} ns")

    # Router and antenna reports
    drc = (layout / f"{stage}_drc.rpt").read_text()
    violations = len(re.findall(r"^\s*violation type", drc, re.M | re.I))
    if drc.strip() and violations == 0:
        sys.exit(f"FAIL {stage}_drc.rpt: text that is no violation list")
    findings["route_drc"] = (violations > 0, f"{violations} router violations")
    # Unrouted nets, floating supply pins and loadless outputs
    counts = {}
    for line in (layout / f"{stage}_checks.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, value = line.split()
        counts[name] = int(value)
    for name in ("unrouted_nets", "antenna_faults", "unconnected_supply_pins", "loadless_outputs"):
        if name not in counts:
            sys.exit(f"FAIL {stage}_checks.txt: no line {name}")
        findings[f"route_{name}"] = (counts[name] > 0, f"{counts[name]} {name.replace('_', ' ')}")

    failed = 0
    for key, (bad, text) in sorted(findings.items()):
        if bad and key in pending:
            print(f"OPEN {key}: {text} (listed in signoff/pending)")
        elif bad:
            print(f"FAIL {key}: {text}")
            failed += 1
        else:
            print(f"PASS {key}: {text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
