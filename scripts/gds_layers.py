import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layer_map", help="the platform's KLayout technology file, for the layer numbers")
parser.add_argument("output")
parser.add_argument("--top", default="situla_rob")
parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9")
args = parser.parse_args()

# LAYER NUMBERS
numbers = dict(re.findall(r"'(M\d) : (\d+/\d+)'", open(args.layer_map).read()))
missing = [name for name in args.layers.split() if name not in numbers]
if missing:
    sys.exit(f"gds_layers: no layer number for {' '.join(missing)} in {args.layer_map}")

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_layers: no cell {args.top} in {args.gds}")

# EXTENT OF EACH LAYER
# The bounding box of every shape on the layer, the cells' own included.
with open(args.output, "w") as out:
    for name in args.layers.split():
        layer, datatype = (int(value) for value in numbers[name].split("/"))
        index = layout.find_layer(layer, datatype)
        box = top.dbbox_per_layer(index) if index is not None else db.DBox()
        if box.empty():
            out.write(f"{name}\t-\n")
            print(f"gds_layers: {name} ({layer}/{datatype}) has no shapes")
            continue
        out.write(f"{name}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\n")
        print(f"gds_layers: {name} ({layer}/{datatype}) from {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f}")
