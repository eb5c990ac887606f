# ======================================================================
# spares_map.py
# Picture of the spare-cell clusters and their reach
# ======================================================================

# klayout -zz -r flow/spares_map.py -rd placed=DEF -rd clusters=TXT -rd png=PNG -rd lefs="LEF ..."

import math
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

# Reach circles of 150 um and cluster centres, from the map that a stage
# wrote: the spare stage's sites (cluster, x, y) or the spare-reach ECO's
# centres on the final layout (cluster, x, y, members)
reach = layout.layer(1002, 0)
centre = layout.layer(1003, 0)
radius = 150.0 / layout.dbu
with open(clusters) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) not in (3, 4) or not fields[0].startswith("spare_"):
            continue
        x = float(fields[1]) / layout.dbu
        y = float(fields[2]) / layout.dbu
        points = [pya.Point(round(x + radius * math.cos(2 * math.pi * k / 48)),
                            round(y + radius * math.sin(2 * math.pi * k / 48))) for k in range(48)]
        top.shapes(reach).insert(pya.Polygon(points))
        top.shapes(centre).insert(pya.Box(round(x - 8 / layout.dbu), round(y - 8 / layout.dbu),
                                          round(x + 8 / layout.dbu), round(y + 8 / layout.dbu)))

# Macros and cells as frames, the keep-out hatched, reach in green, centres in red
styles = {
    1000: (0x9090a0, 0x9090a0, 1, True),
    1001: (0xc03030, 0xc03030, 5, True),
    1002: (0x30a030, 0x30a030, 9, True),
    1003: (0xe02020, 0xe02020, 0, True),
}
view.clear_layers()
for info in layout.layer_infos():
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    fill_color, frame_color, pattern, visible = styles.get(info.layer, (0x909090, 0x909090, 1, False))
    props.fill_color = fill_color
    props.frame_color = frame_color
    props.dither_pattern = pattern
    props.visible = visible
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1600, 1000)
