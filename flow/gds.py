# ======================================================================
# gds.py
# Stream the routed DEF to GDS with the kit's cells
# ======================================================================

# klayout -zz -r flow/gds.py -rd routed=DEF -rd gds=GDS -rd lefs="LEF ..." -rd cell_gds="GDS ..." -rd tech=LYT

import os
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology's LEF paths would count from the DEF's folder, and a missing
# LEF loses its vias with only a warning, so every LEF is named absolutely
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(tech), config.map_file)
config.read_lef_with_def = False
config.macro_resolution_mode = 1

# Only drawn layers, pins and labels go to the GDS: no outlines, blockages
# or obstructions of the abstract views
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()
design = top.name

# The cells that the DEF brought are abstracts: they are emptied, and the
# kit's GDS fills them with the real layout. Via cells stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# Every instantiated cell must now hold a layout
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:10]))

# Only the design's tree is written, so no unused kit cell enters the file
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(gds)
print(f"{design}: {result.cells()} cells written to {gds}")
