import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1:3]

kinds = {
    "die": (0x000000, False),
    "pads": (0x8c8c8c, True),
    "memories": (0x7d9fc4, True),
    "cells": (0xb03a2e, True),
    "blockages": (0xe09020, False),
}
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("placement")
layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds, 1)}
for line in open(boxes):
    kind, *corners = line.split()
    canvas.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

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
view.save_image(picture, 1400, 950)
