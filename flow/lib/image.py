import sys

import klayout.db as db
import klayout.lay as lay

# STYLE PER KIND
# frame colour, fill colour, dither pattern (0 solid, 1 hollow)
STYLES = [
    ("core", 0x909090, 0xffffff, 1),
    ("logic", 0xb8b8b8, 0xb8b8b8, 0),
    ("buffer", 0xe08a00, 0xe08a00, 0),
    ("flop", 0x2e8b57, 0x2e8b57, 0),
    ("clock_gate", 0xc000c0, 0xc000c0, 0),
    ("macro", 0x2050a0, 0x9db8e0, 0),
    ("macro_pin", 0xd02020, 0xd02020, 0),
    ("pin", 0xd02020, 0xd02020, 0),
    ("die", 0x000000, 0xffffff, 1),
]


def render(box_file, png_file, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {}
    for index, (kind, *_style) in enumerate(STYLES):
        layers[kind] = layout.layer(index + 1, 0, kind)

    die = None
    with open(box_file) as handle:
        for line in handle:
            kind, *numbers = line.split()
            x0, y0, x1, y1 = (float(number) for number in numbers)
            if kind == "die":
                die = db.DBox(x0, y0, x1, y1)
            if kind == "pin":
                # Pins are a fraction of a micron, so they are drawn 1 um wide to be seen.
                x0, x1 = min(x0, x1 - 1.0), max(x1, x0 + 1.0)
                y0, y1 = min(y0, y1 - 1.0), max(y1, y0 + 1.0)
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for kind, frame, fill, pattern in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 1}/0@{index + 1}"
        properties.source_layer_index = layers[kind]
        properties.source_cellview = index
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    frame = die.enlarged(die.width() * 0.01, die.width() * 0.01)
    height = int(width * frame.height() / frame.width())
    view.save_image_with_options(png_file, width, height, 0, 0, 0, frame, False)


if __name__ == "__main__":
    render(sys.argv[1], sys.argv[2], int(sys.argv[3]))
