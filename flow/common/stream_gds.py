# ----------------------------------------------------------------------
# stream_gds.py    Routed DEF to GDS with the kit's cell layouts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
arguments = parser.parse_args()

# Reader settings from the platform's technology file
# The LEFs are given by absolute path: the technology file's own paths
# count from the DEF's folder, and a LEF that is not found costs the
# signal vias with no more than a warning.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False
for path in arguments.lef:
    if not os.path.isfile(path):
        sys.exit("stream_gds: no LEF " + path)

layout = db.Layout()
layout.read(arguments.def_path, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit("stream_gds: the DEF has no cell " + arguments.top)

# Cells from the DEF are outlines only: they are emptied and filled from
# the kit's GDS, while the vias the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)

# Every cell must have a layout, except those the caller names
errors = 0
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print("stream_gds: %s has no layout and stays an empty cell" % cell.name)
        else:
            print("stream_gds: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.parent_cells() == 0:
        print("stream_gds: ERROR %s is placed nowhere" % cell.name)
        errors += 1

# Signal vias
via_cells = [cell.name for cell in result.each_cell() if cell.name.startswith("VIA")]
print("stream_gds: %d cells, %d via cells, %d instances in %s" % (
    result.cells(), len(via_cells), top.child_instances(), arguments.top))
if not via_cells:
    print("stream_gds: ERROR no via cells, the LEFs were not read")
    errors += 1

if errors:
    sys.exit("stream_gds: %d errors" % errors)
result.write(arguments.out)
print("stream_gds: wrote " + arguments.out)
