#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout
from check_targets import Unreadable, unescape

SKEW_PS = check_layout.SKEW_PS
RELEASES = ("1.1", "1.2")
SLICE = re.compile(r"^g_slice\[(\d)\]\.u_slice/")


def libraries(options):
    print(" ".join(check_layout.corner_libraries(options.platform, options.corner, options.work)))


def sdc(options):
    modes = dict(check_layout.modes_of(options.configuration, options.root))
    if options.mode not in modes:
        raise Unreadable(f"{options.configuration} has no mode {options.mode}")
    print(modes[options.mode])


# inputs

SINK_COLUMNS = ("pin", "cell", "leaf", "early_ps", "late_ps", "mean_ps", "slew_ps")
TREE_COLUMNS = ("driver", "cell", "parent", "input_ps", "output_ps", "slew_ps", "fanout", "pin_cap_ff", "wire_cap_ff")


def read_table(path, columns, key):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except UnicodeDecodeError as error:
        raise Unreadable(f"{path} is not text: {error}")
    if not text.endswith("\n"):
        raise Unreadable(f"{path} is empty or does not end in a newline, so the timer did not finish it")
    rows = list(csv.reader(text.splitlines()))
    if tuple(rows[0]) != columns:
        raise Unreadable(f"{path} starts with {','.join(rows[0])}, not {','.join(columns)}")
    if len(rows) < 2:
        raise Unreadable(f"{path} holds no rows")
    table = {}
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Unreadable(f"{path} line {line} has {len(row)} fields, not {len(columns)}")
        entry = dict(zip(columns, row))
        for name in columns:
            if name.endswith(("_ps", "_ff")):
                try:
                    entry[name] = float(entry[name])
                except ValueError:
                    raise Unreadable(f"{path} line {line} gives {name} as {entry[name]!r}")
        if entry[key] in table:
            raise Unreadable(f"{path} line {line} repeats {entry[key]}")
        table[entry[key]] = entry
    return table


class Release:
    def __init__(self, folder, name, corner):
        path = os.path.join(folder, name, f"{corner}.csv")
        self.name = name
        self.sinks = read_table(path, SINK_COLUMNS, "pin")
        self.tree = read_table(path + ".tree.csv", TREE_COLUMNS, "driver")
        for pin, sink in self.sinks.items():
            if sink["leaf"] not in self.tree:
                raise Unreadable(f"{path}: the leaf {sink['leaf'] or '(none)'} of {pin} is not in the clock tree table")
        for driver, stage in self.tree.items():
            if stage["parent"] != "clk" and stage["parent"] not in self.tree:
                raise Unreadable(f"{path}.tree.csv: the parent {stage['parent']} of {driver} is not in the table")
        ordered = sorted(self.sinks, key=lambda pin: (self.sinks[pin]["mean_ps"], pin))
        self.early = ordered[0]
        self.late = ordered[-1]
        self.skew = self.arrival(self.late) - self.arrival(self.early)

    def arrival(self, pin):
        return self.sinks[pin]["mean_ps"]

    def path(self, pin):
        stages = []
        driver = self.sinks[pin]["leaf"]
        while driver != "clk":
            if driver in stages:
                raise Unreadable(f"the clock tree table of release {self.name} loops at {driver}")
            stages.append(driver)
            driver = self.tree[driver]["parent"]
        return stages[::-1]


# names

def instance(pin):
    return pin.rsplit("/", 1)[0]


def where(name):
    match = SLICE.match(name)
    return f"slice {match.group(1)}" if match else "top"


def local(name):
    return SLICE.sub("", name)


# report

def report_ends(release):
    print(f"release {release.name}: skew {release.skew:.2f} ps")
    for end, pin in (("earliest", release.early), ("latest", release.late)):
        sink = release.sinks[pin]
        leaf = release.tree[sink["leaf"]]
        print(f"  {end:8s} {pin} | {where(pin)} | leaf {instance(sink['leaf'])} {leaf['cell']} | "
              f"{sink['mean_ps']:.2f} ps (early {sink['early_ps']:.2f}, late {sink['late_ps']:.2f})")


def report_path(old, new, pin):
    print(f"path to the late end of release {new.name}, {pin}")
    print("  arrivals in ps, wire capacitance in fF; own: the stage's cell and the net it drives")
    print(f"  {'stage':60s} {'cell':22s} {'output ' + old.name:>11s} {'output ' + new.name:>11s} {'move':>7s} {'own':>7s} {'wire ' + old.name:>9s} {'wire ' + new.name:>9s}")
    stages = new.path(pin)
    for number, driver in enumerate(stages):
        stage = new.tree[driver]
        before = old.tree.get(driver)
        if before is None:
            print(f"  {instance(driver):60s} {stage['cell']:22s} {'new':>11s} {stage['output_ps']:11.2f}")
            continue
        # a stage's own move: its cell and the net it drives, up to the next input
        following = stages[number + 1] if number + 1 < len(stages) else None
        if following is None:
            reached = (new.arrival(pin), old.arrival(pin) if pin in old.sinks else None)
        else:
            reached = (new.tree[following]["input_ps"], old.tree[following]["input_ps"] if following in old.tree else None)
        own = "" if reached[1] is None else f"{(reached[0] - stage['input_ps']) - (reached[1] - before['input_ps']):+7.2f}"
        print(f"  {instance(driver):60s} {stage['cell']:22s} {before['output_ps']:11.2f} {stage['output_ps']:11.2f} "
              f"{stage['output_ps'] - before['output_ps']:+7.2f} {own:>7s} {before['wire_cap_ff']:9.3f} {stage['wire_cap_ff']:9.3f}")
    if pin in old.sinks:
        print(f"  sink {old.arrival(pin):.2f} -> {new.arrival(pin):.2f} ps ({new.arrival(pin) - old.arrival(pin):+.2f})")
    else:
        print(f"  sink {new.arrival(pin):.2f} ps, new in release {new.name}")


def listed(names, most=4):
    # a slice's name once, with the slices that hold it
    places = defaultdict(list)
    for name in names:
        places[local(name)].append(where(name).removeprefix("slice "))
    shown = [f"{name} in {'top' if places[name] == ['top'] else 'slices ' + ' '.join(sorted(places[name]))}"
             for name in sorted(places)[:most]]
    return "; ".join(shown) + (f"; and {len(places) - most} more" if len(places) > most else "")


def report_moves(old, new):
    common = [pin for pin in new.sinks if pin in old.sinks]
    moves = {pin: new.arrival(pin) - old.arrival(pin) for pin in common}
    print(f"sinks: {len(old.sinks)} in release {old.name}, {len(new.sinks)} in release {new.name}, {len(common)} in both")
    for limit in (2, 5):
        later = sum(1 for move in moves.values() if move > limit)
        earlier = sum(1 for move in moves.values() if move < -limit)
        print(f"  moved by more than {limit} ps: {later} later, {earlier} earlier")
    largest = max(common, key=lambda pin: (abs(moves[pin]), pin))
    print(f"  mean move {sum(moves.values()) / len(moves):+.2f} ps, largest {moves[largest]:+.2f} ps at {largest}")
    new_sinks = [pin for pin in new.sinks if pin not in old.sinks]
    gone_sinks = [pin for pin in old.sinks if pin not in new.sinks]
    print(f"  new: {len(new_sinks)}" + (f" ({listed(new_sinks)})" if new_sinks else ""))
    print(f"  gone: {len(gone_sinks)}" + (f" ({listed(gone_sinks)})" if gone_sinks else ""))
    leaf_changed = [pin for pin in common if old.sinks[pin]["leaf"] != new.sinks[pin]["leaf"]]
    cell_changed = Counter((old.sinks[pin]["cell"], new.sinks[pin]["cell"]) for pin in common
                           if old.sinks[pin]["cell"] != new.sinks[pin]["cell"])
    print(f"  leaf changed: {len(leaf_changed)}" + (f" ({listed(leaf_changed)})" if leaf_changed else ""))
    print(f"  cell changed: {sum(cell_changed.values())}" +
          (" (" + ", ".join(f"{a} to {b} x{n}" for (a, b), n in cell_changed.most_common(4)) + ")" if cell_changed else ""))
    drivers = [driver for driver in new.tree if driver in old.tree]
    driver_cells = [driver for driver in drivers if old.tree[driver]["cell"] != new.tree[driver]["cell"]]
    driver_parents = [driver for driver in drivers if old.tree[driver]["parent"] != new.tree[driver]["parent"]]
    print(f"clock tree: {len(old.tree)} drivers in release {old.name}, {len(new.tree)} in release {new.name}, "
          f"{len(new.tree) - len(drivers)} new, {len(old.tree) - len(drivers)} gone, "
          f"{len(driver_cells)} changed cell, {len(driver_parents)} changed parent")
    for driver in sorted(driver_cells)[:4]:
        print(f"  {instance(driver)}: {old.tree[driver]['cell']} to {new.tree[driver]['cell']}")


def report_room(release, count=5):
    print(f"room under the {SKEW_PS:.0f} ps target, release {release.name}: {SKEW_PS - release.skew:.2f} ps")
    latest = {}
    sinks = Counter()
    cells = {}
    for sink in release.sinks.values():
        leaf = instance(sink["leaf"])
        latest[leaf] = max(latest.get(leaf, sink["mean_ps"]), sink["mean_ps"])
        sinks[leaf] += 1
        cells[leaf] = release.tree[sink["leaf"]]["cell"]
    rooms = {leaf: release.arrival(release.early) + SKEW_PS - arrival for leaf, arrival in latest.items()}
    print("  leaves with less room than " + ", ".join(
        f"{limit} ps: {sum(1 for value in rooms.values() if value < limit)}" for limit in (12, 15, 20)))
    # a slice leaf once, with its copies next in line
    copies = defaultdict(list)
    for leaf, value in rooms.items():
        copies[local(leaf)].append((value, where(leaf), leaf))
    ranked = sorted(copies.values(), key=min)
    print(f"  the {count} leaves with least room:")
    for entries in ranked[:count]:
        entries.sort()
        value, place, leaf = entries[0]
        others = ", ".join(f"{other} {spare:.2f}" for spare, other, _ in entries[1:3])
        print(f"    {local(leaf)} ({cells[leaf]}, {sinks[leaf]} sinks): {value:.2f} ps in {place}"
              + (f", then {others}" if others else ""))


def compare(options):
    old, new = (Release(options.folder, name, options.corner) for name in RELEASES)
    print(f"core clock skew, flat over the block, at {options.corner}")
    report_ends(old)
    report_ends(new)
    report_path(old, new, new.late)
    report_moves(old, new)
    report_room(new)


# clock nets

CHANGE_FF = 0.1
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
NEIGHBOURS = (("tap buffer nets", "eco1_tap"), ("copied cones and flag", "eco1_"),
              ("repair nets", ("hold", "load_slew", "rebuffer")), ("release 1.1 nets", ""))


def lines_of(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    if os.path.getsize(path) == 0:
        raise Unreadable(f"{path} is empty")
    try:
        with open(path) as handle:
            yield from enumerate(handle, 1)
    except UnicodeDecodeError as error:
        raise Unreadable(f"{path} is not text: {error}")


def value(word, path, number):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path} line {number} gives {word!r} where a number belongs")


def neighbour(net):
    return next(kind for kind, prefix in NEIGHBOURS if net.startswith(prefix))


# a SPEF file's clock nets by driver pin, in fF
class Parasitics:
    def __init__(self, path, drivers):
        self.path = path
        names = {}
        pins = {}
        held = set()
        clock = {}
        scale = None
        section = None
        net = None
        for number, line in lines_of(path):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if section is None and keyword != "*SPEF":
                raise Unreadable(f"{path} does not start with *SPEF")
            if keyword == "*C_UNIT":
                units = {"PF": 1000.0, "FF": 1.0}
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise Unreadable(f"{path} line {number} gives the capacitance unit as {' '.join(fields[1:])!r}")
                scale = value(fields[1], path, number) * units[fields[2].upper()]
            elif keyword == "*D_NET":
                if net is not None:
                    raise Unreadable(f"{path} line {number} starts a net inside {net['id']}")
                if scale is None:
                    raise Unreadable(f"{path} gives no *C_UNIT before its first net")
                if len(fields) != 3:
                    raise Unreadable(f"{path} line {number} is not a *D_NET line")
                net = {"id": fields[1], "total": value(fields[2], path, number) * scale, "driver": None,
                       "ground": 0.0, "coupling": []}
                section = keyword
            elif keyword == "*END":
                if net is None:
                    raise Unreadable(f"{path} line {number} ends a net that was not started")
                held.add(net["id"])
                if net["driver"] is not None:
                    instance, pin = net["driver"].rsplit(":", 1)
                    driver = f"{names.get(instance, unescape(instance))}/{pin}"
                    if driver in drivers:
                        clock[driver] = net
                net = None
            elif keyword in ("*SPEF", "*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif section == "*NAME_MAP":
                if len(fields) != 2:
                    raise Unreadable(f"{path} line {number} is not a name map entry")
                names[keyword] = unescape(fields[1])
            elif net is None:
                continue
            elif section == "*CONN" and keyword in ("*I", "*P"):
                if len(fields) < 3:
                    raise Unreadable(f"{path} line {number} is not a connection")
                pins[fields[1]] = net["id"]
                if keyword == "*I" and fields[2] == "O":
                    net["driver"] = fields[1]
            elif section == "*CAP":
                if len(fields) == 3:
                    net["ground"] += value(fields[2], path, number) * scale
                elif len(fields) == 4:
                    net["coupling"].append((fields[2], value(fields[3], path, number) * scale))
                else:
                    raise Unreadable(f"{path} line {number} is not a capacitor")
        if net is not None:
            raise Unreadable(f"{path} ends inside the net {names.get(net['id'], net['id'])}, so it is cut short")
        if not held:
            raise Unreadable(f"{path} holds no nets")
        self.nets = {}
        for driver, net in clock.items():
            name = names.get(net["id"], net["id"])
            coupling = defaultdict(float)
            for node, capacitance in net["coupling"]:
                # a node is a pin of its net or a point on it
                other = pins.get(node, node.split(":")[0])
                if other not in held:
                    raise Unreadable(f"{path}: {name} couples to {node}, which no net of the file holds, so it is cut short")
                coupling[names.get(other, other)] += capacitance
            self.nets[driver] = {"name": name, "total": net["total"], "ground": net["ground"], "coupling": coupling}


# routed wires, a sorted list of segments a net
def read_wires(path, wanted):
    wires = {}
    declared = None
    count = 0
    current = None
    parts = []
    for number, line in lines_of(path):
        text = line.strip()
        if not text:
            continue
        if declared is None:
            fields = text.split()
            if fields[:1] == ["NETS"]:
                if len(fields) != 3 or not fields[1].isdigit():
                    raise Unreadable(f"{path} line {number} is not a NETS line")
                declared = int(fields[1])
            continue
        if text.split()[:2] == ["END", "NETS"]:
            if current is not None:
                raise Unreadable(f"{path} line {number} ends its NETS section inside the net {current}")
            break
        if current is None:
            if not text.startswith("- "):
                raise Unreadable(f"{path} line {number} is not the start of a net")
            count += 1
            current = unescape(text.split()[1])
            parts = []
        if current in wanted:
            parts.append(text)
        if text.endswith(";"):
            if current in wanted:
                statement = " ".join(parts).rstrip(" ;")
                start = WIRING.search(statement)
                wires[current] = sorted(re.split(r"\s+NEW\s+", statement[start.start():])) if start else []
            current = None
    else:
        if declared is None:
            raise Unreadable(f"{path} has no NETS section")
        raise Unreadable(f"{path} ends inside its NETS section, so it is cut short")
    if count != declared:
        raise Unreadable(f"{path} declares {declared} nets and holds {count}")
    return wires


def summed(rows, key="change"):
    return sum(row[key] for row in rows)


def nets(options):
    tree = read_table(options.tree, TREE_COLUMNS, "driver")
    drivers = {driver[len(options.slice_prefix):] for driver in tree if driver.startswith(options.slice_prefix)}
    if not drivers:
        raise Unreadable(f"no driver of {options.tree} starts with {options.slice_prefix}")
    old, new = (Parasitics(path, drivers) for path in (options.before_spef, options.after_spef))
    missing = sorted(drivers - set(new.nets))
    if missing:
        raise Unreadable(f"{new.path} has no net driven by {len(missing)} of the tree's {len(drivers)} drivers, "
                         f"{', '.join(missing[:3])} the first")
    common = sorted(set(old.nets) & set(new.nets))
    if not common:
        raise Unreadable(f"no clock net of {options.tree} is in {old.path}")
    wires = []
    for release, path in ((old, options.before_def), (new, options.after_def)):
        names = {release.nets[driver]["name"] for driver in common}
        found = read_wires(path, names)
        if names - set(found):
            raise Unreadable(f"{path} holds no net {sorted(names - set(found))[0]}")
        wires.append(found)
    rows = []
    neighbours = defaultdict(set)
    for driver in common:
        before, after = old.nets[driver], new.nets[driver]
        kinds = Counter()
        for other in set(before["coupling"]) | set(after["coupling"]):
            kind = neighbour(other)
            kinds[kind] += after["coupling"].get(other, 0.0) - before["coupling"].get(other, 0.0)
            neighbours[kind].add(other)
        rows.append({"net": after["name"], "before": before["total"], "after": after["total"],
                     "change": after["total"] - before["total"], "ground": after["ground"] - before["ground"],
                     "coupling": sum(after["coupling"].values()) - sum(before["coupling"].values()), "kinds": kinds,
                     "rerouted": wires[0][before["name"]] != wires[1][after["name"]]})

    changed = [row for row in rows if abs(row["change"]) > CHANGE_FF]
    gained = sum(1 for row in changed if row["change"] > 0)
    rerouted = [row for row in changed if row["rerouted"]]
    kept = [row for row in changed if not row["rerouted"]]
    old_name, new_name = RELEASES
    print(f"clock nets of {options.slice_prefix} in release {old_name} against {new_name}, capacitance in fF")
    print(f"  {len(drivers)} drivers in {options.tree}: {len(old.nets)} nets in {old.path}, {len(new.nets)} in {new.path}")
    print(f"  changed by more than {CHANGE_FF} fF: {len(changed)} of {len(rows)} ({gained} gained, {len(changed) - gained} lost), "
          f"{summed(changed):+.1f} (coupling {summed(changed, 'coupling'):+.1f}, ground {summed(changed, 'ground'):+.1f})")
    print(f"    routed wires changed: {len(rerouted)} nets, {summed(rerouted):+.1f}; same wires: {len(kept)} nets, {summed(kept):+.1f}")
    print(f"  routed wires changed in the DEF: {sum(1 for row in rows if row['rerouted'])} of {len(rows)}")
    print(f"  all {len(rows)}: {summed(rows):+.1f} (coupling {summed(rows, 'coupling'):+.1f}, ground {summed(rows, 'ground'):+.1f})")
    print(f"  coupling by neighbour, all {len(rows)}: " +
          ", ".join(f"{kind} {sum(row['kinds'][kind] for row in rows):+.1f} ({len(neighbours[kind])} nets)"
                    for kind, _ in NEIGHBOURS))
    shown = sorted(changed, key=lambda row: (-abs(row["change"]), row["net"]))[:8]
    if shown:
        print(f"  the {len(shown)} nets that changed most:")
        print(f"    {'net':28s} {'total ' + old_name:>9s} {'total ' + new_name:>9s} {'change':>7s} {'ground':>7s} "
              f"{'coupling':>8s} {'taps':>6s} {'cones':>6s} wires")
        for row in shown:
            print(f"    {row['net']:28s} {row['before']:9.2f} {row['after']:9.2f} {row['change']:+7.2f} {row['ground']:+7.2f} "
                  f"{row['coupling']:+8.2f} {row['kinds'][NEIGHBOURS[0][0]]:+6.2f} {row['kinds'][NEIGHBOURS[1][0]]:+6.2f} "
                  f"{'rerouted' if row['rerouted'] else 'same'}")


def main():
    parser = argparse.ArgumentParser(description="The core clock's arrival at every sink, flat over the block, release 1.1 against 1.2.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("libraries", help="the own check's Liberty files at a corner, clock gate copies made in --work")
    command.add_argument("--platform", required=True)
    command.add_argument("--corner", required=True, choices=tuple(check_layout.CORNERS))
    command.add_argument("--work", required=True)
    command = commands.add_parser("sdc", help="the SDC file a mode of a sign-off configuration reads")
    command.add_argument("--configuration", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--mode", default="func")
    command = commands.add_parser("compare", help="a corner's sinks in release 1.1 against 1.2")
    command.add_argument("--folder", required=True, help="the folder make skew-sinks writes")
    command.add_argument("--corner", required=True, choices=tuple(check_layout.CORNERS))
    command = commands.add_parser("nets", help="the slice's clock nets in release 1.1 against 1.2: capacitance and routed wires")
    command.add_argument("--tree", required=True, help="the clock tree table of make skew-sinks, release 1.2")
    command.add_argument("--before-spef", required=True)
    command.add_argument("--after-spef", required=True)
    command.add_argument("--before-def", required=True)
    command.add_argument("--after-def", required=True)
    command.add_argument("--slice-prefix", default="g_slice[0].u_slice/")
    options = parser.parse_args()
    try:
        {"libraries": libraries, "sdc": sdc, "compare": compare, "nets": nets}[options.command](options)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL  skew_sinks: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
