# Layout picture

import os
import pya

styles = [
    ("capture", "capture packer", 0xf28e2b),
    ("sample_store", "sample store", 0xe8c547),
    ("fetch", "fetch", 0x5fb7b0),
    ("interp", "interpolator", 0x3f6fb0),
    ("loop", "timing loop", 0x9b5fa0),
    ("soft_store", "soft-value store", 0x59a14f),
    ("output", "output packer", 0xf08aa0),
    ("control", "registers and sequencer", 0x8c5a3c),
    ("clock", "clock trees", 0x303030),
    ("scan", "scan", 0x00c0e0),
    ("shared", "shared", 0xa8a8a8),
    ("tap", "taps", 0xdcdcdc),
    ("macro", "macros", 0x8a9cb4),
    ("pin", "pins", 0xc00000),
    ("mark", "marked " + os.environ.get("DATR_MARK", ""), 0xff00ff),
]

layout = pya.Layout()
top = layout.create_cell("datr")
layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(styles, 1)}
die_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
name_layer = layout.layer(102, 0)

# Read the boxes
shapes = []
with open(os.environ["DATR_BOXES"]) as boxes:
    for line in boxes:
        kind, label, *corners = line.split()
        if kind == "units":
            layout.dbu = 1.0 / int(corners[0])
        else:
            shapes.append((kind, label, pya.Box(*map(int, corners))))
die = next(box for kind, _, box in shapes if kind == "die")
macros = [(label, box) for kind, label, box in shapes if kind == "macro"]
marked = sum(kind == "mark" for kind, _, _ in shapes)

# Draw each box on the layer of its unit or kind. Pins and marked cells are
# enlarged to stay visible, a few marked cells more than many.
growth = {"pin": 0.6, "mark": 1.5 if marked < 200 else 0.5}
for kind, label, box in shapes:
    if kind == "die":
        top.shapes(die_layer).insert(box)
        continue
    grow = int(growth.get(kind, 0) / layout.dbu)
    top.shapes(layers[label if kind == "cell" else kind]).insert(box.enlarged(grow, grow))

# Draw the legend below the die in two rows, units first, with the columns
# spread over the die width
entries = styles if marked else styles[:-1]
rows = [entries[:8], entries[8:]]
size = die.height() // 34
widths = [4 + max(len(row[column][1]) for row in rows if column < len(row)) for column in range(8)]
scale = die.width() / sum(widths)
for number, row in enumerate(rows):
    bottom = die.bottom - size * (3 * number + 7) // 2
    left = die.left
    for column, (kind, label, _) in enumerate(row):
        top.shapes(layers[kind]).insert(pya.Box(left, bottom, left + size, bottom + size))

        # The view marks the origin of a text with a dot, so the origin is
        # put under the swatch and the label starts with a space.
        text = pya.Text(" " + label, left + size * 3 // 4, bottom + size // 2)
        text.size = size
        text.valign = pya.Text.VAlignCenter
        top.shapes(text_layer).insert(text)
        left += int(widths[column] * scale)
legend_bottom = bottom

# Write each macro's name upright along its middle, where it fits
for name, box in macros:
    text = pya.Text(name, pya.Trans(pya.Trans.R90, box.center().x, box.center().y))
    text.size = size * 4 // 5
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    if len(name) * text.size < box.height():
        top.shapes(name_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Font 3 is a stroke font that scales and turns with the text, which the
# default bitmap font does not.
view.set_config("text-font", "3")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()


def add_layer(number, colour, hollow=False, frame=None):
    properties = pya.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = frame if frame is not None else colour
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn on top, so the legend text goes first, where the
# swatches hide its origin dots, and the marks and macro names go last.
add_layer(101, 0x000000)
add_layer(100, 0x808080, hollow=True)
for number, (kind, _, colour) in enumerate(styles, 1):
    add_layer(number, colour, frame={"macro": 0x5a6a80, "mark": 0x900090}.get(kind))
add_layer(102, 0x3a4658)
view.max_hier()

width = int(os.environ.get("DATR_WIDTH", "1600"))
height = int(os.environ.get("DATR_HEIGHT", "520"))
view.zoom_box(pya.Box(die.left, legend_bottom, die.right, die.top).enlarged(size, size).to_dtype(layout.dbu))
view.save_image(os.environ["DATR_IMAGE"], width, height)
print(f"image: picture in {os.environ['DATR_IMAGE']}")
