#!/usr/bin/env python3
"""Worst slacks with the stand-alone SDC against those of sign-off's report.json."""

import argparse
import json
import re
import sys

# Sign-off's record check holds a slack to 2% of the main clock period.
SHARE_OF_PERIOD = 0.02


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("slacks", nargs="+")
    arguments = parser.parse_args()

    failures = []
    try:
        figures = json.load(open(arguments.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL parse: {arguments.report}: {error}")
        return 1
    period = figures.get("period_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        print(f"FAIL parse: {arguments.report} gives no period_ns")
        return 1
    tolerance = SHARE_OF_PERIOD * period

    compared = 0
    for path in arguments.slacks:
        try:
            text = open(path).read().strip()
        except OSError as error:
            failures.append(f"parse: {error}")
            continue
        match = re.fullmatch(r"slack (\w+) (\S+) setup (-?[\d.]+) hold (-?[\d.]+)", text)
        if not match:
            failures.append(f"parse: {path} reads '{text}'")
            continue
        mode, corner = match[1], match[2]
        for check, own in (("setup", float(match[3])), ("hold", float(match[4]))):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                failures.append(f"slack: sign-off's report has no {key}")
                continue
            compared += 1
            theirs = figures[key]
            difference = own - theirs
            line = (f"{check}_slack_{mode}_{corner}: {own:.4f} ns with the stand-alone SDC, "
                    f"{theirs:.4f} ns at sign-off, {difference * 1000:+.1f} ps")
            if abs(difference) > tolerance:
                failures.append(f"{line}, over {tolerance * 1000:.0f} ps")
            else:
                print(f"PASS {line}")
    if compared == 0:
        failures.append("slack: no figure was compared")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"every worst slack within {tolerance * 1000:.0f} ps (2% of {period} ns) of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
