"""GDS stream of a routed block"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro in the DEF")
parser.add_argument("--layout", action="append", default=[], help="GDS of a hardened block in the DEF")
parser.add_argument("--empty", action="append", default=[], help="macro that the kit ships without a layout")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Take the layer map and reader options from the kit's technology file at run time.
# Its LEF path counts from the DEF's folder, so the LEFs are named here in full,
# or the routing vias that the technology LEF defines would be dropped with only a warning.
print(f"Stream: reading {arguments.def_file} with {tech_file}")
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.top).cell_index()

# Empty the cell frames that the DEF made, keeping the vias, and fill them from the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    print(f"Stream: merging {path}")
    layout.read(path)

# Take each hardened block whole from its own layout. Its copies of the library cells are the same cells,
# so each cell that it brings replaces the one of that name.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in arguments.layout:
    print(f"Stream: merging block {path}")
    layout.read(path, block_options)

# Copy the block's tree alone, which leaves out the library cells it does not use
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(arguments.top)
top.copy_tree(layout.cell(top_index))

# Check that every cell has a layout
faults = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name in arguments.empty:
        print(f"Stream: cell {cell.name} is left empty, since the kit ships no layout of it")
    elif cell.is_empty():
        print(f"Stream: cell {cell.name} has no layout")
        faults += 1

# Check that every via that the DEF takes from the technology LEF is drawn
with open(tech_lef) as channel:
    lef_vias = set(re.findall(r"^VIA (\S+)", channel.read(), re.MULTILINE))
with open(arguments.def_file) as channel:
    def_text = channel.read()
used = {name for name in lef_vias if re.search(rf"\s{re.escape(name)}\b", def_text)}
drawn = {cell.name for cell in output.each_cell() if not cell.is_empty()}
for name in sorted(used):
    if f"VIA_{name}" not in drawn:
        print(f"Stream: technology via {name} is used in the DEF but missing from the layout")
        faults += 1

# Count the cuts on each via layer of the routing
counts = {}
for index in output.layer_indexes():
    info = output.get_info(index)
    if re.fullmatch(r"V[1-9]", info.name or ""):
        counts[info.name] = sum(1 for _ in top.begin_shapes_rec(index))
print("Stream: cuts " + ", ".join(f"{name} {counts[name]}" for name in sorted(counts)))
for name in ("V1", "V2", "V3", "V4", "V5"):
    if counts.get(name, 0) == 0:
        print(f"Stream: no cuts on {name}")
        faults += 1

if faults:
    print(f"Stream: {faults} faults, no GDS written")
    sys.exit(1)
output.write(arguments.gds_file)
print(f"Stream: wrote {arguments.gds_file} with {output.cells()} cells")
