import argparse
import os
import re
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# the layer map comes from the platform's technology file; its LEF paths would count from
# the DEF's folder, so they are replaced by absolute ones, or the signal vias are lost
technology = pya.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)

# the cells read from LEF are emptied and filled from the kit's GDS; the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(arguments.top).copy_tree(top)

allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in stream.each_cell():
    if cell.name == arguments.top or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"{cell.name} has no layout in the kit and stays empty")
    else:
        print(f"error: {cell.name} has no layout")
        errors += 1

# every via of the routed nets must be in the stream; a via that the reader could not find
# in the LEFs is dropped with only a warning. The router's patches (RECT) are not vias.
expected = {}
with open(arguments.def_file) as text:
    section = text.read().split("\nNETS ", 1)[-1].split("\nEND NETS", 1)[0]
for name in re.findall(r"\)\s+(?!(?:NEW|RECT|VIRTUAL|MASK)\b)([A-Za-z_][\w\[\]\.]*)", section):
    expected[name] = expected.get(name, 0) + 1
found = {}
for instance in stream.top_cell().each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        name = name[4:]
    if name in expected:
        found[name] = found.get(name, 0) + 1
lost = sum(expected.values()) - sum(found.values())
print(f"{stream.top_cell().child_instances()} instances, {sum(found.values())} of {sum(expected.values())} signal vias")
if lost:
    print(f"error: {lost} signal vias lost")
    errors += 1
if errors:
    sys.exit(1)
stream.write(arguments.output)
