import os

import klayout.lay as lay

# Routing layers M2 to M6 only, since the cells' own layers hide the wires at this scale.
COLORS = {(20, 0): 0x3060ff, (30, 0): 0x20c040, (40, 0): 0xe03030, (50, 0): 0xe0c020, (60, 0): 0xd040d0}

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_GDS"], True)
view.load_layer_props(os.environ["IMAGE_LYP"])
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in COLORS
    if key in COLORS:
        props.fill_color = COLORS[key]
        props.frame_color = COLORS[key]
        props.dither_pattern = 1
    view.set_layer_properties(layers, props)
    layers.next()

# The picture takes the die's own proportions, its long side 1600 pixels.
view.set_config("cell-box-visible", "false")
view.max_hier()
box = view.cellview(0).cell.dbbox()
scale = 1600 / max(box.width(), box.height())
view.zoom_box(box)
view.save_image(os.environ["IMAGE_PNG"], max(1, round(box.width() * scale)), max(1, round(box.height() * scale)))
