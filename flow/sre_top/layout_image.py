# ----------------------------------------------------------------------
# layout_image.py    Top placement and density pictures by unit
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, placement_png, density_png = sys.argv[1:4]
lef_paths = sys.argv[4:]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_paths += [os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")]

# Cell sizes from the LEFs
sizes = {}
for path in lef_paths:
    with open(path) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Placement and ports from the DEF
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
placement = re.compile(r"- (\S+) (\S+)(?:.|\n)*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

# Groups
# Flops keep their unit's instance name; mapped logic and repair cells do not.
units_by_prefix = [
    ("return buffer", "u_return.", 0x4e79a7), ("tracker", "u_tracker.", 0xf28e2b),
    ("drain", "u_drain.", 0x59a14f), ("address generator", "u_agen.", 0xb07aa1),
    ("register unit", "u_regs.", 0xe15759), ("dispatch", "u_dispatch.", 0x76b7b2),
    ("MBIST and crossings", "u_mbist.|u_cdc.|u_core_reset.|u_fabric_reset.", 0xedc948),
    ("port buffers", "input|output", 0x9c755f),
]
groups = [(name, color) for name, _, color in units_by_prefix]
groups += [("other logic", 0xbab0ac), ("taps", 0x303030), ("partitions", 0xd7d7d7),
           ("ports", 0x000000), ("outline", 0x000000)]

def group_of(name, master):
    if master in sizes and sizes[master][0] > 50:
        return "partitions"
    if master.startswith("TAPCELL"):
        return "taps"
    plain = name.replace("\\", "")
    for group, prefixes, _ in units_by_prefix:
        if any(plain.startswith(prefix) for prefix in prefixes.split("|")):
            return group
    return "other logic"

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("placement")
layers = {name: picture.layer(number, 0) for number, (name, _) in enumerate(groups, start=1)}

# Density bins of 4.32 um, standard cells only
bin_size = round(4.32 * units)
columns = (die[2] - die[0]) // bin_size + 1
rows = (die[3] - die[1]) // bin_size + 1
cell_area = [[0.0] * columns for _ in range(rows)]
blocked = [[False] * columns for _ in range(rows)]

for entry in components.split(";"):
    found = placement.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x), int(y)
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    group = group_of(name, master)
    canvas.shapes(layers[group]).insert(box)
    if group == "partitions":
        for row in range(box.bottom // bin_size, min(rows, box.top // bin_size + 1)):
            for column in range(box.left // bin_size, min(columns, box.right // bin_size + 1)):
                blocked[row][column] = True
    else:
        column = (x + box.width() // 2) // bin_size
        row = (y + box.height() // 2) // bin_size
        cell_area[row][column] += width * height

# Ports as short bars into the die, so that a run of pins reads as a band
for x, y in re.findall(r"USE SIGNAL(?:.|\n)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins):
    x, y = int(x), int(y)
    if x > die[2] - units:
        canvas.shapes(layers["ports"]).insert(db.Box(x - 2 * int(units), y - 20, x, y + 20))
    else:
        canvas.shapes(layers["ports"]).insert(db.Box(x - 20, y, x + 20, y + 2 * int(units)))
canvas.shapes(layers["outline"]).insert(db.Box(*die))

# Density: share of each bin's area taken by standard cells, white to red
density = db.Layout()
density.dbu = picture.dbu
heat = density.create_cell("density")
steps = 10
heat_layers = [density.layer(100 + step, 0) for step in range(steps + 1)]
partition_layer = density.layer(200, 0)
outline_layer = density.layer(201, 0)
bin_area = (bin_size / units) ** 2
for row in range(rows):
    for column in range(columns):
        box = db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
        if blocked[row][column]:
            heat.shapes(partition_layer).insert(box)
        else:
            share = min(1.0, cell_area[row][column] / bin_area)
            heat.shapes(heat_layers[round(share * steps)]).insert(box)
heat.shapes(outline_layer).insert(db.Box(*die))

# Rendering
def render(layout, layer_list, path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    handle = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for source, name, color, hollow in layer_list:
        node = lay.LayerPropertiesNode()
        node.source = "%s@%d" % (source, handle + 1)
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    width = 1400
    view.save_image(path, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))

render(picture, [("%d/0" % number, name, color, name == "outline")
                 for number, (name, color) in enumerate(groups, start=1)], placement_png)

heat_list = []
for step in range(steps + 1):
    level = round(255 * (1 - step / steps))
    heat_list.append(("%d/0" % (100 + step), "%d%%" % (10 * step), (255 << 16) | (level << 8) | level, False))
heat_list += [("200/0", "partitions", 0x9c9c9c, False), ("201/0", "outline", 0x000000, True)]
render(density, heat_list, density_png)

# Density by floorplan region: the strip below the partitions, the spine
# between their columns and the channel between their rows
partition_boxes = []
for entry in components.split(";"):
    found = placement.search(entry)
    if found and group_of(found.group(1), found.group(2)) == "partitions":
        x, y = int(found.group(3)), int(found.group(4))
        width, height = sizes[found.group(2)]
        partition_boxes.append((x, y, x + round(width * units), y + round(height * units)))
strip_top = min(box[1] for box in partition_boxes)
spine_left = min(box[2] for box in partition_boxes if box[0] < (die[0] + die[2]) // 2)
spine_right = max(box[0] for box in partition_boxes if box[0] > (die[0] + die[2]) // 2)

regions = {"south strip": [], "spine": [], "channel": []}
for row in range(rows):
    for column in range(columns):
        if blocked[row][column]:
            continue
        x = (column + 0.5) * bin_size
        y = (row + 0.5) * bin_size
        share = cell_area[row][column] / bin_area
        if y < strip_top:
            regions["south strip"].append(share)
        elif spine_left <= x <= spine_right:
            regions["spine"].append(share)
        else:
            regions["channel"].append(share)
for name, shares in regions.items():
    print("%-12s %4d bins of %.2f um, mean %3.0f%%, peak %3.0f%%" % (
        name, len(shares), bin_size / units, 100 * sum(shares) / len(shares), 100 * max(shares)))
