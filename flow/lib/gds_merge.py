# Merge a routed DEF with the cell layouts of the kit

import re
import sys

import pya


def fail(message):
    print(f"gds: FAIL {message}", flush=True)
    sys.exit(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


# Take the settings that klayout -rd gives as globals
lef_list = lef_files.split()
gds_list = gds_files.split()
empty_pattern = re.compile(allow_empty) if allow_empty else None

# Read the DEF with the technology's layer map and every LEF given here
# The LEF list of the technology file is replaced, since its paths count from
# the folder of the DEF and would be lost, taking the vias with them.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells", flush=True)

# Read the kit's cell layouts into one library
library = pya.Layout()
for path in gds_list:
    library.read(path)
library_cells = {library.cell(index).name: index for index in range(library.cells())}
print(f"gds: {len(library_cells)} cells in {len(gds_list)} library files", flush=True)

# Replace each master's abstract with its layout
masters = lef_macros(lef_list)
replaced = 0
emptied = []
missing = []
for index in range(layout.cells()):
    cell = layout.cell(index)
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    if cell.name in library_cells:
        cell.clear()
        cell.copy_tree(library.cell(library_cells[cell.name]))
        replaced += 1
    elif empty_pattern and empty_pattern.fullmatch(cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(sorted(missing)[:8])}")
print(f"gds: {replaced} masters take the kit's layout, {len(emptied)} stay empty: {' '.join(sorted(emptied))}",
      flush=True)

# Write the top cell and everything below it
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.select_cell(top.cell_index())
layout.write(out_file, writer)
print(f"gds: wrote {out_file}", flush=True)
