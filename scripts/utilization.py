#!/usr/bin/env python3
"""Utilization of a hakea_ier DEF: standard cells and macros over the core."""

import argparse
import sys

from layout_area import LayoutError, core_box, master_of, read_def, read_masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=62.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points either side")
    args = parser.parse_args()

    try:
        masters = read_masters()
        layout = read_def(args.def_file)
        box = core_box(layout, masters)
        cell_area = macro_area = 0.0
        for component in layout.components:
            master = master_of(component, masters)
            if master.is_macro:
                macro_area += master.area
            elif not master.is_filler:
                cell_area += master.area
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL utilization: {error}")
        return 1

    # Fill and decap cells are left out, so a routed DEF reads like a placed one.
    core_area = (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {core_area:,.0f} um2")
    print(f"standard cells {cell_area:,.0f} um2, macros {macro_area:,.0f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if abs(utilization - args.target) > args.tolerance:
        print(f"FAIL utilization_pct: {utilization:.2f}% is more than {args.tolerance:g} points "
              f"from the target of {args.target:g}%")
        return 1
    print(f"utilization: within {args.tolerance:g} points of {args.target:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
