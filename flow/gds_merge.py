#!/usr/bin/env python3
# GDS of the routed block: the DEF's wiring with the kit's cell and SRAM layouts
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Every cell that the DEF places is taken from the layouts, never drawn from
# its LEF, so a cell without a layout shows up as an empty cell below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.map_file = args.map
config.read_lef_with_def = False
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

# Only the top and what it uses are written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and not re.match(args.allow_empty, layout.cell(index).name))
if empty:
    sys.exit("gds merge: cells without layout: " + " ".join(empty))

layout.write(args.out)
print(f"gds merge: {args.out}, {len(list(top.called_cells()))} cells below {args.top}")
