#!/usr/bin/env python3
"""Reads the window probe's logs, works out the least window constants the measurements need and
checks the contents that a core reset left against the windows of the packets before it."""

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
        self.resets = {}
        self.contents = {}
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
            elif word == "reset":
                values = fields(line)
                self.resets[int(values["scenario"])] = {key: number(value) for key, value in values.items()}
            elif word == "content":
                values = fields(line)
                self.contents[int(values["id"])] = values
            elif word == "scenario":
                match = re.match(r"scenario (\d+) kind (\S+) seed (\d+)(.*)", line)
                if match:
                    self.kinds[int(match.group(1))] = match.group(2)
                    self.settings[int(match.group(1))] = f"seed {match.group(3)}{match.group(4)}"
                elif "incomplete" in line:
                    self.notes.append(line)
            elif line.startswith("probe "):
                self.notes.append(line)

        # reset scenarios are judged by their contents, apart from the window constants
        self.reset_scenarios = {scenario for scenario, kind in self.kinds.items() if kind == "reset"}
        self.reset_packets = [packet for packet in self.packets if packet.scenario in self.reset_scenarios]
        self.packets = [packet for packet in self.packets if packet.scenario not in self.reset_scenarios]
        self.reset_holds = [run for run in self.runs if run["scenario"] in self.reset_scenarios]
        self.runs = [run for run in self.runs if run["scenario"] not in self.reset_scenarios]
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


def reset_windows(packets, holds, edge):
    """Window end by the rule and the term that set it, for each packet taken before the reset.
    The chain starts afresh in each reset scenario, since the reset before it emptied the block."""
    a, b, c, d = (PROPOSAL[key] for key in "ABCD")
    result = {}
    previous = None
    readbacks = []
    taken = sorted((packet for packet in packets if packet.taken is not None and packet.taken < edge),
                   key=lambda packet: (packet.taken, packet.id))
    for packet in taken:
        terms = {"A": packet.taken + a}
        if previous is not None:
            terms["B"] = previous + b
        if readbacks:
            terms["C"] = max(readbacks) + c
        before_hold = max(terms.values())
        for hold in holds:
            if hold["hold"] is None or hold["hold"] > edge or hold["hold"] >= before_hold:
                continue
            # a run that the reset aborted has no release before it
            ended = hold["hold_end"] is not None and hold["hold_end"] <= edge and hold["release"] is not None
            release = hold["release"] if ended else math.inf
            terms["D"] = max(terms.get("D", -math.inf), release + d)
        term = max(terms, key=lambda key: terms[key])
        result[packet.id] = (terms[term], term)
        previous = terms[term]
        if packet.operation == "read":
            readbacks.append(math.inf if packet.readback is None or packet.readback > edge else packet.readback)
    return result


def target_of_content(content):
    table = content["table"]
    return (table, content["stage"], "-" if table == "select" else content["row"])


class ResetOutcome:
    def __init__(self, run, packet, edge, end, term, content, holds):
        self.run = run
        self.packet = packet
        self.edge = edge
        self.end = end
        self.term = term
        self.content = content
        self.states = None
        self.rewritten = None
        self.in_decoder = packet.issued is None or packet.issued >= edge
        self.held = any(hold["hold"] is not None and packet.taken < hold["hold"] <= edge for hold in holds)
        if content is None:
            return
        before = content["before"].split(",")
        after = content["after"].split(",")
        data = content["data"]
        if len(before) != SLICES or len(after) != SLICES:
            return
        self.states = []
        for old, new in zip(before, after):
            if old == data:
                self.states.append("same")
            elif new == data:
                self.states.append("new")
            elif new == old:
                self.states.append("old")
            else:
                self.states.append("other")
        writes = [write for write in packet.writes if write is not None]
        for hold in holds:
            if hold["hold"] is None or hold["hold"] > edge:
                continue
            hold_end = math.inf if hold["hold_end"] is None or hold["hold_end"] > edge else hold["hold_end"]
            if end <= hold["hold"] or any(write < hold_end for write in writes):
                self.rewritten = f"BIST run {hold['id']} (hold {hold['hold']} to {hold['hold_end']})"

    def readable(self):
        return self.states is not None and "same" not in self.states

    def outcome(self):
        new = self.states.count("new")
        return "full" if new == SLICES else ("stale" if new == 0 else "split")

    def ended(self):
        return self.end <= self.edge

    def agrees_with_writes(self):
        """The contents against the write edges that the bench saw at the macro and select pins."""
        for state, write in zip(self.states, self.packet.writes):
            if (state == "new") != (write is not None and write <= self.edge):
                return False
        return True

    def describe(self):
        packet = self.packet
        end = "open" if self.end == math.inf else str(self.end)
        place = "-" if packet.table == "select" else self.content["row"]
        return (f"{packet.name()} ({packet.table} stage {packet.stage} row {place}, taken {packet.taken}, "
                f"issued {packet.issued}, window end {end} by {self.term}, reset edge {self.edge}; "
                f"slices {' '.join(self.states)}; writes {','.join('-' if write is None else str(write) for write in packet.writes)}; "
                f"{self.run.settings.get(packet.scenario, '')})")


def reset_report(runs):
    outcomes = []
    notes = []
    scenarios = 0
    untaken = 0
    aborted = 0
    completed = 0
    for run in runs:
        for scenario in sorted(run.reset_scenarios):
            scenarios += 1
            packets = [packet for packet in run.reset_packets if packet.scenario == scenario]
            reset = run.resets.get(scenario)
            if reset is None or reset.get("edge") is None:
                notes.append(f"{run.name} scenario {scenario}: no reset line, its contents cannot be judged")
                continue
            edge = reset["edge"]
            holds = [hold for hold in run.reset_holds if hold["scenario"] == scenario]
            for hold in holds:
                if hold["hold"] is not None and hold["hold"] <= edge:
                    if hold["hold_end"] is None or hold["hold_end"] > edge:
                        aborted += 1
                    else:
                        completed += 1
            ends = reset_windows(packets, holds, edge)
            named = {}
            for packet in packets:
                content = run.contents.get(packet.id)
                if content is not None:
                    named.setdefault(target_of_content(content), []).append(packet)
            for target, sharing in named.items():
                if len(sharing) > 1:
                    notes.append(f"{run.name} scenario {scenario}: packets {', '.join(str(packet.id) for packet in sharing)} "
                                 f"name the same {target[0]} target, so none of them is judged")
            for packet in packets:
                if packet.taken is None or packet.taken >= edge:
                    untaken += 1
                    continue
                if packet.operation != "write":
                    continue
                content = run.contents.get(packet.id)
                end, term = ends[packet.id]
                outcome = ResetOutcome(run, packet, edge, end, term, content, holds)
                if content is not None and len(named.get(target_of_content(content), [])) > 1:
                    outcome.rewritten = "another packet of the scenario"
                outcomes.append(outcome)

    print("\ncore reset: contents after the reset against the window at the reset edge")
    print("  the reset edge is the first rising clk edge at or after the fall of rst_n; a window has ended "
          "when its end is at or before that edge; windows are chained within each reset scenario")
    if scenarios == 0:
        print("  no reset scenario in these logs")
        return
    for note in notes:
        print(f"  {note}")
    resets = sum(len(run.resets) for run in runs)
    taken = len(outcomes)
    unreadable = [outcome for outcome in outcomes if not outcome.readable()]
    rewritten = [outcome for outcome in outcomes if outcome.readable() and outcome.rewritten]
    checked = [outcome for outcome in outcomes if outcome.readable() and not outcome.rewritten]
    ended = [outcome for outcome in checked if outcome.ended()]
    open_window = [outcome for outcome in checked if not outcome.ended()]
    violations = [outcome for outcome in ended if outcome.outcome() != "full"]
    print(f"  scenarios {scenarios}, resets {resets}, BIST runs aborted by the reset {aborted}, completed before it "
          f"{completed}")
    print(f"  write packets taken before the reset {taken}; packets not taken before it {untaken}")
    print(f"  contents not readable or not telling (old contents equal to the data) {len(unreadable)}")
    for outcome in unreadable[:10]:
        print(f"    {outcome.packet.name()}")
    print(f"  rewritten after the write, not judged {len(rewritten)}")
    print(f"  checked {len(checked)}: window ended {len(ended)}, open {len(open_window)}")
    if not ended:
        print("  no packet with an ended window was checked, so these logs do not show the reset rule")
    print(f"  violations (window ended, some slice without the data) {len(violations)}")
    for outcome in violations[:20]:
        print(f"    {outcome.describe()}")

    disagree = [outcome for outcome in checked if not outcome.agrees_with_writes()]
    print(f"  contents that differ from the write edges seen at the pins {len(disagree)}")
    for outcome in disagree[:10]:
        print(f"    {outcome.describe()}")

    decoder = [outcome for outcome in checked if outcome.in_decoder]
    print(f"  still waiting in the decoder at the reset {len(decoder)}, of them with the window ended "
          f"{sum(outcome.ended() for outcome in decoder)}")

    counts = {}
    for outcome in open_window:
        counts[outcome.outcome()] = counts.get(outcome.outcome(), 0) + 1
    print(f"  open windows: full {counts.get('full', 0)}, split {counts.get('split', 0)}, "
          f"stale {counts.get('stale', 0)}")
    counts = {}
    for outcome in ended:
        counts[outcome.term] = counts.get(outcome.term, 0) + 1
    print(f"  ended windows by the term that set them: {dict(sorted(counts.items()))}; taken before a BIST hold "
          f"and written after it {sum(outcome.held for outcome in ended)}")

    cut = [outcome for outcome in checked if outcome.outcome() != "full"]
    finite = [outcome for outcome in cut if outcome.end != math.inf]
    if finite:
        closest = max(finite, key=lambda outcome: outcome.edge - outcome.end)
        print(f"  split or stale packets {len(cut)}, of them with a finite window end {len(finite)}; largest reset "
              f"edge - window end among them {closest.edge - closest.end}: {closest.describe()}")
        for term in "ABCD":
            among = [outcome for outcome in finite if outcome.term == term]
            if among:
                top = max(among, key=lambda outcome: outcome.edge - outcome.end)
                print(f"    window set by {term}: {len(among)} split or stale, largest reset edge - window end "
                      f"{top.edge - top.end}")
    else:
        print(f"  split or stale packets {len(cut)}, none with a finite window end")
    near = [outcome.edge - outcome.end for outcome in checked if outcome.end != math.inf]
    for low, high in ((-20, -1), (0, 0), (1, 20)):
        print(f"  checked packets with reset edge - window end in {low}..{high}: "
              f"{sum(low <= value <= high for value in near)}")
    if ended:
        least = min(ended, key=lambda outcome: outcome.edge - outcome.end)
        print(f"  least reset edge - window end among ended windows {least.edge - least.end}: {least.describe()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    parser.add_argument("--verbose", action="store_true", help="list every BIST run")
    arguments = parser.parse_args()
    verbose = arguments.verbose

    runs = [Run(path) for path in arguments.logs]
    distance = {}
    # d_min from runs without a core reset
    for run in runs:
        if run.reset_scenarios:
            continue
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

    reset_report(runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
