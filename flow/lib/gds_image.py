import sys

import klayout.lay as lay

gds, layer_properties, png = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

# Routing layers M2 to M5 only, with solid fill, so the wiring and the
# memories' blockages show instead of the cells' own layers.
SHOWN = {"20/0": 0x3060c0, "30/0": 0xc03030, "40/0": 0x30a040, "50/0": 0xe08020, "40/4": 0x808080}

view = lay.LayoutView()
view.load_layout(gds, True)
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
view.save_image(png, size, int(size * 0.8))
