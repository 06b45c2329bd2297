#!/usr/bin/env python3
"""A damaged copy of a GDS for a negative case: one box added to the top cell on a given layer."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--layer", required=True, help="layer/datatype")
parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um")
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"FAIL {arguments.gds}: {error}")
    sys.exit(1)
layer, datatype = map(int, arguments.layer.split("/"))
layout.top_cell().shapes(layout.layer(layer, datatype)).insert(db.DBox(*arguments.box))
layout.write(arguments.out)
print(f"{arguments.out}: {arguments.gds} with a box on {arguments.layer} at {arguments.box}")
