#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Box classes of flow/layout_boxes.tcl, in drawing order
CLASSES = [
    ("core", "#f4f4f4"),
    ("tap", "#d0d0d0"),
    ("logic", "#7fa7d9"),
    ("buffer", "#b7d97f"),
    ("flop", "#d9534f"),
    ("gate", "#f0ad4e"),
    ("macro", "#5b5b8f"),
    ("spare", "#d020d0"),
    ("pin", "#000000"),
]

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("out")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("situla_rob")
layers = {}
for number, (name, _) in enumerate(CLASSES):
    layers[name] = layout.layer(db.LayerInfo(number + 1, 0, name))

count = 0
with open(args.boxes) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(db.DBox(x0, y0, x1, y1))
        count += 1
if count == 0:
    sys.exit(f"layout_picture: no boxes in {args.boxes}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, colour) in enumerate(CLASSES):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
bbox = top.dbbox()
height = max(1, int(args.width * bbox.height() / bbox.width()))
view.save_image(args.out, args.width, height)
print(f"layout_picture: wrote {args.out} ({args.width} x {height}, {count} boxes)")
