import csv
import os

import klayout.db as db
import klayout.lay as lay

PALETTE = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0x800000, 0xaaffc3]
FIXED = {"logic": 0xb0b0b0, "taps": 0x606060, "clock_gates": 0xffe119, "pins": 0xffffff,
         "macros": 0x4363d8, "registers": 0x3cb44b, "spares": 0xff2020, "spare_islands": 0xff2020}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}

def layer_of(group):
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    return layers[group]

with open(os.environ["IMAGE_CSV"]) as source:
    for row in csv.reader(source):
        if row[0] == "die":
            width, height = float(row[1]), float(row[2])
            top.shapes(layer_of("die")).insert(db.DBox(0, 0, width, height))
            continue
        group = "pins" if row[0].startswith("pin:") else row[0]
        x0, y0, x1, y1 = map(float, row[1:5])
        # Pins are drawn larger than life so the sides can be read.
        if group == "pins":
            x0, y0, x1, y1 = x0 - 0.15, y0 - 0.15, x1 + 0.15, y1 + 0.15
        top.shapes(layer_of(group)).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")

spare = iter(PALETTE)
for group, layer in layers.items():
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/0@{index + 1}"
    props.name = group
    if group == "die":
        color = 0x404040
    elif group in FIXED:
        color = FIXED[group]
    else:
        color = next(spare, 0xffffff)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if group in ("die", "spare_islands") else 0
    if group == "spare_islands":
        props.width = 3
    view.insert_layer(view.end_layers(), props)
    print(f"{group}: #{color:06x}")

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", 1800)),
                int(os.environ.get("IMAGE_HEIGHT", 950)))
