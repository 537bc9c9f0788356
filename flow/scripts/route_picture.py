# ----------------------------------------------------------------------------
# route_picture.py  Picture of the routed GDS, 800 pixels wide
# ----------------------------------------------------------------------------
# klayout -zz -r flow/scripts/route_picture.py, with GDS, LAYER_PROPERTIES
# and PICTURE in the environment.

import os

import pya

# Metal and via drawing layers of the signal stack, M2 to M7. The M8 and
# M9 mesh and the macros' own boundary layer would cover everything at this
# scale.
shown = {20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number, datatype = properties.source.split("@")[0].split("/")
    properties.visible = int(number) in shown and int(datatype) == 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 800, 410)
