# ----------------------------------------------------------------------------
# merge.py  Final DEF streamed with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")

# The layer map would count from the DEF's folder
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Abstracts from the LEF views give way to the drawn cells
missing = []
for path in gds.split(","):
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if not layout.has_cell(cell.name) or cell.name == top.name:
            continue
        target = layout.cell(layout.cell_by_name(cell.name))
        target.clear()
        target.copy_tree(cell)

for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(set(missing))))

# Views that the design does not place would stand as further top cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out, options)
