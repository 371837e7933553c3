import os
import sys

import klayout.lay as lay

source, image = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

# signal routing, a solid colour a layer from M2 (light blue) to M7
# (purple), without M1 and the M8 and M9 mesh, inside the die outline
colours = {
    (20, 0): 0x9ECAE1,
    (30, 0): 0x6BAED6,
    (40, 0): 0xFD8D3C,
    (50, 0): 0x31A354,
    (60, 0): 0xDE2D26,
    (70, 0): 0x756BB1,
}
outline = (235, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(source, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colours or key == outline
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    layers.next()
view.zoom_fit()
view.save_image(image, 1200, 1200)
