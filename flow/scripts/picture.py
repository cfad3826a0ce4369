import argparse

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(arguments.gds)
view.load_layer_props(arguments.layers)
view.max_hier()

# routing layers M2 to M7 in solid colours, the lower two pale; the cells' own layers
# and the M8 and M9 mesh would cover the whole block
colours = {20: 0xb0c4ee, 30: 0xb8e0c0, 40: 0xc03030, 50: 0xd09020, 60: 0x8040c0, 70: 0x20a0a0}
for layer in view.each_layer():
    if layer.source_layer in colours and layer.source_datatype == 0:
        layer.visible = True
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 0
    else:
        layer.visible = False

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = round(arguments.width * box.height() / box.width())
view.save_image(arguments.output, arguments.width, height)
