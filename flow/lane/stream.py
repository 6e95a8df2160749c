"""Stream a routed DEF to GDS with the cells' own layouts, run as klayout -zz -r with -rd settings."""

import re
import sys

import pya

# the layer map and reader settings are the platform's, the LEF paths absolute
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{design} has no cell {top}")

# cells made from LEF give way to the drawn layouts, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in cells.split():
    layout.read(library)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# a macro without a drawn layout stays an empty cell, anything else missing stops the stream
empty = re.compile(allow_empty) if allow_empty else None
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and not (empty and empty.match(cell.name))]
orphans = [cell.name for cell in merged.top_cells() if cell.name != top]
if missing or orphans:
    sys.exit(f"cells without layout: {' '.join(missing)}; cells outside {top}: {' '.join(orphans)}")

# no time stamps, so that the same layout always streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(output, save_options)
print(f"{output}: {sum(1 for _ in merged.each_cell())} cells")
