#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="A block's GDS against its LEF abstract: top cell name and outline")
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--tolerance", type=float, default=0.001, help="um")
parser.add_argument("--outline-layer", default="235/0", help="layer/datatype of the die area")
arguments = parser.parse_args()

text = open(arguments.lef).read()
macros = re.findall(r"^MACRO (\S+)\s*$", text, re.M)
if len(macros) != 1:
    print(f"FAIL {arguments.lef}: {len(macros)} macros, one expected")
    sys.exit(1)
name = macros[0]
size = re.search(rf"^MACRO {re.escape(name)}\s*$.*?^\s+SIZE (\S+) BY (\S+) ;", text, re.M | re.S)
origin = re.search(rf"^MACRO {re.escape(name)}\s*$.*?^\s+ORIGIN (\S+) (\S+) ;", text, re.M | re.S)
if not size:
    print(f"FAIL {arguments.lef}: no SIZE for {name}")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))
x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"FAIL {arguments.gds}: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    print(f"FAIL {arguments.gds}: top cells {tops}, LEF macro {name}")
    sys.exit(1)
layer, datatype = map(int, arguments.outline_layer.split("/"))
index = layout.find_layer(layer, datatype)
box = layout.top_cell().dbbox_per_layer(index) if index is not None else db.DBox()
if box.empty():
    print(f"FAIL {arguments.gds}: no shape on the outline layer {arguments.outline_layer}")
    sys.exit(1)
shapes = layout.top_cell().dbbox()
print(f"gds {name}: outline ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"LEF ({x0:.3f}, {y0:.3f}) to ({x0 + width:.3f}, {y0 + height:.3f}) um; all shapes ({shapes.left:.3f}, "
      f"{shapes.bottom:.3f}) to ({shapes.right:.3f}, {shapes.top:.3f}) um; {layout.cells()} cells")
misses = [(label, seen, wanted) for label, seen, wanted in
          (("left", box.left, x0), ("bottom", box.bottom, y0), ("right", box.right, x0 + width), ("top", box.top, y0 + height))
          if abs(seen - wanted) > arguments.tolerance]
for label, seen, wanted in misses:
    print(f"FAIL {arguments.gds}: {label} edge at {seen:.3f} um, LEF at {wanted:.3f} um")
if misses:
    sys.exit(1)
print(f"read-back {name} gds: top cell and outline match {arguments.lef}")
