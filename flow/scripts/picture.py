import argparse
import re

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
parser.add_argument("--def", dest="def_file", help="marks the spare groups found in this DEF")
parser.add_argument("--change", help="marks in red the spare cells that this change file uses")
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


def mark_squares(layer, colour, size, centres):
    """Squares of the given size at the centres, on a layer of their own in one colour."""
    layout = view.cellview(0).layout()
    index = layout.layer(layer, 0)
    for x, y in centres:
        layout.top_cell().shapes(index).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


# each spare group as a black square of 5 um, since its cells are too small to see
if arguments.def_file:
    with open(arguments.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = {}
    cells = {}
    for cell, name, x, y in re.findall(r"- ((spare_g\d+)_\S+) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text):
        groups.setdefault(name, []).append((int(x) / units, int(y) / units))
        cells[cell] = (int(x) / units, int(y) / units)
    if not groups:
        raise SystemExit(f"no spare cells in {arguments.def_file}")
    centres = []
    for points in groups.values():
        centres.append((sum(point[0] for point in points) / len(points),
                        sum(point[1] for point in points) / len(points)))
    mark_squares(255, 0x000000, 5.0, centres)
    print(f"picture: {len(groups)} spare groups marked")

    # the spare cells that a change uses, each as a red square of 2.5 um at its own place
    if arguments.change:
        with open(arguments.change) as stream:
            used = sorted(set(re.findall(r"\b(spare_g\d+_[a-z0-9]+_\d+)\b", stream.read())))
        missing = [cell for cell in used if cell not in cells]
        if not used or missing:
            raise SystemExit(f"spare cells of {arguments.change} not in {arguments.def_file}: {missing or 'none named'}")
        mark_squares(254, 0xff0000, 2.5, [cells[cell] for cell in used])
        print(f"picture: {len(used)} spare cells of {arguments.change} marked in red")

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = round(arguments.width * box.height() / box.width())
view.save_image(arguments.output, arguments.width, height)
