# ----------------------------------------------------------------------------
# place_picture.py  Picture of the placed design, 800 pixels wide
# ----------------------------------------------------------------------------
# klayout -zz -r flow/scripts/place_picture.py, with PICTURE_BOXES (written by
# place_picture.tcl) and PICTURE in the environment.

import os

import pya

colours = {
    "die": 0x000000,
    "core": 0x808080,
    "macro": 0x5060a0,
    "logic": 0x40a040,
    "flop": 0xd08020,
    "tap": 0xa0a0a0,
    "pin": 0xd02020,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kildare_tlb")
layers = {}
for index, kind in enumerate(colours):
    layers[kind] = layout.layer(index + 1, 0)

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        shape = pya.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "pin":
            # drawn 1.5 um square, so that it shows at this scale
            shape = pya.Box(shape.center().x - 750, shape.center().y - 750,
                            shape.center().x + 750, shape.center().y + 750)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.Path([shape.p1, pya.Point(shape.left, shape.top), shape.p2,
                                                      pya.Point(shape.right, shape.bottom), shape.p1], 200))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 800, 410)
