import os
import sys

import klayout.lay as lay

source, image = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

# signal routing in the kit's colours, without M1 and the M8 and M9 mesh
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(source, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (100, 0), (235, 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()
view.zoom_fit()
view.save_image(image, 1200, 1200)
