"""Stream the routed DEF to GDS with the layouts of the kit's cells and SRAMs (run by KLayout)."""

import sys

import klayout.db as db

# Set by KLayout's -rd options
source = globals()["input"]
target = globals()["output"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map  # noqa: F821
config.lef_files = lefs.split()  # noqa: F821
config.read_lef_with_def = False
# Cells take their layout from the GDS files, never from the LEF abstracts.
config.macro_layout_files = layouts.split()  # noqa: F821
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(source, options)

# A master of the top cell that found no layout stays an empty abstract, which must not
# reach sign-off. Cells inside the SRAM layouts may be empty by design.
top = layout.top_cell()
masters = {instance.cell.name for instance in top.each_inst()}
empty = sorted(name for name in masters if layout.cell(name).is_empty())
if empty:
    print(f"cells without layout: {' '.join(empty)}", file=sys.stderr)
    sys.exit(1)

layout.write(target)
print(f"wrote {target}: top cell {top.name}, {len(masters)} masters")
