"""Dickite-BPU GDS stream"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="bpu")
parser.add_argument("--allow-empty", default="fake.*")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeregfile_64x64.lef",
]
cell_gds = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]

# Load the kit's technology and layer map
# The kit's .lyt names its LEF relative to the folder of the DEF being read, so the LEF list is replaced by
# absolute paths here; a DEF read with the wrong LEF loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

# Read the DEF
print(f"stream_gds: reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# Drop the LEF abstracts and read the cells' layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"stream_gds: reading {path}")
    layout.read(os.path.join(platform, path))

# Copy the design's tree alone
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(args.top).copy_tree(layout.cell(args.top))

# Check every cell
# The kit ships no layout for the SRAM macros, so they stay empty and are judged by their LEF.
errors = 0
allowed = re.compile(args.allow_empty)
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays empty")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} cells without layout, nothing written")

stream.write(args.gds_file)
print(f"stream_gds: wrote {args.gds_file}")
