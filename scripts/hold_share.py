#!/usr/bin/env python3
"""Area of the hold buffers of a hakea_ier DEF, as a share of the standard-cell area."""

import argparse
import re
import sys

from layout_area import LayoutError, master_of, read_def, read_masters

# Hold repair names its buffers holdN, and the delay cells serve hold repair alone.
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"sg13g2_dlygate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of standard-cell area")
    args = parser.parse_args()

    try:
        masters = read_masters()
        layout = read_def(args.def_file)
        cell_area = hold_area = named_area = 0.0
        count = by_name = by_master = 0
        for component in layout.components:
            master = master_of(component, masters)
            if master.is_macro or master.is_filler:
                continue
            cell_area += master.area
            named = bool(HOLD_NAME.match(component[0]))
            delay_cell = bool(HOLD_MASTER.match(master.name))
            if named or delay_cell:
                hold_area += master.area
                count += 1
                by_name += named
                named_area += master.area if named else 0.0
                by_master += delay_cell
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL hold_share: {error}")
        return 1
    if cell_area == 0.0:
        print(f"FAIL hold_share: {args.def_file} has no standard cells")
        return 1

    share = 100.0 * hold_area / cell_area
    print(f"hold cells: {count} ({by_name} named hold*, {by_master} delay cells sg13g2_dlygate*), "
          f"{hold_area:,.0f} um2")
    print(f"standard cells without fill and decap: {cell_area:,.0f} um2")
    print(f"cells named hold* alone: {named_area:,.0f} um2, {100.0 * named_area / cell_area:.3f}%")
    print(f"FIGURE hold_buffer_share_pct {share:.3f}")
    if share >= args.limit:
        print(f"FAIL hold_buffer_share_pct: {share:.3f}% is not under {args.limit:g}%")
        return 1
    print(f"hold_share: under {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
