import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, png = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
top_level = sys.argv[5:] == ["top"]

# Routing layers only, with solid fill, so the wiring and the memories' blockages show instead of the
# cells' own layers. A top, whose GDS holds its partitions' GDS, is drawn with M6 and M7 as well.
SHOWN = {"20/0": 0x3060c0, "30/0": 0xc03030, "40/0": 0x30a040, "50/0": 0xe08020, "40/4": 0x808080}
if top_level:
    SHOWN.update({"60/0": 0x8040c0, "70/0": 0x20a0a0})

view = lay.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source.split("@")[0]
    properties.visible = source in SHOWN
    if source in SHOWN:
        properties.fill_color = SHOWN[source]
        properties.frame_color = SHOWN[source]
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(png, size, max(1, int(size * box.height() / box.width())))
