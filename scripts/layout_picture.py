#!/usr/bin/env python3
"""Floorplan picture of a routed level from its GDS, for the README and the run records."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

STANDARD_CELL = re.compile(r"^sg13g2_")
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")

# Picture layers: number, fill colour (None for an outline), frame colour
TOP_LOGIC = (1, 0x3f7fbf, 0x3f7fbf)
PARTITION_LOGIC = (2, 0xe08a2c, 0xe08a2c)
MEMORY = (3, 0x8c8c8c, 0x202020)
PARTITION_OUTLINE = (4, None, 0x202020)
DIE = (5, None, 0x202020)
DRAWING_ORDER = (TOP_LOGIC, PARTITION_LOGIC, MEMORY, PARTITION_OUTLINE, DIE)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", help="routed GDS, read only")
parser.add_argument("png", help="picture to write")
parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
args = parser.parse_args()

if not Path(args.gds).is_file():
    sys.exit(f"layout_picture: {args.gds} is missing")

source = db.Layout()
source.read(args.gds)
top = source.top_cell()

picture = db.Layout()
picture.dbu = source.dbu
layers = {spec: picture.layer(spec[0], 0) for spec in DRAWING_ORDER}


def placed_children(cell):
    """Every placed instance of a cell, arrays expanded, as (child cell, transformation)."""
    for instance in cell.each_inst():
        for transformation in instance.cell_inst.each_cplx_trans():
            yield source.cell(instance.cell_index), transformation


def is_macro(cell):
    return not STANDARD_CELL.match(cell.name) and not cell.name.startswith("VIA")


def draw_cell(cell, logic_layer):
    """Standard cells without filler as boxes, memories as outlines."""
    drawn = picture.create_cell(cell.name)
    logic = db.Region()
    for child, transformation in placed_children(cell):
        if STANDARD_CELL.match(child.name) and not FILLER.match(child.name):
            logic.insert(child.bbox().transformed(transformation))
        elif is_macro(child) and not any(STANDARD_CELL.match(inner.name) for inner, _ in placed_children(child)):
            drawn.shapes(layers[MEMORY]).insert(child.bbox().transformed(transformation))
    drawn.shapes(layers[logic_layer]).insert(logic)
    return drawn


# The level's own cells and memories
canvas = draw_cell(top, TOP_LOGIC)
canvas.shapes(layers[DIE]).insert(top.bbox())

# Hardened partitions
# A macro that holds standard cells is drawn once with its own logic and
# placed wherever the level places it.
partitions = {}
for child, transformation in placed_children(top):
    if not is_macro(child) or not any(STANDARD_CELL.match(inner.name) for inner, _ in placed_children(child)):
        continue
    if child.name not in partitions:
        partitions[child.name] = draw_cell(child, PARTITION_LOGIC)
    canvas.insert(db.CellInstArray(partitions[child.name].cell_index(), transformation))
    canvas.shapes(layers[PARTITION_OUTLINE]).insert(child.bbox().transformed(transformation))

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, fill, frame in DRAWING_ORDER:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.frame_color = frame
    if fill is None:
        node.transparent = True
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.select_cell(canvas.cell_index(), 0)
view.max_hier()
view.zoom_fit()
height = round(args.width * top.bbox().height() / top.bbox().width())
view.save_image(args.png, args.width, height)
print(f"layout_picture: wrote {args.png}, {args.width} x {height} pixels")
