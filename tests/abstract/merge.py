#!/usr/bin/env python3
# Block GDS and routed chip wires merged, with the wires held to their lines
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--chip-def", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--abstract-lef", required=True)
parser.add_argument("--block-gds", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--variant", choices=("nominal", "wider", "off-centre"), default="nominal")
parser.add_argument("--variant-line", type=int)
parser.add_argument("--change", type=float, default=0.02)
parser.add_argument("--merged", required=True)
parser.add_argument("--drc-input", required=True)
args = parser.parse_args()

METAL5 = (67, 0)
METAL5_PIN = (67, 2)


def fail(message):
    print(f"FAIL merge: {message}")
    sys.exit(1)


def um(value):
    return f"{value / 1000:.3f}"


settings = {}
with open(args.settings) as text:
    for row in text:
        match = re.match(r"\s*set\s+(reserved_\w+)\s+([-0-9.]+)\s*$", row)
        if match:
            settings[match.group(1)] = float(match.group(2))
if {"reserved_pitch", "reserved_offset", "reserved_width"} - settings.keys():
    fail(f"reserved track settings missing in {args.settings}")

# The LEF and DEF reader passes over a LEF file that is not there, and the
# wires then come out without width.
for path in (args.chip_def, args.tech_lef, args.abstract_lef, args.block_gds):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Chip wires and pins by net, from the router's DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder.
config.lef_files = [os.path.abspath(args.tech_lef), os.path.abspath(args.abstract_lef)]
config.read_lef_with_def = False
config.net_property_name = "net"
config.pin_property_name = "pin"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.routing_suffix = ""
config.pins_suffix = ".PIN"
config.special_routing_suffix = ".SPNET"
config.via_geometry_suffix = ".VIA"
chip = db.Layout()
try:
    chip.read(args.chip_def, options)
except RuntimeError as error:
    fail(f"{args.chip_def}: {str(error).splitlines()[0]}")
chip_top = chip.top_cell()
dbu_scale = round(chip.dbu * 1000)
if dbu_scale != 1:
    fail(f"chip database unit {chip.dbu} um, expected 0.001")

placement = None
with open(args.chip_def) as text:
    for row in text:
        match = re.match(rf"\s*-\s+(\S+)\s+{re.escape(args.block)}\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;", row)
        if match:
            placement = (int(match.group(3)), int(match.group(4)))
if placement is None:
    fail(f"no instance of {args.block} placed in R0 in {args.chip_def}")

wires = {}
layers = {}
for index in chip.layer_indexes():
    layers[chip.get_info(index).name] = index
for name, index in layers.items():
    if name.split(".")[0] not in ("Metal4", "Metal5") and not chip_top.shapes(index).is_empty():
        fail(f"chip wires on {name}")
for name in ("Metal4", "Metal4.VIA", "Via4", "Metal5.VIA"):
    if name in layers and not chip_top.shapes(layers[name]).is_empty():
        fail(f"chip wires leave Metal5 ({name})")
if "Metal5" not in layers:
    fail("no Metal5 wire in the chip DEF")
for shape in chip_top.shapes(layers["Metal5"]).each():
    net = shape.property("net")
    if net is None:
        fail("a Metal5 wire without a net")
    wires.setdefault(net, db.Region()).insert(shape.polygon)
pins = db.Region(chip_top.shapes(layers["Metal5.PIN"])) if "Metal5.PIN" in layers else db.Region()

# Block outline in the chip, from its GDS
block = db.Layout()
block.read(args.block_gds)
block_cell = block.cell(args.block)
if block_cell is None:
    fail(f"no cell {args.block} in {args.block_gds}")
die_box = None
with open(args.abstract_lef) as text:
    for row in text:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", row)
        if match:
            die_box = db.Box(0, 0, round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000))
if die_box is None:
    fail(f"no SIZE in {args.abstract_lef}")
outline = die_box.moved(*placement)

# Each net crosses the block on exactly its own reserved line, as wide as the
# reserved wire
pitch = round(settings["reserved_pitch"] * 1000)
offset = round(settings["reserved_offset"] * 1000)
half = round(settings["reserved_width"] * 500)
problems = []
lines = {}
for net, region in sorted(wires.items()):
    match = re.fullmatch(r"reserved_(\d+)", net)
    if not match:
        problems.append(f"{net}: not a net of a reserved line")
        continue
    line = int(match.group(1))
    centre = placement[1] + offset + line * pitch
    crossing = db.Box(outline.left, centre - half, outline.right, centre + half)
    inside = region.merged() & db.Region(outline)
    if not (inside ^ db.Region(crossing)).is_empty():
        boxes = [f"({um(p.bbox().left)} {um(p.bbox().bottom)}) ({um(p.bbox().right)} {um(p.bbox().top)})" for p in inside.each()]
        problems.append(f"{net}: inside the block {' '.join(boxes[:3]) or 'nothing'}, expected "
                        f"({um(crossing.left)} {um(crossing.bottom)}) ({um(crossing.right)} {um(crossing.top)})")
        continue
    lines[line] = net
if problems:
    for problem in problems[:10]:
        print(f"  {problem}")
    fail(f"{len(problems)} of {len(wires)} nets do not cross the block on their reserved line")
if not lines:
    fail("no net routed")
print(f"merge: {len(lines)} nets cross the block on their reserved lines, {um(2 * half)} um wide, "
      f"lines {min(lines)} to {max(lines)}")

# Variant: one wire drawn wider or moved off its centre line
chip_wires = db.Region()
for net, region in wires.items():
    chip_wires += region
if args.variant != "nominal":
    if args.variant_line not in lines:
        fail(f"variant line {args.variant_line} has no net")
    change = round(args.change * 1000)
    net = lines[args.variant_line]
    original = wires[net]
    if args.variant == "wider":
        changed = original.sized(0, change // 2, 2)
    else:
        changed = original.moved(0, change)
    chip_wires = chip_wires - original + changed
    print(f"merge: {args.variant} variant, {net} changed by {um(change)} um")

# Merged layout: the block's GDS placed as the chip places it, with the chip's
# wires and pins in a top cell of their own
merged = db.Layout()
merged.dbu = block.dbu
if round(block.dbu * 1000) != 1:
    fail(f"block database unit {block.dbu} um, expected 0.001")
block_copy = merged.create_cell(args.block)
block_copy.copy_tree(block_cell)
top = merged.create_cell("chip")
top.insert(db.CellInstArray(block_copy.cell_index(), db.Trans(*placement)))
metal5 = merged.layer(*METAL5)
metal5_pin = merged.layer(*METAL5_PIN)
top.shapes(metal5).insert(chip_wires)
top.shapes(metal5).insert(pins)
top.shapes(metal5_pin).insert(pins)
merged.write(args.merged)

# DRC input: the merged layout's Metal5 drawing, flat, over the whole block
drc = db.Layout()
drc.dbu = merged.dbu
drc_top = drc.create_cell("chip")
drc_metal5 = drc.layer(*METAL5)
drc_top.shapes(drc_metal5).insert(db.Region(top.begin_shapes_rec(metal5)))
block_metal5 = db.Region(block_cell.begin_shapes_rec(block.layer(*METAL5)))
if block_metal5.is_empty():
    fail(f"no Metal5 drawing in {args.block_gds}")
drc.write(args.drc_input)
print(f"merge: {args.merged} and {args.drc_input}, {block_metal5.count()} block Metal5 shapes and "
      f"{chip_wires.count()} chip wire shapes")
