"""pictures of the change's layout from eco/efci/picture.tcl: the whole die, and the window around what changed"""

import sys

import klayout.db as db
import klayout.lay as lay

boxes, whole, window_picture = sys.argv[1:4]

kinds = {
    "die": (0x000000, False),
    "pads": (0x8c8c8c, True),
    "memories": (0x7d9fc4, True),
    "cells": (0xd8d8d8, True),
    "added": (0xb03a2e, True),
    "removed": (0x1f5fbf, False),
    "moved": (0xe09020, True),
}
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("change")
layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds, 1)}
window = None
for line in open(boxes):
    kind, *corners = line.split()
    if kind == "window":
        window = db.Box(*map(int, corners))
        continue
    canvas.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
if window is None:
    sys.exit("efci picture: no window, so nothing changed")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, (colour, filled)) in enumerate(kinds.items(), 1):
    properties = lay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(whole, 1400, 950)
view.zoom_box(window.to_dtype(layout.dbu))
view.save_image(window_picture, 1400, 950)
