# ----------------------------------------------------------------------
# gds_image.py    Picture of a routed level from its GDS
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers by GDS number, bottom first, and the outline
# The cells' device and first-metal layers are left out, since they would
# hide the wires at this scale.
LAYERS = [
    ("M2", 20, 0x8ab4e8),
    ("M3", 30, 0x7fc97f),
    ("M4", 40, 0xe8836f),
    ("M5", 50, 0xd9b44a),
]


def save_picture(layout, png_path, extra=(), window=None, width=900):
    """Draw the routing layers and extra (name, number, colour, dither)
    layers of the layout's top cell, over window (um) or the whole cell."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    handle = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, number, color, dither in [layer + (0,) for layer in LAYERS] + list(extra):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, handle + 1)
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    if window:
        box = db.DBox(*window)
        view.zoom_box(box)
    else:
        view.zoom_fit()
        box = layout.top_cell().dbbox()
    view.save_image(png_path, width, round(width * box.height() / box.width()))


if __name__ == "__main__":
    gds_path, png_path = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()

    # Outline of the die and of each macro without layout
    marks = layout.layer(999, 0)
    top.shapes(marks).insert(top.bbox())
    for instance in top.each_inst():
        if instance.cell.is_empty():
            top.shapes(marks).insert(instance.bbox())
    save_picture(layout, png_path, [("outline", 999, 0x303030, 1)])
