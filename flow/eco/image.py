import csv
import os

import klayout.db as db
import klayout.lay as lay

# Marked cells are drawn 0.3 um larger on each side and wires 0.1 um wider, so that they
# show at the picture's scale.
COLORS = {"cells": 0x606060, "macros": 0x4363d8, "free_spares": 0xf58231, "rewired_cells": 0xffe119,
          "used_spares": 0xe6194b, "wire_M2": 0x42d4f4, "wire_M3": 0x3cb44b, "wire_M4": 0xf032e6,
          "wire_M5": 0xffffff, "wire_M6": 0xffffff, "wire_M7": 0xffffff}
GROW_UM = {"used_spares": 0.3, "rewired_cells": 0.3, "free_spares": 0.1}
WIRE_GROW_UM = 0.05

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {group: layout.layer(index + 1, 0, group) for index, group in enumerate(COLORS)}

with open(os.environ["IMAGE_CSV"]) as source:
    for row in csv.reader(source):
        if row[0] == "window":
            window = db.DBox(*map(float, row[1:5]))
            continue
        x0, y0, x1, y1 = map(float, row[1:5])
        grow = WIRE_GROW_UM if row[0].startswith("wire_") else GROW_UM.get(row[0], 0)
        top.shapes(layers[row[0]]).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
for group, layer in layers.items():
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/0@{index + 1}"
    props.name = group
    props.fill_color = COLORS[group]
    props.frame_color = COLORS[group]
    props.dither_pattern = 0 if group != "cells" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(window)
width = int(os.environ.get("IMAGE_WIDTH", "560"))
view.save_image(os.environ["IMAGE_PNG"], width, int(width * window.height() / window.width()))
