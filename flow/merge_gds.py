import re
import sys

import pya

# klayout -zz -rd layout_def=DEF -rd gds_out=GDS -rd tech_file=LYT -rd lef_files="LEF ..." -rd cell_gds="GDS ..." -rd empty_cells=REGEX -r flow/merge_gds.py

# The layer map and reader options are the platform's. Its LEF paths count
# from the DEF's folder, so they are replaced by the absolute ones given here,
# or the signal vias are lost with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cells placed from the LEFs; the reader's via cells stay as they are
macros = set()
for path in lef_files.split():
    with open(path) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
used = {layout.cell(index).name for index in top.called_cells()} & macros

# Each cell's own layout replaces the abstract that the LEF gave it; the
# instances stay.
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name not in drawn:
        if not re.fullmatch(empty_cells, name):
            missing.append(name)
        continue
    cell.clear()
    mapping = pya.CellMapping()
    mapping.for_single_cell_full(cell, drawn[name])
    cell.copy_tree_shapes(drawn[name], mapping)

if missing:
    print("Error: no layout for cells " + " ".join(missing))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print(f"wrote {gds_out}: top cell {top.name}, {len(used & set(drawn))} of {len(used)} cells drawn from the libraries")
