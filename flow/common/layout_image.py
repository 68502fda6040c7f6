"""Layout picture of a placed or routed block, from its DEF or from its GDS"""

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the DEF, or with --gds the GDS")
parser.add_argument("png_file")
parser.add_argument("--size", type=int, default=800)
parser.add_argument("--routed", action="store_true", help="draw the signal wires on M2 to M4 too")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro in the DEF")
parser.add_argument("--width", type=int, help="picture width, with --height, for a block that is not square")
parser.add_argument("--height", type=int)
parser.add_argument("--gds", action="store_true", help="read a GDS, whose hardened blocks then show their own layout")
arguments = parser.parse_args()

# Read the DEF with the kit's technology and cell LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
config = db.LEFDEFReaderConfiguration()
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + arguments.lef
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = config
print(f"Reading {arguments.def_file}")

# Draw cell outlines, the M5 and M6 wires and the pins
colours = {"OUTLINE": 0xa8a8a8, "M5": 0x3070d0, "M6": 0xd09020, "M7": 0x808080, "M4.PIN": 0xd02020, "M5.PIN": 0xd02020}
patterns = {"OUTLINE": 1}

# Draw the lower routing layers stippled, so that the straps above stay visible
if arguments.routed:
    colours.update({"M2": 0x40a040, "M3": 0x9050c0, "M4": 0x30b0b0})
    patterns.update({"M2": 5, "M3": 5, "M4": 5, "M5": 2, "M6": 2, "M7": 2})

view = lay.LayoutView()
if arguments.gds:
    # A GDS carries layer numbers only: name them from the layer map of the kit's technology file, read at run
    # time, and draw the die area as the outline
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as tech:
        layer_map = re.findall(r"([A-Za-z0-9]+(?:\.[A-Z]+)?) : (\d+)/(\d+)", tech.read())
    if not layer_map:
        raise SystemExit("layout_image: no layer map in the kit's technology file")
    view.load_layout(arguments.def_file, True)
    names = {(int(layer), int(datatype)): name for name, layer, datatype in layer_map}
    names = {key: ("OUTLINE" if name == "DIEAREA" else name) for key, name in names.items()}
else:
    view.load_layout(arguments.def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
if not arguments.gds:
    names = {(info.layer, info.datatype): info.name for info in layout.layer_infos()}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = names.get((properties.source_layer, properties.source_datatype), "")
    if name in colours:
        properties.visible = True
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = patterns.get(name, 0)
    else:
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(arguments.png_file, arguments.width or arguments.size, arguments.height or arguments.size)
print(f"Wrote {arguments.png_file}")
