import sys

import klayout.db as db
import klayout.lay as lay

# LAYERS
# The SRAMs' own Metal4, the straps over them and the top-metal grid show the floorplan; the cell
# and fill layers would only cover it with grey.
shown = {
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
colours = {"Metal4": 0x40a040, "Metal5": 0x3070c0, "TopMetal1": 0xd06020, "TopMetal2": 0xe0c040}
for name, (layer, datatype) in shown.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 1 if name == "Metal4" else 2
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 640, 640)
