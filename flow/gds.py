# The final DEF streamed to GDS with the cells' own layouts

import re
import sys

import pya

lef_files = lefs.split()
cell_files = cells.split()

# The technology's reader options, with the LEF files given by full path. The
# .lyt names its LEF relative to the DEF's folder, and a LEF that is not found
# drops the signal vias with no more than a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    # KLayout exits with status 0 on sys.exit with a message, so print it and exit with 1.
    print(f"error: no cell {top} in the DEF")
    sys.exit(1)

# Cells drawn from LEF are emptied and take their shapes from the cell GDS.
# Vias that the DEF reader made from the LEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty_allowed.fullmatch(cell.name):
            print(f"cell {cell.name} has no layout and stays empty")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"{sum(1 for _ in merged.each_cell())} cells, {vias} of them vias")
if vias == 0:
    print("error: the layout has no vias")
    errors += 1
if errors:
    sys.exit(1)
merged.write(gds_file)
