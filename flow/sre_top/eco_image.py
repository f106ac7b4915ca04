# ----------------------------------------------------------------------
# eco_image.py    Routed picture of the ECO's area
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from gds_image import save_picture  # noqa: E402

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

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# New cells as dark boxes over the wires
marks = layout.layer(998, 0)
for x, y in added.values():
    top.shapes(marks).insert(db.DBox(x, y, x + 0.5, y + 0.27))

save_picture(layout, png_path, [("new cells", 998, 0x101010, 0)], window)
print("eco_image: %d new cells, window (%.1f %.1f) (%.1f %.1f) um" % ((len(added),) + window))
