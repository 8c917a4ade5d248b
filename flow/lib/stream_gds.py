import os
import sys

import klayout.db as db

build = os.environ["FLOW_BUILD"]
top = os.environ["FLOW_TOP"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds")

with open(os.path.join(build, "final.lefs")) as file:
    lefs = file.read().split()

# LAYOUT FROM THE DEF
# The LEF views only name the cells here, and their layout comes from the kit's GDS.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)

# CELL LAYOUTS
masters = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
for lef in lefs:
    name = os.path.basename(lef)
    if name.startswith("RM_IHPSG13"):
        masters.append(os.path.join(sram_gds, name.replace(".lef", ".gds")))
for path in masters:
    layout.read(path)

# CHECKS
# Every placed cell needs a layout, and nothing may be drawn on TopMetal2.
top_cell = layout.cell(top)
empty = set()
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT") and not cell.name.startswith("RM_IHPSG13_2P_BITKIT"):
        empty.add(cell.name)
if empty:
    sys.exit("cells without layout: " + ", ".join(sorted(empty)))

top_metal2 = layout.find_layer(134, 0)
if top_metal2 is not None:
    shapes = db.Region(top_cell.begin_shapes_rec(top_metal2))
    if not shapes.is_empty():
        sys.exit("%d shapes on TopMetal2" % shapes.count())

# Orphan cells from the kit's libraries are dropped, so the GDS holds only this block.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# The GDS is written without the time of writing, so that two builds of one
# layout give the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(build, "final.gds"), save)
print("FLOW gds: %d cells, %d layers, written to %s" % (layout.cells(), layout.layers(), os.path.join(build, "final.gds")))
