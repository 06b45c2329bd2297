# Feed points of the block's bumps for sign-off's drop analysis, printed as the [power]
# sources of signoff/fle.toml. Bumps sit on a 50 um grid from 25 um off the die's south-west
# corner, VDD where the row and column indices add up to an even number and VSS elsewhere.
# Each bump feeds its rail's M9 straps inside a 16 um square round it, so each strap of
# that rail in the square gets points spread along it within the square.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--first", type=float, default=25.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--points", type=int, default=3)
parser.add_argument("--layer", default="M9")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text).groups()]

# straps of each rail on the layer, as (x0, y0, x1, y1, width) in microns
straps = {"VDD": [], "VSS": []}
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
net = None
for line in special.splitlines():
    match = re.match(r"\s*- (\S+) ", line)
    if match:
        net = match.group(1)
        continue
    match = re.search(r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)" % arguments.layer, line)
    if match and net in straps:
        width, x0, y0, x1, y1 = (float(value) / units for value in match.groups())
        straps[net].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
for name, found in straps.items():
    if not found:
        raise SystemExit("no %s straps of %s in %s" % (arguments.layer, name, arguments.def_file))

# every bump whose pad lies on the die
sources = {"VDD": [], "VSS": []}
half = arguments.pad / 2
row = 0
y = die[1] + arguments.first
while y + half <= die[3] + 1e-6:
    column = 0
    x = die[0] + arguments.first
    while x + half <= die[2] + 1e-6:
        name = "VDD" if (row + column) % 2 == 0 else "VSS"
        fed = 0
        for x0, y0, x1, y1, width in straps[name]:
            # the part of the strap's centre line inside the bump's square
            low_x, high_x = max(x0, x - half), min(x1, x + half)
            low_y, high_y = max(y0, y - half), min(y1, y + half)
            if low_x > high_x or low_y > high_y:
                continue
            for point in range(arguments.points):
                share = (point + 0.5) / arguments.points
                sources[name].append((low_x + (high_x - low_x) * share, low_y + (high_y - low_y) * share))
            fed += 1
        if fed == 0:
            raise SystemExit("the %s bump at (%.1f, %.1f) meets no %s strap of its rail" % (name, x, y, arguments.layer))
        x += arguments.pitch
        column += 1
    y += arguments.pitch
    row += 1

for name in ("VDD", "VSS"):
    points = ", ".join('["%s", %.3f, %.3f]' % (arguments.layer, px, py) for px, py in sources[name])
    print("sources.%s = [%s]" % (name, points))
