# Slice GDS stream

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out = os.environ["OUT"]
bank_views = os.path.abspath(os.environ["BANK_VIEWS"])
design = "llc_slice"

# Cells that may stay empty. The kit has no layout for its SRAMs, so the bank's macros stay empty.
allow_empty = os.environ.get("ALLOW_EMPTY", "")

# Read the DEF with the platform's layer map. Name every LEF by its absolute path, because the
# reader takes a relative LEF path from the DEF's folder, and a LEF it cannot find only earns a
# warning: the banks then became empty cells placed by their unflipped origin.
print("Reading the DEF", flush=True)
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(bank_views, "tag_bank.lef"),
]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF holds no cell {design}")

# Empty the cells that came from LEF, keeping the vias that the DEF defines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cells' GDS and the bank's own GDS
streams = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
]
bank_gds = os.environ.get("BANK_GDS", "")
if bank_gds:
    streams.append(bank_gds)
for stream in streams:
    print(f"Merging {stream}", flush=True)
    layout.read(stream)

# Keep only the slice's own tree
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Stop on a cell without layout or a cell that nothing places
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != design:
        if allow_empty and re.fullmatch(allow_empty, cell.name):
            print(f"Cell {cell.name} is empty, allowed by {allow_empty}")
        else:
            print(f"Cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"Cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} cells are empty or unplaced")

result.write(os.path.join(out, "6_final.gds"))
print(f"Wrote {os.path.join(out, '6_final.gds')} with {result.cells()} cells")
