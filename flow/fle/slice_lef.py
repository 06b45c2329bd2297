# The slice's abstract blocks each routing layer over the whole slice, pins included, so the
# router finds no way into them. This copy cuts each layer's obstruction back from every
# signal pin on it by a halo, from the pin out past the slice's edge.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--halo", type=float, default=0.1)
arguments = parser.parse_args()

text = open(arguments.lef).read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
height = float(size.group(2))

# a window around each signal pin, reaching beyond the edge it lies on
windows = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if "USE SIGNAL" not in body:
        continue
    layer = None
    for line in body.splitlines():
        match = re.match(r"\s+LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match:
            x0, y0, x1, y1 = map(float, match.groups())
            if y0 <= 0.0:
                y0 = -1.0
            if y1 >= height:
                y1 = height + 1.0
            halo = arguments.halo
            windows.setdefault(layer, []).append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))

# each obstruction less the windows on its layer, as columns of rectangles
start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
lines = []
layer = None
for line in text[start:end].splitlines()[2:]:
    match = re.match(r"\s+LAYER (\S+) ;", line)
    if match:
        layer = match.group(1)
        lines.append(line)
        continue
    match = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
    if not match:
        lines.append(line)
        continue
    rx0, ry0, rx1, ry1 = map(float, match.groups())
    cuts = [w for w in windows.get(layer, []) if w[0] < rx1 and w[2] > rx0 and w[1] < ry1 and w[3] > ry0]
    edges = {rx0, rx1}
    for w in cuts:
        edges.add(min(max(w[0], rx0), rx1))
        edges.add(min(max(w[2], rx0), rx1))
    edges = sorted(edges)
    for left, right in zip(edges, edges[1:]):
        covered = sorted((max(w[1], ry0), min(w[3], ry1)) for w in cuts if w[0] < right and w[2] > left)
        y = ry0
        for bottom, top in covered:
            if bottom > y:
                lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (left, y, right, bottom))
            y = max(y, top)
        if y < ry1:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % (left, y, right, ry1))

with open(arguments.out, "w") as out:
    out.write(text[:start] + "\n  OBS\n" + "\n".join(lines) + text[end:])
