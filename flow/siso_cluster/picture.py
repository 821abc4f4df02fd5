# ===========================================================================
# picture.py
# Headless KLayout picture of the placed top
# ===========================================================================

import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.add_missing_layers()

# Cell outlines, pins and the M9 straps only, so that the lanes and the
# spine cells stay readable.
shown = ("OUTLINE", "M9")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(properties.source.startswith(name) for name in shown)
    if properties.source.startswith("M9"):
        properties.transparent = True
        properties.dither_pattern = 12
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 1700)
