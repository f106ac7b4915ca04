# ----------------------------------------------------------------------
# layout_image.py    Placement picture of a level, cells by lane
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Cell sizes from the LEFs
sizes = {}
for name in os.listdir(lef_dir):
    if not name.endswith(".lef"):
        continue
    with open(os.path.join(lef_dir, name)) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Placement, ports and straps from the DEF
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
placement = re.compile(r"- (\S+) (\S+)(?:.|\n)*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
straps = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)

groups = [
    ("lane 0", 0x4e79a7), ("lane 1", 0xf28e2b), ("lane 2", 0x59a14f), ("lane 3", 0xb07aa1),
    ("shared registers", 0x202020), ("other cells", 0xb0b0b0), ("taps", 0x606060), ("register files", 0xe15759),
    ("supply straps", 0xe8c870), ("ports", 0x000000), ("outline", 0x000000),
]
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("placement")
layers = {name: picture.layer(number, 0) for number, (name, _) in enumerate(groups, start=1)}

for entry in components.split(";"):
    found = placement.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if master.startswith("fakeregfile"):
        group = "register files"
    elif master.startswith("TAPCELL"):
        group = "taps"
    else:
        lane = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
        if lane:
            group = "lane " + lane.group(1)
        elif "_DFF" in name:
            group = "shared registers"
        else:
            group = "other cells"
    canvas.shapes(layers[group]).insert(box)

if straps:
    for x0, y0, x1, y1 in re.findall(r"M5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", straps.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        canvas.shapes(layers["supply straps"]).insert(
            db.Box(int(x0) - 60, int(y0), int(x1) + 60, int(y1)))

for x, y in re.findall(r"\+ SIGNAL(?:.|\n)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins):
    canvas.shapes(layers["ports"]).insert(db.Box(int(x) - 600, int(y) - 60, int(x), int(y) + 60))

canvas.shapes(layers["outline"]).insert(db.Box(*die))

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
handle = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (name, color) in enumerate(groups, start=1):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, handle + 1)
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
width = 1400
view.save_image(png_path, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))
