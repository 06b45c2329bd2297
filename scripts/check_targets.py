#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# Slice utilization is 53%. The placed design may sit 3 points either side: repair and
# the scan swap add cells after the floorplan, and the core is sized from synthesis.
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03

# rows shorter than this beside a macro get no tap cells
MIN_CHANNEL_UM = 14.0
MAX_TOP_CHANNEL_UM = 12.0
ABUTTED_UM = 0.3

# the slice's clock pin sits at the middle of its south edge, its scan and BIST pins at
# the west end (quarter) of its north edge
CLOCK_PIN_MIDDLE_UM = 5.0
NORTH_WEST_SHARE = 0.25

MAX_CHAIN = 1000
CHAIN_SPREAD = 0.02

LEVELS = {
    "slice": {
        "layers": ("M2", "M6"),
        "sides": [
            (["key_*", "cfg_*"], "south"),
            (["res_*"], "north"),
            (["clk"], "south middle"),
            (["scan_*", "test_mode", "mbist_*"], "north west"),
        ],
    },
    "top": {
        "layers": ("M2", "M7"),
        "sides": [
            (["key_*"], "south"),
            (["res_*"], "north"),
            (["clk", "rst_n", "scan_*", "test_mode", "tck", "tms", "tdi", "tdo", "trst_n"], "west"),
        ],
    },
}

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.IGNORECASE)


class Unreadable(Exception):
    pass


failures = 0


def report(passed, item, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")


def note(item, text):
    print(f"N/A   {item}: {text}")


def matcher(patterns):
    expression = "|".join(re.escape(p).replace(r"\*", ".*") for p in patterns)
    return re.compile(f"^(?:{expression})$")


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"{what} {path!r} does not exist")
    with open(path, errors="replace") as handle:
        return handle.read()


# lef

def read_lefs(paths):
    masters = {}
    routing = []
    sites = {}
    for path in paths:
        text = read_text(path, "LEF")
        lines = text.splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "SITE":
                name = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    site_words = lines[index].replace(";", " ").split()
                    if site_words[:1] == ["SIZE"]:
                        sites[name] = (float(site_words[1]), float(site_words[3]))
                    index += 1
            elif len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    layer_words = lines[index].replace(";", " ").split()
                    if layer_words[:2] == ["TYPE", "ROUTING"] and name not in routing:
                        routing.append(name)
                    index += 1
            elif len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                master = {"size": None, "class": "", "pins": {}}
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    entry = lines[index].replace(";", " ").split()
                    if entry[:1] == ["SIZE"]:
                        master["size"] = (float(entry[1]), float(entry[3]))
                    elif entry[:1] == ["CLASS"]:
                        master["class"] = entry[1]
                    elif entry[:1] == ["PIN"]:
                        pin = {"direction": "", "use": "SIGNAL", "rects": []}
                        pin_name = entry[1]
                        index += 1
                        while index < len(lines) and lines[index].split()[:2] != ["END", pin_name]:
                            pin_words = lines[index].replace(";", " ").split()
                            if pin_words[:1] == ["DIRECTION"]:
                                pin["direction"] = pin_words[1]
                            elif pin_words[:1] == ["USE"]:
                                pin["use"] = pin_words[1]
                            elif pin_words[:1] == ["RECT"]:
                                pin["rects"].append(tuple(float(v) for v in pin_words[1:5]))
                            index += 1
                        master["pins"][pin_name] = pin
                    index += 1
                masters[name] = master
            index += 1
    return masters, routing, sites


# def

def statements(body):
    return [s.strip() for s in body.split(";") if s.strip()]


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        raise Unreadable(f"the DEF has no {name} section")
    return found.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path, "DEF")
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable("the DEF gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise Unreadable("the DEF has no DIEAREA")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))

    rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))
    if not rows:
        raise Unreadable("the DEF has no ROW statements")
    design["rows"] = rows

    components = {}
    for entry in statements(section(text, "COMPONENTS")):
        words = entry.lstrip("-").split()
        if len(words) < 2:
            continue
        component = {"master": words[1], "location": None, "orient": None, "halo": None}
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if placed:
            component["location"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
            component["orient"] = placed.group(3)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
        if halo:
            component["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[unescape(words[0])] = component
    design["components"] = components

    pins = {}
    for entry in statements(section(text, "PINS")):
        words = entry.lstrip("-").split()
        if not words:
            continue
        pin = {"net": None, "direction": "", "use": "SIGNAL", "layer": None, "location": None}
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        if net:
            pin["net"] = unescape(net.group(1))
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        if direction:
            pin["direction"] = direction.group(1)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed:
            pin["location"] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        pins[unescape(words[0])] = pin
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for entry in statements(section(text, "NETS")):
        words = entry.lstrip("-").split()
        if not words:
            continue
        head = entry.split("+", 1)[0]
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(words[0])] = connections
        for layer in re.findall(r"(?:ROUTED|FIXED|NEW)\s+(\S+)", entry.split("+", 1)[1] if "+" in entry else ""):
            wire_layers.add(layer)
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in read_text(path, "flow settings").splitlines():
            line = line.split("#", 1)[0].strip()
            found = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*)$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip().strip('"')
    return settings


# geometry

def component_box(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None or component["location"] is None:
        return None
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def pin_side_after_orient(master, orient):
    """Which edge the master's signal pins end up on, by the mean of their shapes."""
    width, height = master["size"]
    xs = []
    ys = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            xs.append((x1 + x2) / 2)
            ys.append((y1 + y2) / 2)
    if not xs:
        return None
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    if orient in ("FN", "MY"):
        x = width - x
    elif orient in ("FS", "MX"):
        y = height - y
    elif orient in ("S", "R180"):
        x, y = width - x, height - y
    elif orient not in ("N", "R0"):
        return "rotated"
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# checks

def check_utilization(level, design, masters):
    if level != "slice":
        note("utilization", "the plan sets no utilization at the top")
        return
    rows = design["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[5] for r in rows), max(r[2] for r in rows) + design["site_height"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    missing = set()
    for component in design["components"].values():
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        area += master["size"][0] * master["size"][1]
    if missing:
        report(False, "utilization", f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return
    share = area / core_area
    text = (f"{100 * share:.1f}% of the {core_area:.0f} um2 core ({area:.0f} um2 of cells and macros), "
            f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")
    report(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization", text)


def macros_of(design, masters):
    found = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK":
            found[name] = component
    return found


def check_keepouts(level, design, masters, settings):
    macros = macros_of(design, masters)
    if not macros:
        report(False, "keep-outs", "the DEF holds no macro")
        return
    default = None
    if "MACRO_PLACE_HALO" in settings:
        values = [float(v) for v in settings["MACRO_PLACE_HALO"].split()]
        if len(values) == 1:
            values *= 2
        default = (values[0], values[1], values[0], values[1])
    boxes = {}
    unset = []
    for name, component in macros.items():
        box = component_box(component, masters)
        if box is None:
            report(False, "keep-outs", f"macro {name} is not placed")
            return
        halo = component["halo"] or default
        if halo is None:
            unset.append(name)
            halo = (0.0, 0.0, 0.0, 0.0)
        boxes[name] = (box, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    if unset and level == "slice":
        report(False, "keep-outs", f"{len(unset)} macros have no halo in the DEF and MACRO_PLACE_HALO is not set, such as {unset[0]}")
        return
    intruders = []
    for name, component in design["components"].items():
        if name in macros or PHYSICAL_ONLY.match(component["master"]):
            continue
        box = component_box(component, masters)
        if box is None:
            continue
        for macro, (body, keepout) in boxes.items():
            if overlap(box, keepout):
                intruders.append((name, macro))
                break
    if intruders:
        name, macro = intruders[0]
        report(False, "keep-outs", f"{len(intruders)} cells lie inside a macro or its keep-out, such as {name} at {macro}")
    else:
        report(True, "keep-outs", f"no cell inside any of the {len(macros)} macros or their keep-outs")


def macro_gaps(design, masters):
    """Row gap on the west and the east side of each macro, to its neighbour or the core edge."""
    macros = macros_of(design, masters)
    boxes = sorted((component_box(c, masters), n) for n, c in macros.items() if component_box(c, masters))
    if not boxes:
        return []
    core_west = min(r[1] for r in design["rows"])
    core_east = max(r[1] + r[3] * r[5] for r in design["rows"])
    gaps = []
    for box, name in boxes:
        beside = [b for b, n in boxes if n != name and b[1] < box[3] and box[1] < b[3]]
        west = [box[0] - b[2] for b in beside if b[2] <= box[0] + ABUTTED_UM]
        east = [b[0] - box[2] for b in beside if b[0] >= box[2] - ABUTTED_UM]
        gaps.append((min(west) if west else box[0] - core_west, name, "west"))
        gaps.append((min(east) if east else core_east - box[2], name, "east"))
    return gaps


def check_channels(level, design, masters):
    macros = macros_of(design, masters)
    boxes = sorted((component_box(c, masters), n) for n, c in macros.items() if component_box(c, masters))
    if not boxes:
        report(False, "channels", "no placed macro to measure")
        return
    gaps = macro_gaps(design, masters)
    if level == "slice":
        narrow = [g for g in gaps if ABUTTED_UM < g[0] < MIN_CHANNEL_UM]
        if narrow:
            gap, name, side = min(narrow)
            report(False, "channels", f"{len(narrow)} row gaps beside macros are between {ABUTTED_UM} and {MIN_CHANNEL_UM} um, so get no taps, such as {gap:.2f} um {side} of {name}")
        else:
            widths = sorted({round(g[0], 2) for g in gaps if g[0] > ABUTTED_UM})
            report(True, "channels", f"every row gap beside a macro is abutted or at least {MIN_CHANNEL_UM} um ({', '.join(f'{w}' for w in widths)} um)")
    else:
        rows = {round(b[1], 3) for b, n in boxes}
        between = [(boxes[i + 1][0][0] - boxes[i][0][2], boxes[i][1]) for i in range(len(boxes) - 1)]
        wide = [g for g in between if g[0] > MAX_TOP_CHANNEL_UM]
        if len(rows) != 1:
            report(False, "channels", f"the slices stand at {len(rows)} heights, not in one row")
        elif wide:
            gap, name = max(wide)
            report(False, "channels", f"{len(wide)} channels between slices are over {MAX_TOP_CHANNEL_UM} um, such as {gap:.2f} um east of {name}")
        else:
            widths = sorted({round(g[0], 2) for g in between})
            report(True, "channels", f"{len(boxes)} slices in one row, channels of {', '.join(f'{w}' for w in widths)} um (at most {MAX_TOP_CHANNEL_UM})")


def check_orientation(design, masters):
    sram = {n: c for n, c in macros_of(design, masters).items() if c["master"].startswith("fakeram")}
    if not sram:
        note("orientation", "no SRAM macro at this level")
        return
    gaps = {(name, side): gap for gap, name, side in macro_gaps(design, masters)}
    wrong = []
    orients = set()
    for name, component in sram.items():
        side = pin_side_after_orient(masters[component["master"]], component["orient"])
        orients.add(component["orient"])
        if side not in ("west", "east") or gaps.get((name, side), 0.0) < MIN_CHANNEL_UM:
            wrong.append((name, component["orient"], side))
    if wrong:
        name, orient, side = wrong[0]
        report(False, "orientation", f"{len(wrong)} SRAMs do not face a logic channel, such as {name} ({orient}, pins {side})")
    else:
        report(True, "orientation", f"all {len(sram)} SRAMs face their pins into a logic channel ({', '.join(sorted(orients))})")


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side, distances[side]


def check_pins(level, design):
    die = design["die"]
    width = die[2] - die[0]
    for patterns, wanted in LEVELS[level]["sides"]:
        match = matcher(patterns)
        names = sorted(n for n in design["pins"] if match.match(n))
        label = f"pins {' '.join(patterns)}"
        if not names:
            report(False, label, "no such pin in the DEF")
            continue
        wrong = []
        for name in names:
            location = design["pins"][name]["location"]
            if location is None:
                wrong.append(f"{name} is not placed")
                continue
            side, distance = pin_side(location, die)
            if distance > 1.0:
                wrong.append(f"{name} is {distance:.1f} um inside the edge")
            elif wanted in ("south", "north", "west") and side != wanted:
                wrong.append(f"{name} is on the {side} edge")
            elif wanted == "south middle" and (side != "south" or abs(location[0] - (die[0] + die[2]) / 2) > CLOCK_PIN_MIDDLE_UM):
                wrong.append(f"{name} is at x = {location[0]:.2f} on the {side} edge")
            elif wanted == "north west" and (side != "north" or location[0] - die[0] > NORTH_WEST_SHARE * width):
                wrong.append(f"{name} is at x = {location[0]:.2f} on the {side} edge")
        where = {
            "south middle": f"south edge within {CLOCK_PIN_MIDDLE_UM} um of the middle",
            "north west": f"north edge, west {int(100 * NORTH_WEST_SHARE)}%",
        }.get(wanted, f"{wanted} edge")
        if wrong:
            report(False, label, f"{len(wrong)} of {len(names)} off the {where}: {wrong[0]}")
        else:
            report(True, label, f"{len(names)} on the {where}")


def check_layers(level, design, settings, routing):
    low, high = LEVELS[level]["layers"]
    if not routing:
        report(False, "routing layers", "the LEFs name no routing layer")
        return
    for variable, wanted in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        value = settings.get(variable)
        report(value == wanted, f"routing {variable}", f"the flow sets {value or 'nothing'}, the plan {wanted}")
    order = {name: index for index, name in enumerate(routing)}
    if low not in order or high not in order:
        report(False, "routing layers", f"{low} or {high} is no routing layer of the LEFs")
        return
    outside = sorted({p["layer"] for p in design["pins"].values()
                      if p["layer"] and p["use"] not in ("POWER", "GROUND")
                      and not order[low] <= order.get(p["layer"], -1) <= order[high]})
    report(not outside, "routing pin layers", f"signal pins on {', '.join(outside)}" if outside else f"every signal pin lies on {low} to {high}")
    if design["wire_layers"]:
        above = sorted(l for l in design["wire_layers"] if order.get(l, -1) > order[high])
        report(not above, "routing wires", f"signal wires on {', '.join(above)}" if above else f"no signal wire above {high}")
    else:
        note("routing wires", "the DEF is not routed yet")


# scan chains

def chain_roles(masters):
    roles = {}
    for name, master in masters.items():
        pins = master["pins"]
        inputs = [p for p, v in pins.items() if v["direction"] == "INPUT" and v["use"] not in ("POWER", "GROUND", "CLOCK")]
        outputs = [p for p, v in pins.items() if v["direction"] == "OUTPUT" and v["use"] not in ("POWER", "GROUND")]
        if "SI" in pins and "SE" in pins and len(outputs) == 1:
            roles[name] = ("flop", "SI", outputs[0])
        elif master["class"] == "CORE" and "D" in pins and "CLK" in pins and "SE" not in pins and len(outputs) == 1 and name.startswith(("DLL", "DHL")):
            roles[name] = ("latch", "D", outputs[0])
        elif master["class"] == "CORE" and len(inputs) == 1 and len(outputs) == 1 and "CLK" not in pins:
            roles[name] = ("through", inputs[0], outputs[0])
    return roles


def trace_chains(design, masters, blocks):
    roles = chain_roles(masters)
    loads = defaultdict(list)
    output_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                loads[net].append(("PIN", pin))
                continue
            component = design["components"].get(owner)
            if component is None:
                continue
            master = masters.get(component["master"], {"pins": {}})
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                output_net[(owner, pin)] = net
            else:
                loads[net].append((owner, pin))

    # the next chain element behind a net, through the buffers and inverters of a long route
    def next_steps(net):
        found = []
        frontier = [net]
        seen = set()
        for _ in range(1000):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for owner, pin in loads[current]:
                    if owner == "PIN":
                        if re.match(r"^scan_out\[\d+\]$", pin) or pin == "scan_out":
                            found.append(("port", pin, None))
                        continue
                    master = design["components"][owner]["master"]
                    role = roles.get(master)
                    if pin.startswith("scan_in") and masters.get(master, {}).get("class") == "BLOCK":
                        found.append(("block", owner, pin))
                    elif role and role[0] in ("flop", "latch") and pin == role[1]:
                        found.append((role[0], owner, role[2]))
                    elif role and role[0] == "through" and pin == role[1]:
                        onward = output_net.get((owner, role[2]))
                        if onward:
                            following.append(onward)
            frontier = following
            if not frontier:
                break
        return found

    chains = {}
    starts = sorted((n for n in design["pins"] if re.match(r"^scan_in(\[\d+\])?$", n)), key=bit_index)
    for start in starts:
        net = design["pins"][start]["net"]
        length = 0
        end = None
        problem = None
        visited = set()
        while net is not None and problem is None and end is None:
            steps = next_steps(net)
            if len(steps) != 1:
                problem = f"{'forks' if steps else 'stops'} at net {net}"
                break
            kind, owner, pin = steps[0]
            if kind == "port":
                end = owner
                break
            if owner in visited and kind != "block":
                problem = f"loops at {owner}"
                break
            visited.add(owner)
            if kind == "flop":
                length += 1
                net = output_net.get((owner, pin))
            elif kind == "latch":
                net = output_net.get((owner, pin))
            else:
                master = design["components"][owner]["master"]
                if master not in blocks:
                    problem = f"enters {owner}, a {master} whose DEF was not given (--block)"
                    break
                block = blocks[master]
                index = bit_index(pin)
                if index not in block:
                    problem = f"enters {owner}/{pin}, which its own DEF does not chain"
                    break
                length += block[index]
                net = output_net.get((owner, pin.replace("scan_in", "scan_out")))
            if net is None:
                problem = f"ends at {owner}, whose output drives nothing"
        if end is None and problem is None:
            problem = "reaches no scan output"
        chains[start] = (length, end, problem)
    return chains


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def check_chains(design, masters, blocks, before_scan):
    chains = trace_chains(design, masters, blocks)
    if not chains:
        report(False, "scan chains", "the DEF has no scan_in pin")
        return
    broken = [(s, c[2]) for s, c in chains.items() if c[2]]
    if broken:
        start, problem = broken[0]
        report(False, "scan chains", f"{len(broken)} of {len(chains)} chains cannot be traced, such as {start}: {problem}")
        return
    crossed = [s for s, c in chains.items() if bit_index(c[1]) != bit_index(s)]
    if crossed:
        report(False, "scan chains", f"{len(crossed)} chains end at another index, such as {crossed[0]} at {chains[crossed[0]][1]}")
        return
    lengths = [c[0] for c in chains.values()]
    if max(lengths) == 0:
        if before_scan:
            note("scan chains", f"{len(chains)} scan inputs reach their outputs with no flop between (not stitched yet)")
        else:
            report(False, "scan chains", f"{len(chains)} scan inputs reach their outputs with no flop between: the chains are not stitched")
        return
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean
    text = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, "
            f"{100 * spread:.2f}% from the mean at most (limits {MAX_CHAIN} flops and {100 * CHAIN_SPREAD:.0f}%)")
    report(max(lengths) <= MAX_CHAIN and spread <= CHAIN_SPREAD, "scan chains", text)


def block_chains(path, masters):
    design = read_def(path)
    chains = trace_chains(design, masters, {})
    broken = [s for s, c in chains.items() if c[2]]
    if broken:
        raise Unreadable(f"the chains of {path} cannot be traced ({broken[0]}: {chains[broken[0]][2]})")
    return {bit_index(s): c[0] for s, c in chains.items()}


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    folder = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeram_256x64.lef"]
    return [os.path.join(folder, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets of the plan.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--settings", action="append", required=True, help="the flow's make settings (NAME = VALUE lines)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beside the kit's (the slice's own LEF at the top)")
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF of a hardened block whose chains a top chain passes")
    parser.add_argument("--before-scan", action="store_true", help="the chains are not stitched yet, so say so and judge nothing of them")
    options = parser.parse_args()

    try:
        lefs = default_lefs() + options.lef
        if not lefs:
            raise Unreadable("FLOW_HOME is not set and no --lef was given")
        masters, routing, sites = read_lefs(lefs)
        settings = read_settings(options.settings)
        design = read_def(options.def_path)
        row_sites = {r[0] for r in design["rows"]}
        if not row_sites <= set(sites):
            raise Unreadable(f"the LEFs do not define the row site {sorted(row_sites - set(sites))[0]}")
        design["site_height"] = max(sites[s][1] for s in row_sites)
        blocks = {}
        for entry in options.block:
            name, _, path = entry.partition("=")
            blocks[name] = block_chains(path, masters)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"FAIL  read: {error}")
        return 2

    level = options.level
    print(f"{level} {options.def_path}")
    check_utilization(level, design, masters)
    check_keepouts(level, design, masters, settings)
    check_channels(level, design, masters)
    check_orientation(design, masters)
    check_pins(level, design)
    check_layers(level, design, settings, routing)
    check_chains(design, masters, blocks, options.before_scan)
    print(f"{'FAIL' if failures else 'PASS'}  {failures} of the targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
