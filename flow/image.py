# Layout picture

import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("datr")
colours = {"die": 0x808080, "tap": 0xc8c8c8, "cell": 0xd08020, "macro": 0x3060c0, "pin": 0xc00000}
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(colours, 1)}

# Draw every box on the layer of its kind, pins enlarged to stay visible
with open(os.environ["DATR_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "pin":
            box = box.enlarged(600, 600)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (kind, colour) in enumerate(colours.items(), 1):
    properties = pya.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["DATR_IMAGE"], int(os.environ.get("DATR_WIDTH", "1600")), int(os.environ.get("DATR_HEIGHT", "480")))
