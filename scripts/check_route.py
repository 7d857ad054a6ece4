#!/usr/bin/env python3
"""Holds a routed stage to the CI bars: no router violation, antenna fault,
unrouted net, floating supply pin or instance whose outputs drive nothing, and no
negative slack at any corner, unless signoff/pending lists the item. The open
outputs of spare cells, known by their names and masters, are allowed."""

import argparse
import re
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LOADLESS_LINE = re.compile(r"^loadless output: (\S+) \((\S+)\)$", re.M)


def spare_masters(settings):
    """Spare kinds and their masters, from the flow's spare_cells setting."""
    block = re.search(r"^set spare_cells \{(.*?)\}", settings.read_text(), re.M | re.S)
    if not block:
        sys.exit(f"FAIL {settings}: no spare_cells setting")
    words = block.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def is_spare(name, master, masters):
    match = re.fullmatch(r"spare_\d+_\d+_(\w+)", name)
    return bool(match) and masters.get(match.group(1)) == master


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
    parser.add_argument("--settings", type=Path, default=REPO / "flow" / "settings.tcl")
    parser.add_argument("--key-prefix", default="", help="prefix of this level's keys in the pending list")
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

    # Spare cells leave their outputs open. The stage log names every loadless cell,
    # and its list must agree with the count before any of them is let pass.
    if counts["loadless_outputs"] > 0:
        log = layout / f"{stage.split('_', 1)[1]}.log"
        listed = LOADLESS_LINE.findall(log.read_text()) if log.exists() else []
        if len(listed) != counts["loadless_outputs"]:
            sys.exit(f"FAIL {log}: {len(listed)} loadless cells listed against a count of "
                     f"{counts['loadless_outputs']}")
        masters = spare_masters(args.settings)
        others = [(name, master) for name, master in listed if not is_spare(name, master, masters)]
        spares = len(listed) - len(others)
        text = f"{len(others)} loadless outputs besides {spares} open spare outputs"
        if others:
            text += ", such as " + ", ".join(f"{name} ({master})" for name, master in others[:3])
        findings["route_loadless_outputs"] = (len(others) > 0, text)

    findings = {args.key_prefix + key: value for key, value in findings.items()}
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
