import csv
import os

import klayout.db as db
import klayout.lay as lay

# New cells are drawn 1.5 um larger on each side, or they would be a pixel wide.
COLORS = {"die": 0x303030, "tiles": 0x4363d8, "srams": 0x3cb44b, "cells": 0x909090, "eco_cells": 0xe6194b}
MARK_UM = 1.5

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {group: layout.layer(index + 1, 0, group) for index, group in enumerate(COLORS)}

with open(os.environ["IMAGE_CSV"]) as source:
    for row in csv.reader(source):
        if row[0] == "die":
            top.shapes(layers["die"]).insert(db.DBox(0, 0, float(row[1]), float(row[2])))
            continue
        x0, y0, x1, y1 = map(float, row[1:5])
        if row[0] == "eco_cells":
            x0, y0, x1, y1 = x0 - MARK_UM, y0 - MARK_UM, x1 + MARK_UM, y1 + MARK_UM
        top.shapes(layers[row[0]]).insert(db.DBox(x0, y0, x1, y1))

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
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 420, 1400)
