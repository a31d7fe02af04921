# GDS stream-out

import os
import re
import sys

import pya

# Read the run's settings from klayout's -rd variables
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = design_name  # noqa: F821
def_file = in_def  # noqa: F821
gds_file = out_file  # noqa: F821
lef_files = lefs.split()  # noqa: F821
gds_files = cell_gds.split()  # noqa: F821
allow_empty = re.compile(allow_empty_cells)  # noqa: F821

# Load the platform's technology and layer map, with every LEF by its full path, because the
# technology file names its LEFs relative to the DEF's folder
print(f"stream: reading {def_file}")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Empty the LEF views of the cells, keeping the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' layouts
for path in gds_files:
    print(f"stream: merging {path}")
    layout.read(path)

# Copy the design's tree alone to a new layout
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on a cell without layout, unless the kit ships none for it
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout in the kit, left empty")
        else:
            print(f"stream: error: {cell.name} has no layout")
            errors += 1
for cell in merged.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"stream: wrote {gds_file}")
