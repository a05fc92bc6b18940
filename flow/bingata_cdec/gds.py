# bingata_cdec GDS merge

import os
import re
import sys

import pya


def fail(message):
    print(f"FLOW-FAIL {message}")
    sys.exit(1)


# Read the routed DEF with the kit's layer map
# LEF paths count from the DEF's folder, so they are made absolute, and the technology
# file's own list is replaced, or the vias would be lost with a warning alone.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 0
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(lefs.split())} LEF files")

# Fill the cells from their layouts
# Cells that a later file also holds (the partition's standard cells) are replaced, not
# added to, so that no shape stands twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Refuse a used cell that no layout filled
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.parent_cells() == 0 or cell.child_cells() > 0 or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} stays empty")
        continue
    empty.append(cell.name)
if empty:
    fail(f"no layout for {', '.join(sorted(empty)[:20])}")

# Write the top and what it holds, without the libraries' unused cells
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top_cell.cell_index())
layout.write(out_file, writer)
print(f"gds: wrote {out_file} with {top_cell.hierarchy_levels()} levels below {top}")
