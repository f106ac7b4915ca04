# ----------------------------------------------------------------------
# eco_image.py    Routed picture of the ECO's area
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, base_def, eco_def, png_path = sys.argv[1:5]

# Placed cells of a DEF, fill and taps left out
placement = re.compile(r"^\s*- (\S+) (\S+)(?:.|\n)*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)


def cells(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    found = {}
    for entry in section.split(";"):
        match = placement.search(entry)
        if match and not re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
            found[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return found


base = cells(base_def)
eco = cells(eco_def)
added = {name: place for name, place in eco.items() if name not in base}
if not added:
    sys.exit("eco_image: no cell of %s is new against %s" % (eco_def, base_def))

# Window around the new cells
margin = 8.0
xs = [x for x, _ in added.values()]
ys = [y for _, y in added.values()]
window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

layers = [
    ("M2", 20, 0x8ab4e8),
    ("M3", 30, 0x7fc97f),
    ("M4", 40, 0xe8836f),
    ("M5", 50, 0xd9b44a),
]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# New cells as dark boxes over the wires
marks = layout.layer(998, 0)
for x, y in added.values():
    top.shapes(marks).insert(db.DBox(x, y, x + 0.5, y + 0.27))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
handle = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, number, color in layers + [("new cells", 998, 0x101010)]:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, handle + 1)
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_box(db.DBox(*window))
width = 900
height = round(width * (window[3] - window[1]) / (window[2] - window[0]))
view.save_image(png_path, width, height)
print("eco_image: %d new cells, window (%.1f %.1f) (%.1f %.1f) um" % ((len(added),) + window))
