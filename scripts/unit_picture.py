# Placement picture with the standard cells coloured by unit, from the boxes of unit_picture.tcl

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1:3]

units = [
    ("ring", "ring, resets, clocking", 0x00c000),
    ("sequencer", "sequencer", 0xffd700),
    ("address_generator", "address generator", 0xff7f00),
    ("scrambler", "scrambler", 0xff2020),
    ("topology", "data topology", 0xff60ff),
    ("output", "output registers", 0xffffff),
    ("bist", "self-test", 0x3070ff),
    ("fifo", "receive FIFO", 0x00e0e0),
    ("delay_line", "delay line", 0x9060c0),
    ("compare", "compare", 0xc08040),
    ("map", "bitmap and counter logic", 0x008080),
    ("none", "no unit", 0x606060),
]

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {}
for index, (unit, label, color) in enumerate(units):
    layers[unit] = layout.layer(index + 1, 0)
outline = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
pad_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

# Cells, macros and pads
# The scramble tables are too narrow for their full names.
short_names = {"u_x_scramble_ram": "X", "u_y_scramble_ram": "Y"}
die = None
with open(boxes_file) as boxes:
    for line in boxes:
        kind, name, *corners = line.split()
        box = db.DBox(*map(float, corners))
        if kind == "die":
            die = box
            top.shapes(outline).insert(box)
        elif kind == "core":
            top.shapes(outline).insert(box)
        elif kind == "cell":
            top.shapes(layers[name]).insert(box)
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)
            label = short_names.get(name, name.removeprefix("u_").removesuffix("_ram").replace("_", " "))
            text = db.DText(label, box.center().x, box.center().y)
            text.halign = db.HAlign.HAlignCenter
            top.shapes(text_layer).insert(text)
        elif kind == "pad":
            top.shapes(pad_layer).insert(box)
if die is None:
    sys.exit(f"Error: {boxes_file} has no die box")

# Legend east of the die
step = die.height() / 20
x = die.right + step
y = die.top - step
for unit, label, color in units:
    top.shapes(layers[unit]).insert(db.DBox(x, y - 0.6 * step, x + 0.6 * step, y))
    top.shapes(text_layer).insert(db.DText(label, x + step, y - 0.3 * step))
    y -= step

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", str(step / 3))
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)


def add_layer(layer, fill, frame, pattern, width=1):
    properties = lay.LayerProperties()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for unit, label, color in units:
    add_layer(layers[unit], color, color, 0)
add_layer(outline, 0x000000, 0x808080, 1)
add_layer(macro_layer, 0x202020, 0xc0c0c0, 1, 2)
add_layer(pad_layer, 0x303030, 0x909090, 1)
add_layer(text_layer, 0xffffff, 0xffffff, 1)

view.max_hier()
view.zoom_box(db.DBox(die.left, die.bottom, die.right + 9 * step, die.top))
view.save_image(picture, 960, 620)
