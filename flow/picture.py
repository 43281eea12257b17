"""Draws a placed level from the shapes that flow/picture.tcl lists."""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1], sys.argv[2]

# fill colours: other cells, macros, then one for each highlighted unit
unit_colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {"die": 1, "macro": 2, "cell": 3, "pin": 4}

for line in open(shapes_file):
    kind, group, *box = line.split()
    if kind == "label":
        x, y, orientation = box
        text = db.Text(f"{group} {orientation}", db.Trans(int(x), int(y)))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layout.layer(5, 0)).insert(text)
        continue
    layer = layers[kind]
    if kind == "cell" and group != "-":
        layer = 10 + int(group)
    top.shapes(layout.layer(layer, 0)).insert(db.Box(*map(int, box)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "0")
view.set_config("text-font", "0")
styles = [(1, 0x000000, None), (2, 0x9e9e9e, 0x9e9e9e), (3, 0xd0d0d0, 0xd0d0d0), (4, 0x000000, 0x000000),
          (5, 0x000000, None)]
styles += [(10 + index, colour, colour) for index, colour in enumerate(unit_colours)]
for layer, frame, fill in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.frame_color = frame
    properties.fill_color = fill if fill is not None else 0xffffff
    properties.dither_pattern = 0 if fill is not None else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

die = top.bbox()
width = 1600
height = max(200, int(width * die.height() / die.width()))
if height > 2400:
    height = 2400
    width = int(height * die.width() / die.height())
view.save_image(png_file, width, height)
