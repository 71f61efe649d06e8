#!/usr/bin/env python3
# Cells and changed wires in the picture's window, for image.py. Run by openroad -python.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_route import wire_shapes  # noqa: E402


def names(path):
    found = set()
    for line in open(path):
        name = line.strip().split(",")[0]
        if name and name != "instance":
            found.add(name)
    return found


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IMAGE_DB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
x_low, y_low, x_high, y_high = map(float, os.environ["IMAGE_WINDOW"].split())
used = names(os.environ["IMAGE_USED"])
rewired = names(os.environ["IMAGE_REWIRED"])
changed = names(os.environ["IMAGE_NETS"])


def inside(x0, y0, x1, y1):
    return x1 > x_low and x0 < x_high and y1 > y_low and y0 < y_high


rows = []
marked = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = (value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not inside(x0, y0, x1, y1):
        continue
    name = inst.getName()
    if name in used:
        group = "used_spares"
    elif name in rewired:
        group = "rewired_cells"
    elif name.startswith("spare_"):
        group = "free_spares"
    elif master.isBlock():
        group = "macros"
    else:
        group = "cells"
    row = f"{group},{x0:.3f},{y0:.3f},{x1:.3f},{y1:.3f}"
    (rows if group in ("cells", "macros") else marked).append(row)

segments = 0
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        print(f"image: FAIL no net {name}")
        sys.exit(1)
    if net.getWire() is None:
        continue
    for kind, layer, _, _, x0, y0, x1, y1 in wire_shapes(net.getWire()):
        if kind != "wire":
            continue
        marked.append(f"wire_{layer},{x0 / scale:.3f},{y0 / scale:.3f},{x1 / scale:.3f},{y1 / scale:.3f}")
        segments += 1

with open(os.environ["IMAGE_CSV"], "w") as out:
    out.write(f"window,{x_low},{y_low},{x_high},{y_high}\n")
    out.write("".join(row + "\n" for row in rows + marked))
print(f"image: {len(marked) - segments} marked cells and {segments} wire segments")
