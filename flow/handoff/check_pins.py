#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pins.py    Abstract pins against the frozen pin order
# ----------------------------------------------------------------------

"""Usage: check_pins.py ABSTRACT.lef PIN_ORDER.txt

Every signal pin of the abstract must be a port of the pin order table, on
the table's edge and layer, and the pins of each edge must lie in the
table's order along it. Places may move with the outline; the order may
not.
"""

import re
import sys


def read_abstract(path):
    width = height = None
    pins = {}
    name = None
    use = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                name, use, layer = words[1], "SIGNAL", None
                pins[name] = {"use": use, "shapes": []}
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                pins[name]["shapes"].append((layer, box))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if width is None:
        raise SystemExit(f"{path}: no SIZE")
    return width, height, pins


def read_order(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and not line.startswith("#"):
                port, edge, layer, x, y = words
                ports.append((port, edge, layer, float(x), float(y)))
    if not ports:
        raise SystemExit(f"{path}: no pin places")
    return ports


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = []
    if abs(y0) < 1e-6:
        touching.append("south")
    if abs(y1 - height) < 1e-6:
        touching.append("north")
    if abs(x0) < 1e-6:
        touching.append("west")
    if abs(x1 - width) < 1e-6:
        touching.append("east")
    return touching


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    width, height, pins = read_abstract(sys.argv[1])
    order = read_order(sys.argv[2])
    faults = []

    # Membership, edge and layer
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    table = {port for port, *_ in order}
    for name in sorted(signals - table):
        faults.append(f"{name} is in the abstract but not in the pin order")
    for name in sorted(table - signals):
        faults.append(f"{name} is in the pin order but not in the abstract")

    along = {}
    for port, edge, layer, x, y in order:
        if port not in signals:
            continue
        shapes = pins[port]["shapes"]
        if len(shapes) != 1:
            faults.append(f"{port} has {len(shapes)} shapes, not one")
            continue
        shape_layer, box = shapes[0]
        if shape_layer != layer:
            faults.append(f"{port} is on {shape_layer}, the order puts it on {layer}")
        if edge not in edge_of(box, width, height):
            faults.append(f"{port} does not lie on the {edge} edge")
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        position = centre_x if edge in ("south", "north") else centre_y
        planned = x if edge in ("south", "north") else y
        along.setdefault(edge, []).append((planned, position, port))

    # Order along each edge
    for edge, entries in sorted(along.items()):
        planned = [port for _, _, port in sorted(entries)]
        placed = [port for _, _, port in sorted(entries, key=lambda entry: (entry[1], entry[0]))]
        moved = [f"{a} / {b}" for a, b in zip(planned, placed) if a != b]
        if moved:
            faults.append(f"{edge} edge: {len(moved)} places out of order, first {moved[0]} (planned / placed)")
        else:
            print(f"{edge:6} {len(entries):5} pins in the frozen order")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        raise SystemExit(f"{sys.argv[1]}: {len(faults)} faults against {sys.argv[2]}")
    print(f"{sys.argv[1]}: {len(signals)} signal pins as in {sys.argv[2]}")


if __name__ == "__main__":
    main()
