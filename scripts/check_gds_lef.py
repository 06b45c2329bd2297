#!/usr/bin/env python3
"""A block's GDS against its LEF abstract.

The GDS's top cell must be the LEF's macro and its outline the LEF's; no shape on any layer may
lie past the outline, since the neighbours abut the block there; and no pin or obstruction of the
LEF may reach past the macro's size. Each layer past an edge is reported with the distance.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--tolerance", type=float, default=0.001, help="um, for the outline against the LEF")
parser.add_argument("--outline-layer", default="235/0", help="layer/datatype of the die area")
parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) that name the GDS layers in the report")
arguments = parser.parse_args()

# any shape this far past the outline counts; below it is rounding in the database units
EPSILON_UM = 0.0005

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
outline = (x0, y0, x0 + width, y0 + height)

names = {}
if arguments.layer_names:
    try:
        for properties in ElementTree.parse(arguments.layer_names).getroot().iter("properties"):
            label, source = properties.findtext("name"), properties.findtext("source")
            if label and source:
                names[source.split("@")[0]] = " ".join(label.split()[3:]) or label
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {arguments.layer_names}: {error}")
        sys.exit(1)


def past(box):
    """Distances in um that a box reaches past the west, south, east and north edges of the outline."""
    return (outline[0] - box[0], outline[1] - box[1], box[2] - outline[2], box[3] - outline[3])


EDGES = ("west", "south", "east", "north")
misses = []

# the LEF: each pin and obstruction rectangle within the macro's size, by layer
lef_past = {}
layer = None
rects = 0
for line in text.splitlines():
    match = re.match(r"\s+LAYER (\S+) ;", line)
    if match:
        layer = match.group(1)
        continue
    match = re.match(r"\s+RECT\s+(?:MASK \d+ )?(\S+) (\S+) (\S+) (\S+) ;", line)
    if match:
        rects += 1
        for edge, distance in zip(EDGES, past(tuple(map(float, match.groups())))):
            if distance > EPSILON_UM:
                key = (layer, edge)
                lef_past[key] = max(lef_past.get(key, 0.0), distance)
if rects == 0:
    print(f"FAIL {arguments.lef}: no RECT in the macro")
    sys.exit(1)
for (layer, edge), distance in sorted(lef_past.items()):
    misses.append(f"{arguments.lef}: {layer} reaches {1000 * distance:.0f} nm past the {edge} edge")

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
outline_layer, outline_datatype = map(int, arguments.outline_layer.split("/"))
index = layout.find_layer(outline_layer, outline_datatype)
box = layout.top_cell().dbbox_per_layer(index) if index is not None else db.DBox()
if box.empty():
    print(f"FAIL {arguments.gds}: no shape on the outline layer {arguments.outline_layer}")
    sys.exit(1)
shapes = layout.top_cell().dbbox()
print(f"gds {name}: outline ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
      f"LEF ({x0:.3f}, {y0:.3f}) to ({x0 + width:.3f}, {y0 + height:.3f}) um; all shapes ({shapes.left:.3f}, "
      f"{shapes.bottom:.3f}) to ({shapes.right:.3f}, {shapes.top:.3f}) um; {layout.cells()} cells")
for label, seen, wanted in (("left", box.left, x0), ("bottom", box.bottom, y0),
                            ("right", box.right, x0 + width), ("top", box.top, y0 + height)):
    if abs(seen - wanted) > arguments.tolerance:
        misses.append(f"{arguments.gds}: {label} edge at {seen:.3f} um, LEF at {wanted:.3f} um")

# the GDS: every layer's extent, through the whole hierarchy, within the outline
layers = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if (info.layer, info.datatype) == (outline_layer, outline_datatype):
        continue
    extent = layout.top_cell().dbbox_per_layer(layer_index)
    if extent.empty():
        continue
    layers += 1
    key = f"{info.layer}/{info.datatype}"
    label = f"{names[key]} ({key})" if key in names else key
    for edge, distance in zip(EDGES, past((extent.left, extent.bottom, extent.right, extent.top))):
        if distance > EPSILON_UM:
            misses.append(f"{arguments.gds}: layer {label} reaches {1000 * distance:.0f} nm past the {edge} edge")
if layers == 0:
    misses.append(f"{arguments.gds}: no shapes besides the outline")

for miss in misses:
    print(f"FAIL {miss}")
if misses:
    sys.exit(1)
print(f"read-back {name} gds: top cell and outline match {arguments.lef}; {layers} layers and {rects} LEF "
      f"rectangles lie within the outline")
