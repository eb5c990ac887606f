# ======================================================================
# image.py
# Layout picture of a placed stage from its DEF
# ======================================================================

# klayout -zz -r flow/image.py -rd placed=DEF -rd png=PNG -rd lefs="LEF LEF ..."

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
config.produce_routing_blockages = True
config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(placed, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell and macro outlines as frames, the keep-out hatched, TopMetal1 straps in grey
layout = view.active_cellview().layout()
for info in layout.layer_infos():
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    if info.layer == 1000:
        props.frame_color = 0x204080
        props.dither_pattern = 1
    elif info.layer == 1001:
        props.fill_color = 0xc03030
        props.frame_color = 0xc03030
        props.dither_pattern = 5
    else:
        props.fill_color = 0x909090
        props.frame_color = 0x909090
        props.dither_pattern = 1
        props.visible = "TopMetal1" in info.name
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1600, 1000)
