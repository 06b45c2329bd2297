#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

# the key bus faces the parser on the south edge, the result bus the action stage on the north
EDGES = {"key_": "south", "res_": "north"}
WEST = (("clock", ("clk",)), ("reset", ("rst_n",)), ("test", ("scan_in", "scan_out", "scan_en", "test_mode")),
        ("TAP", ("tck", "tms", "tdi", "tdo", "trst_n")))

# DEF orientations as (x, y) -> (x', y')
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def read_def(path, slice_master):
    units = None
    die = None
    slices = []
    pins = []
    section = None
    entry = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1] == "DISTANCE":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == slice_master:
                at = words.index("(")
                slices.append((int(words[at + 1]), words[1].replace("\\", "")))
            elif section == "PINS":
                if words[0] == "-":
                    entry = {"name": words[1], "layer": None, "rect": None, "at": None, "orient": "N",
                             "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "",
                             "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
                    pins.append(entry)
                elif entry is not None and "LAYER" in words and entry["layer"] is None:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    entry["layer"] = words[at + 1]
                    entry["rect"] = numbers[:4]
                elif entry is not None and ("PLACED" in words or "FIXED" in words):
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    entry["at"] = (int(words[at + 2]), int(words[at + 3]))
                    entry["orient"] = words[at + 5]
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return units, die, sorted(slices), pins


def shape(pin):
    if pin["at"] is None or pin["rect"] is None:
        raise ValueError(f"pin {pin['name']} is not placed")
    x0, y0, x1, y1 = pin["rect"]
    turn = ORIENT[pin["orient"]]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [pin["at"][0] + x for x, _ in corners]
    ys = [pin["at"][1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def edge(box, die):
    for name, hit in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                      ("south", box[1] <= die[1]), ("north", box[3] >= die[3])):
        if hit:
            return name
    return "inside"


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description="Pin orders of the block's edges from its final DEF")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--out", required=True, help="folder for pins_south.txt, pins_north.txt and pins_west.txt")
    parser.add_argument("--slice-master", default="fle_slice")
    arguments = parser.parse_args()

    try:
        units, die, slices, pins = read_def(arguments.def_file, arguments.slice_master)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL pin orders: {error}")
        return 1
    if not slices:
        print(f"FAIL pin orders: no {arguments.slice_master} in {arguments.def_file}")
        return 1
    signals = [pin for pin in pins if pin["use"] == "SIGNAL"]
    widths = collections.Counter(bus(pin["name"])[0] for pin in signals)
    starts = [x for x, _ in slices] + [die[2]]

    misses = []
    rows = collections.defaultdict(list)
    for pin in signals:
        try:
            box = shape(pin)
        except ValueError as error:
            misses.append(str(error))
            continue
        base, bit = bus(pin["name"])
        side = next((side for prefix, side in EDGES.items() if base.startswith(prefix)), "west")
        seen = edge(box, die)
        if seen != side:
            misses.append(f"{pin['name']} is on the {seen} edge, not the {side}")
            continue
        row = {"port": pin["name"], "direction": pin["direction"].lower(), "layer": pin["layer"],
               "x": (box[0] + box[2]) / 2 / units, "y": (box[1] + box[3]) / 2 / units,
               "width": ((box[2] - box[0]) if side != "west" else (box[3] - box[1])) / units}
        if side == "west":
            row["group"] = next((group for group, names in WEST if base in names), "other")
        else:
            per_slice = widths[base] // len(slices)
            index = (bit if bit is not None else 0) // max(per_slice, 1)
            row["slice"] = index
            if not starts[index] <= box[0] or not box[2] <= starts[index + 1]:
                misses.append(f"{pin['name']} at x = {row['x']:.3f} um lies outside slice {index}")
        rows[side].append(row)
    for row in rows["west"]:
        if row["group"] == "other":
            misses.append(f"{row['port']} on the west edge is no clock, reset, test or TAP pin")
    for miss in misses[:40]:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL pin orders: {len(misses)} pins out of place in {arguments.def_file}")
        return 1

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f"# from {arguments.def_file}, written by scripts/pin_orders.py; positions are pin centres in um from the block's south-west corner"
    for side, neighbour in (("south", "parser"), ("north", "action stage")):
        ordered = sorted(rows[side], key=lambda row: row["x"])
        lines = [source, f"# {side} edge, facing the {neighbour}, west to east",
                 "# order port slice direction x y layer width"]
        lines += [f"{order} {row['port']} {row['slice']} {row['direction']} {row['x']:.3f} {row['y']:.3f} "
                  f"{row['layer']} {row['width']:.3f}" for order, row in enumerate(ordered)]
        (out / f"pins_{side}.txt").write_text("\n".join(lines) + "\n")
    ordered = sorted(rows["west"], key=lambda row: row["y"])
    lines = [source, "# west edge, clock, reset, test and TAP pins, south to north", "# order port group direction x y layer width"]
    lines += [f"{order} {row['port']} {row['group']} {row['direction']} {row['x']:.3f} {row['y']:.3f} "
              f"{row['layer']} {row['width']:.3f}" for order, row in enumerate(ordered)]
    (out / "pins_west.txt").write_text("\n".join(lines) + "\n")

    # pitch and layers of each edge
    for side in ("south", "north", "west"):
        along = "x" if side != "west" else "y"
        layers = collections.Counter(row["layer"] for row in rows[side])
        for layer in sorted(layers):
            positions = sorted(row[along] for row in rows[side] if row["layer"] == layer)
            gaps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
            common = collections.Counter(gaps).most_common(1)[0][0] if gaps else 0.0
            width = sorted({row["width"] for row in rows[side] if row["layer"] == layer})
            print(f"pins {side}: {layers[layer]} on {layer}, width {', '.join(f'{w:.3f}' for w in width)} um, "
                  f"pitch {min(gaps) if gaps else 0.0:.3f} um at least and {common:.3f} um most often, "
                  f"from {positions[0]:.3f} to {positions[-1]:.3f} um")
        if side != "west":
            for index, (start, name) in enumerate(slices):
                own = [row["x"] for row in rows[side] if row["slice"] == index]
                print(f"pins {side} slice {index} ({name}, from x = {start / units:.3f} um): {len(own)} pins "
                      f"from {min(own):.3f} to {max(own):.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
