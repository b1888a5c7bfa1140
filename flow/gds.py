# GDS merge
import os
import re
import sys

import pya

# Read the routed DEF over the kit's LEF views
# The LEF files are named with their full paths, because the kit's technology file names them relative to the
# DEF's folder, and a DEF streamed from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = (
    os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
)
design = os.environ["DESIGN"]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"[cfr] read {def_file}")

# Empty the cells that came from LEF, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's cell GDS
for path in os.environ["GDS_FILES"].split():
    layout.read(path)
    print(f"[cfr] merged {path}")

# Keep the design's own tree only
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Check that every cell has a layout
# The fakeram and fakeregfile macros ship without GDS, so they stay empty outlines.
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"[cfr] no GDS for {cell.name}, left empty")
        else:
            print(f"[cfr] error: no GDS for {cell.name}")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[cfr] error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"[cfr] wrote {gds_file}")
