"""Picture of the placed slice"""

import argparse
import csv

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("cells_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

# Colour cells by region, macros and taps by kind
colours = {
    "die": 0x000000,
    "router_tile": 0xa0a0a0,
    "fakeram_256x64": 0x70a070,
    "tap": 0x606060,
    "west_end": 0x2060d0,
    "east_end": 0xd06020,
    "root": 0xd02020,
    "free": 0x202020,
}
strip_colours = [0x8040c0, 0x20a0a0]

# Read the cells into one layer per colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("navelwort_slice")
layers = {}
die_box = None
print(f"Reading {arguments.cells_file}")
with open(arguments.cells_file) as cells_file:
    for kind, label, x1, y1, x2, y2 in csv.reader(cells_file, delimiter="\t"):
        key = kind if kind != "cell" else label
        if key.startswith("strip_"):
            key = f"strip_{int(key.split('_')[1]) % 2}"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        box = db.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind == "die":
            die_box = box
            top.shapes(layers[key]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                      db.DPoint(box.left, box.top), box.p1], 0.4))
        else:
            top.shapes(layers[key]).insert(box)

# Draw macros as outlines and cells filled
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for number, key in enumerate(layers, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    colour = colours.get(key, strip_colours[int(key[-1])] if key.startswith("strip_") else 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5 if key in ("router_tile", "fakeram_256x64") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die_box.enlarged(2.0, 2.0))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
height = int(arguments.width * (die_box.height() + 4.0) / (die_box.width() + 4.0))
view.save_image(arguments.png_file, arguments.width, height)
print(f"Wrote {arguments.png_file}")
