#!/usr/bin/env python3
"""Reads the window probe's logs and works out the least window constants the measurements need."""

import argparse
import math
import pathlib
import re
import sys

SLICES = 8
SEARCH_LIMIT = 400
PROPOSAL = {"A": 48, "B": 24, "C": 24, "D": 48}


def number(text):
    return None if text == "-" else int(text)


def fields(line):
    return dict(pair.split("=", 1) for pair in line.split()[1:] if "=" in pair)


class Packet:
    def __init__(self, run, values):
        self.run = run
        self.id = int(values["id"])
        self.scenario = int(values["scenario"])
        self.operation = values["op"]
        self.table = values["table"]
        self.stage = int(values["stage"])
        self.taken = number(values["taken"])
        self.idle = values["idle"] == "1"
        self.issued = number(values["issued"])
        self.slots = [number(slot.rstrip("d")) for slot in values["slots"].split(",")]
        self.writes = [number(write) for write in values["writes"].split(",")]
        self.last = number(values["last"])
        self.readback = number(values["readback"])
        self.complete = values["complete"] == "1"
        self.held = []
        self.lookup_bound = None

    def name(self):
        return f"{self.run.name} scenario {self.scenario} ({self.run.kinds.get(self.scenario, '?')}) packet {self.id}"


class Run:
    def __init__(self, path):
        self.name = path.stem
        self.packets = []
        self.runs = []
        self.kinds = {}
        self.settings = {}
        self.distance = {}
        self.side = []
        self.end = None
        self.notes = []
        self.stages = None
        for line in path.read_text().splitlines():
            word = line.split(" ", 1)[0]
            if word == "packet":
                self.packets.append(Packet(self, fields(line)))
            elif word == "bist":
                values = fields(line)
                self.runs.append({key: number(value) for key, value in values.items()})
            elif word == "distance":
                values = fields(line)
                self.distance[(int(values["slice"]), values["target"])] = number(values["min"])
            elif word == "side":
                self.side.append({key: number(value) for key, value in fields(line).items()})
            elif word == "run":
                self.stages = int(line.split()[-1])
            elif word == "end":
                self.end = fields(line)
            elif word == "scenario":
                match = re.match(r"scenario (\d+) kind (\S+) seed (\d+)(.*)", line)
                if match:
                    self.kinds[int(match.group(1))] = match.group(2)
                    self.settings[int(match.group(1))] = f"seed {match.group(3)}{match.group(4)}"
                elif "incomplete" in line:
                    self.notes.append(line)
            elif line.startswith("probe "):
                self.notes.append(line)
        self.packets.sort(key=lambda packet: (packet.taken is None, packet.taken or 0, packet.id))
        for packet in self.packets:
            if packet.taken is None:
                continue
            for run in self.runs:
                if run["hold_end"] is None or run["release"] is None:
                    continue
                slots = [slot for slot in packet.slots if slot is not None]
                if packet.taken < run["hold_end"] and slots and max(slots) >= run["hold_end"]:
                    packet.held.append(run)


def target_of(packet):
    return "select" if packet.table == "select" else f"stage{packet.stage}"


def set_lookup_bounds(runs, distance):
    for run in runs:
        for packet in run.packets:
            if packet.operation != "write" or packet.last is None:
                continue
            bounds = []
            for slice_index, write in enumerate(packet.writes):
                least = distance.get((slice_index, target_of(packet)))
                if least is None:
                    bounds = None
                    break
                bounds.append(write - least + 1)
            packet.lookup_bound = max(bounds) if bounds else None


def windows(run, constants):
    """Window end of every packet in taken order, with the term that set it."""
    a, b, c, d = (constants[key] for key in "ABCD")
    result = []
    previous = None
    latest_read = -math.inf
    for packet in run.packets:
        if packet.taken is None:
            result.append((packet, None, "not taken"))
            continue
        terms = {"A": packet.taken + a}
        if previous is not None:
            terms["B"] = previous + b
        if latest_read > -math.inf:
            terms["C"] = latest_read + c
        for hold in packet.held:
            terms["D"] = max(terms.get("D", -math.inf), hold["release"] + d)
        term = max(terms, key=lambda key: terms[key])
        end = terms[term]
        result.append((packet, end, term))
        previous = end
        if packet.operation == "read":
            latest_read = max(latest_read, math.inf if packet.readback is None else packet.readback)
    return result


def failures(runs, constants, form):
    found = []
    for run in runs:
        for packet, end, term in windows(run, constants):
            if end is None or packet.operation != "write":
                continue
            need = packet.last if form == "reset" else packet.lookup_bound
            if need is None:
                continue
            if end < need:
                found.append((need - end, packet, end, term))
    return found


def margin(runs, constants, form, only=None):
    worst = None
    for run in runs:
        for packet, end, term in windows(run, constants):
            if end is None or packet.operation != "write" or (only is not None and term != only):
                continue
            need = packet.last if form == "reset" else packet.lookup_bound
            if need is None:
                continue
            value = end - need
            if worst is None or value < worst[0]:
                worst = (value, packet, end, term)
    return worst


def least(runs, constants, key, form):
    trial = dict(constants)
    for value in range(0, SEARCH_LIMIT + 1):
        trial[key] = value
        if not failures(runs, trial, form):
            if value == 0:
                return value, None
            trial[key] = value - 1
            binding = max(failures(runs, trial, form), key=lambda item: item[0])
            return value, binding
    return None, None


def describe(item):
    if item is None:
        return "none"
    shortfall, packet, end, term = item
    return (f"{packet.name()} ({packet.operation} {packet.table} stage {packet.stage}, taken {packet.taken}, "
            f"W {packet.last}, window end {end} by {term}; {packet.run.settings.get(packet.scenario, '')})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    parser.add_argument("--verbose", action="store_true", help="list every BIST run")
    arguments = parser.parse_args()
    verbose = arguments.verbose

    runs = [Run(path) for path in arguments.logs]
    distance = {}
    for run in runs:
        for key, value in run.distance.items():
            if value is not None:
                distance[key] = min(distance.get(key, value), value)
    set_lookup_bounds(runs, distance)

    packets = [packet for run in runs for packet in run.packets]
    writes = [packet for packet in packets if packet.operation == "write"]
    unmeasured = [packet for packet in writes if packet.last is None or packet.taken is None]
    print(f"runs {len(runs)}, packets {len(packets)}, writes {len(writes)}, "
          f"reads {sum(packet.operation == 'read' for packet in packets)}, "
          f"reserved {sum(packet.operation == 'reserved' for packet in packets)}, "
          f"BIST runs {sum(len(run.runs) for run in runs)}")
    for run in runs:
        if run.end is None:
            print(f"{run.name}: no end line, the run did not finish")
        elif run.end.get("mismatches") != "0" or run.end.get("strays") != "0":
            print(f"{run.name}: probe mismatches {run.end.get('mismatches')}, strays {run.end.get('strays')}")
        for note in run.notes:
            print(f"{run.name}: {note}")
    if unmeasured:
        print(f"writes with no complete measurement: {len(unmeasured)}")
        for packet in unmeasured[:20]:
            print(f"  {packet.name()}")
    unread = [packet for packet in packets if packet.operation == "read" and packet.readback is None]
    for packet in unread:
        print(f"read-back never taken: {packet.name()}")

    print("\nd_min(k, s), port take to the macro read (select: to the key select edge)")
    stages = max(run.stages or 0 for run in runs)
    targets = [f"stage{stage}" for stage in range(stages)] + ["select"]
    print("slice " + " ".join(f"{target:>7}" for target in targets))
    for slice_index in range(SLICES):
        values = [distance.get((slice_index, target)) for target in targets]
        print(f"{slice_index:>5} " + " ".join(f"{'-' if value is None else value:>7}" for value in values))

    print("\nlargest W - T")
    spans = [(packet.last - packet.taken, packet) for packet in writes if packet.last is not None]
    spans.sort(key=lambda item: -item[0])
    for span, packet in spans[:5]:
        print(f"  {span} cycles: {packet.name()} {packet.table} stage {packet.stage}, "
              f"held by BIST: {'yes' if packet.held else 'no'}")
    unheld = [item for item in spans if not item[1].held]
    if unheld:
        span, packet = unheld[0]
        print(f"  largest without a BIST hold: {span} cycles, {packet.name()}")

    print("\nA: packets that found the decoder idle with every credit home")
    idle = [(packet.last - packet.taken, packet) for packet in writes
            if packet.idle and packet.last is not None and not packet.held]
    idle.sort(key=lambda item: -item[0])
    if idle:
        span, packet = idle[0]
        bound = max(packet.lookup_bound - packet.taken for _, packet in idle if packet.lookup_bound is not None)
        print(f"  {len(idle)} such writes, largest W - T {span} ({packet.name()}), "
              f"largest lookup bound - T {bound}; A = 48 {'holds' if span <= 48 else 'fails'}")
    idle_held = [(packet.last - packet.taken, packet) for packet in writes
                 if packet.idle and packet.last is not None and packet.held]
    if idle_held:
        span, packet = max(idle_held, key=lambda item: item[0])
        print(f"  {len(idle_held)} more were held by a BIST run, largest W - T {span} ({packet.name()})")

    for form in ("reset", "lookup"):
        print(f"\n{form} form ({'window end >= W(p)' if form == 'reset' else 'window end >= max_k W_k - d_min + 1'})")
        worst = margin(runs, PROPOSAL, form)
        if worst is None:
            print("  no write was measured, so nothing can be said")
            continue
        print(f"  worst margin of (48, 24, 24, 48): {worst[0]} at {describe(worst)}")
        for key in "ABCD":
            worst = margin(runs, PROPOSAL, form, key)
            if worst is not None:
                print(f"    among windows set by {key}: {worst[0]} at {describe(worst)}")
        failing = failures(runs, PROPOSAL, form)
        print(f"  packets short of the proposal: {len(failing)}")
        for item in sorted(failing, key=lambda item: -item[0])[:8]:
            print(f"    short by {item[0]}: {describe(item)}")
        for key in "BCD":
            value, binding = least(runs, PROPOSAL, key, form)
            others = ", ".join(f"{other} = {PROPOSAL[other]}" for other in "ABCD" if other != key)
            print(f"  least {key} with {others}: {value}; set by {describe(binding)}")
        free = {"A": 48, "B": 0, "C": SEARCH_LIMIT, "D": SEARCH_LIMIT}
        least_b, binding = least(runs, free, "B", form)
        print(f"  least B with C and D out of the way ({SEARCH_LIMIT}): {least_b}; set by {describe(binding)}")
        if least_b is None:
            continue
        for b in sorted({least_b, 20, 24, 28, 32}):
            trial = dict(PROPOSAL, B=b)
            c, binding_c = least(runs, trial, "C", form)
            d, binding_d = least(runs, trial, "D", form)
            print(f"  B = {b}: least C {c} (D = 48), least D {d} (C = 24)")
            if b == least_b:
                print(f"    C set by {describe(binding_c)}")
                print(f"    D set by {describe(binding_d)}")

    print("\nreads: W of the packets behind a read against its slot and read-back")
    for run in runs:
        ordered = [packet for packet in run.packets if packet.taken is not None]
        for position, packet in enumerate(ordered):
            if packet.operation != "read" or packet.readback is None or packet.slots[0] is None:
                continue
            behind = [later for later in ordered[position + 1:position + 5]
                      if later.operation == "write" and later.last is not None
                      and later.scenario == packet.scenario and later.taken < packet.readback]
            if not behind:
                continue
            late = max(behind, key=lambda later: later.last - packet.readback)
            packet.behind = (late.last - packet.readback, late.last - packet.slots[0], late)
    behind = [packet for run in runs for packet in run.packets if hasattr(packet, "behind")]
    if behind:
        top = max(behind, key=lambda packet: packet.behind[0])
        print(f"  largest W(later) - read-back: {top.behind[0]} ({top.name()}, read slot {top.slots[0]}, "
              f"read-back {top.readback}, later {top.behind[2].id} W {top.behind[2].last})")
        top = max(behind, key=lambda packet: packet.behind[1])
        print(f"  largest W(later) - read's slot on slice 0: {top.behind[1]} ({top.name()})")
        least_gap = min(behind, key=lambda packet: packet.readback - packet.slots[0])
        print(f"  least read-back - read's slot: {least_gap.readback - least_gap.slots[0]} ({least_gap.name()})")

    print("\nBIST runs")
    classes = {}
    for run in runs:
        for hold in run.runs:
            held = [packet for packet in run.packets if hold in packet.held]
            mine = [packet for packet in run.packets if packet.scenario == hold["scenario"] and packet.taken is not None]
            before = sum(packet.taken < hold["hold"] for packet in mine)
            after = sum(packet.taken >= hold["hold_end"] for packet in mine)
            place = "before" if mine and after == 0 else ("after" if mine and before == 0 else "during")
            classes[place] = classes.get(place, 0) + 1
            latest = max((packet.last for packet in held if packet.last is not None), default=None)
            first = min((packet.last for packet in held if packet.last is not None), default=None)
            if verbose or latest is not None:
                print(f"  {run.name} run {hold['id']} scenario {hold['scenario']}: burst {place} the hold "
                      f"({before} packets taken before it, {after} after), hold {hold['hold']} to {hold['hold_end']}, "
                      f"key_ready[0] release {hold['release']}, {len(held)} held"
                      + ("" if latest is None else
                         f", W from release + {first - hold['release']} to release + {latest - hold['release']}"))
    print(f"  bursts before, during and after the hold: {classes}")

    print("\nside measurement: res_ready[0] low until slice 0 backs up")
    for run in runs:
        for side in run.side:
            print(f"  {run.name} scenario {side['scenario']}: res_ready[0] low {side['low_from']} to "
                  f"{side['low_until']}, key_ready[0] low from {side['backed']}, packet offered {side['offered']}, "
                  f"key_ready[0] high on {side['ready_high_while_low']} cycles while res_ready[0] was low, "
                  f"packet taken {side['taken']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
