# ----------------------------------------------------------------------------
# layout_picture.py  Layout picture of a placed or routed block
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py, with TECH_LEF, STD_LEF,
# SRAM_LEF, LAYOUT_DEF and PICTURE in the environment.

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["STD_LEF"], os.environ["SRAM_LEF"]]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
view.max_hier()

# The met5 straps cover the whole core, so they are left out of the picture
hidden = ("met5", "via4")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if node.source_layer >= 0:
        info = view.cellview(0).layout().get_info(node.layer_index())
        if info.name and info.name.split(".")[0] in hidden:
            node.visible = False
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1200, 900)
