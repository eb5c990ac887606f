# ======================================================================
# congestion.py
# Global-route overflow drawn over the placed layout
# ======================================================================

# klayout -zz -r flow/congestion.py -rd placed=DEF -rd report=RPT -rd png=PNG -rd lefs="LEF ..."

import re
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(placed, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
top = layout.top_cell()

# Each gcell that the router reports as congested, by its box in um
markers = layout.layer(1002, 0)
number = r"(-?[0-9.]+)"
count = 0
with open(report) as handle:
    for line in handle:
        found = re.search(rf"bbox = \( *{number}, *{number} *\) - \( *{number}, *{number} *\)", line)
        if found:
            x0, y0, x1, y1 = (float(value) / layout.dbu for value in found.groups())
            top.shapes(markers).insert(pya.Box(round(x0), round(y0), round(x1), round(y1)))
            count += 1
print(f"{count} congested gcells drawn")

# Cells as grey frames, the keep-out hatched, congested gcells solid red
view.clear_layers()
for info in layout.layer_infos():
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.visible = info.layer in (1000, 1001, 1002)
    if info.layer == 1002:
        props.fill_color = 0xe00000
        props.frame_color = 0xe00000
        props.dither_pattern = 0
        props.width = 2
    elif info.layer == 1001:
        props.fill_color = 0xc03030
        props.frame_color = 0xc03030
        props.dither_pattern = 5
    else:
        props.fill_color = 0xa0a0b0
        props.frame_color = 0xa0a0b0
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1600, 1000)
