# ----------------------------------------------------------------------
# gds_image.py    Picture of a routed level from its GDS
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1], sys.argv[2]

# Routing layers by GDS number, bottom first, and the outline
# The cells' device and first-metal layers are left out, since they would
# hide the wires at this scale.
layers = [
    ("M2", 20, 0x8ab4e8),
    ("M3", 30, 0x7fc97f),
    ("M4", 40, 0xe8836f),
    ("M5", 50, 0xd9b44a),
]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
handle = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, number, color in layers:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, handle + 1)
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Outline of the die and of each macro without layout
marks = layout.layer(999, 0)
top.shapes(marks).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.is_empty():
        top.shapes(marks).insert(instance.bbox())
node = lay.LayerPropertiesNode()
node.source = "999/0@%d" % (handle + 1)
node.name = "outline"
node.fill_color = 0x303030
node.frame_color = 0x303030
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.bbox()
width = 900
view.save_image(png_path, width, round(width * box.height() / box.width()))
