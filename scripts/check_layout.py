#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets
from check_targets import Unreadable, note, report

SKEW_PS = 100.0
MACRO_EARLY_PS = 60.0
SLVT_SHARE = 0.35
SLICES = 8

# the block's outline, about 7:1, held to 5% either side
ASPECT = 7.0
ASPECT_TOLERANCE = 0.35

# The specification gives the slice's utilization as 53% and no tolerance for the final
# layout, so it is held to one point.
UTILIZATION = check_targets.UTILIZATION
UTILIZATION_TOLERANCE = 0.01

# Hold cells in the whole block, the eight slices' and the top's: half of release 1.0's 82,972
# (8 x 8,553 + 14,548), as the release 1.1 plan sets it. A hold cell is a buffer or delay
# cell that a hold repair inserted, which the repair names hold<N>.
HOLD_CELLS_MAX = 42000
HOLD_CELL = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")

# the slice alone, timed here, against sign-off's own figures for it
CALIBRATION_PS = 5.0

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram_256x128", "fakeram_256x64")
FILL = re.compile(r"^(FILLER|DECAP)", re.IGNORECASE)
TAP = re.compile(r"^TAPCELL", re.IGNORECASE)
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|clk_|fle_macro_clock_buffer|cts_)")
CELL_FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1 by case
# analysis, because the arc to GCLK carries that condition, and the registers behind the
# gate would go untimed in the test modes. The condition is dropped in a run-time copy.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$', re.M)


def ps(value):
    return f"{value:.1f}"


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"{what} {path} does not exist")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def guarded(item, check, *arguments):
    try:
        check(*arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        report(False, item, f"cannot run: {error}")


# inputs

class Level:
    def __init__(self, name, folder, netlist=None, layout=None):
        self.name = name
        self.folder = folder
        self.netlist = netlist or os.path.join(folder, "layout", "final.v")
        self.layout = layout or os.path.join(folder, "layout", "final.def")

    def spef(self, corner):
        return os.path.join(self.folder, "parasitics", f"{corner}.spef")


def modes_of(configuration, root):
    text = read_text(configuration, "sign-off configuration")
    modes = tomllib.loads(text).get("mode", [])
    if not modes:
        raise Unreadable(f"{configuration} names no [[mode]]")
    found = []
    for mode in modes:
        if len(mode.get("sdc", [])) != 1 or mode.get("vars"):
            raise Unreadable(f"mode {mode.get('name')} of {configuration} has several SDC files or variables, which this check does not read")
        found.append((mode["name"], os.path.join(root, mode["sdc"][0])))
    return found


def corner_libraries(platform, corner, work):
    folder = os.path.join(platform, "lib", "NLDM")
    libraries = []
    for flavour in FLAVOURS.values():
        for family in FAMILIES:
            # the first release of each family, which the platform lists; FF has a later one beside it
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*")))
            if not found:
                raise Unreadable(f"the kit has no {family} {flavour} library at {corner}")
            path = found[0]
            if family == "SEQ":
                path = gate_copy(path, work)
            libraries.append(path)
    for macro in MACROS:
        path = os.path.join(folder, f"{macro}.lib")
        if not os.path.isfile(path):
            raise Unreadable(f"the kit has no {path}")
        libraries.append(path)
    return libraries


def gate_copy(path, work):
    text = read_text(path, "Liberty")
    copied, count = GATE_CONDITION.subn("", text)
    if count == 0:
        raise Unreadable(f"{path} has no clock gate condition to drop")
    folder = os.path.join(work, "liberty")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
    with open(target, "w") as handle:
        handle.write(copied)
    return target


LIBERTY_LIMITS = {}


def read_liberty_limits(path):
    if path in LIBERTY_LIMITS:
        return LIBERTY_LIMITS[path]
    text = read_text(path, "Liberty")
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    default = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)", text)
    if not unit or not default:
        raise Unreadable(f"{path} gives no time unit or default max transition")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    limits = {"": float(default.group(1)) * scale}
    cell = None
    group = None
    depth = 0
    cell_depth = group_depth = -1
    for line in text.splitlines():
        opened = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', line)
        if opened and opened.group(1) == "cell":
            cell = opened.group(2)
            cell_depth = depth
        elif opened and cell is not None and group is None:
            group = opened.group(2)
            group_depth = depth
        limit = re.match(r"\s*max_transition\s*:\s*([0-9.eE+-]+)", line)
        if limit and cell is not None and group is not None:
            limits[(cell, group)] = float(limit.group(1)) * scale
        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            group = None
        if cell is not None and depth <= cell_depth:
            cell = None
    LIBERTY_LIMITS[path] = limits
    return limits


# timer sessions

def session_facts(path):
    facts = {"sink": [], "feeds": [], "tree": [], "max_transition": [], "parasitics": [], "unclocked": [], "unannotated": []}
    text = read_text(path, "timer output")
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        kind = words[0]
        if kind in ("setup", "hold") and len(words) == 3:
            facts[kind] = (float(words[1]), float(words[2]))
        elif kind == "units" and len(words) == 2:
            facts["units"] = words[1]
        elif kind == "cells" and len(words) == 2:
            facts["cells"] = int(words[1])
        elif kind == "sink" and len(words) == 5:
            facts["sink"].append((words[1], words[2], number_or_none(words[3]), number_or_none(words[4])))
        elif kind == "feeds" and len(words) == 3:
            facts["feeds"].append((words[1], words[2]))
        elif kind == "tree" and len(words) == 7:
            facts["tree"].append((words[1], words[2], words[3], words[4], words[5], float(words[6])))
        elif kind in ("max_transition", "parasitics"):
            facts[kind].append(words[1:])
        elif kind in ("unclocked", "unannotated") and len(words) == 2:
            facts[kind].append(words[1])
        else:
            raise Unreadable(f"{path} line {number} is not understood: {line[:80]}")
    if facts.get("units") != "1ps":
        raise Unreadable(f"{path} gives times in {facts.get('units')}, not 1ps")
    for kind in ("setup", "hold"):
        if kind not in facts:
            raise Unreadable(f"{path} gives no {kind} slack")
    for side in ("setup", "hold"):
        facts[f"{side}_paths"] = worst_paths(f"{path}.{side}.json")
    return facts


def number_or_none(word):
    try:
        value = float(word)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def worst_paths(path):
    text = read_text(path, "path report")
    paths = {}
    for check in json.loads(text).get("checks", []):
        group = "ports" if check["path_group"] == "ports" else "registers"
        slack = 1e12 * check["slack"]
        if group not in paths or slack < paths[group][0]:
            paths[group] = (slack, f"{check['startpoint']} to {check['endpoint']}")
    return paths


def run_sessions(sessions, options):
    def run(session):
        output = session["environment"]["FLE_CHECK_OUT"]
        for stale in glob.glob(output + "*"):
            os.remove(stale)
        environment = dict(os.environ, **session["environment"])
        with open(output + ".log", "w") as log:
            result = subprocess.run([options.timer, "-threads", "1", "-exit", options.script],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT)
        return session, result.returncode

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for session, code in pool.map(run, sessions):
            key = (session["mode"], session["corner"])
            output = session["environment"]["FLE_CHECK_OUT"]
            if code != 0:
                results[key] = Unreadable(f"the timer stopped with exit {code}: {last_error(output + '.log')}")
                continue
            try:
                results[key] = session_facts(output)
            except (Unreadable, ValueError, KeyError) as error:
                results[key] = error
    return results


def last_error(log):
    try:
        with open(log, errors="replace") as handle:
            lines = [l.strip() for l in handle if "rror" in l]
    except OSError:
        return f"no log {log}"
    return lines[-1] if lines else f"see {log}"


def plan_sessions(level, slice_level, top_level, options, work):
    modes = modes_of(options.configuration, options.root)
    sessions = []
    problems = []
    for corner, role in CORNERS.items():
        libraries = corner_libraries(options.platform, corner, work)
        slice_spef = slice_level.spef(corner)
        top_spef = ""
        if level == "top":
            top_spef = top_level.spef(corner)
            if not os.path.isfile(top_spef):
                if options.without_top_parasitics:
                    top_spef = ""
                else:
                    problems.append(f"the top's parasitics {top_spef} do not exist")
        for path in (slice_spef, slice_level.netlist) + ((top_level.netlist,) if level == "top" else ()):
            if not os.path.isfile(path):
                problems.append(f"{path} does not exist")
        for mode, sdc in modes:
            if not os.path.isfile(sdc):
                problems.append(f"{sdc} does not exist")
            environment = {
                "FLE_CHECK_LEVEL": level,
                "FLE_CHECK_MODE": mode,
                "FLE_CHECK_CORNER": corner,
                "FLE_CHECK_ROLE": role,
                "FLE_CHECK_LIBERTY": " ".join(libraries),
                "FLE_CHECK_MACROS": " ".join(MACROS),
                "FLE_CHECK_SDC": sdc,
                "FLE_CHECK_SLICES": str(SLICES),
                "FLE_CHECK_SLICE_NETLIST": slice_level.netlist,
                "FLE_CHECK_SLICE_SPEF": slice_spef,
                "FLE_CHECK_TOP_NETLIST": top_level.netlist if level == "top" else "",
                "FLE_CHECK_TOP_SPEF": top_spef,
                "FLE_CHECK_OUT": os.path.join(work, f"{mode}_{corner}.txt"),
            }
            sessions.append({"mode": mode, "corner": corner, "environment": environment})
    return sessions, sorted(set(problems))


# timing, skew and clock slew

def check_netlist(results, level, development=False):
    for (mode, corner), facts in sorted(results.items()):
        if not isinstance(facts, Exception) and facts["unclocked"]:
            report(False, f"clocked/{mode}/{corner}",
                   f"{len(facts['unclocked'])} registers have no clock, such as {facts['unclocked'][0]}")
    for (mode, corner), facts in sorted(results.items()):
        if isinstance(facts, Exception):
            continue
        registers = defaultdict(int)
        for kind, pin, early, late in facts["sink"]:
            found = re.match(r"^(g_slice\[\d+\]\.u_slice)/", pin)
            registers[found.group(1) if found else "top"] += kind == "register"
        read = [words[0] for words in facts["parasitics"] if words[1] != "none"]
        bare = facts["unannotated"]
        bare_text = f"{len(bare)} loaded drivers without parasitics" + (f", such as {bare[0]}" if bare else "")
        if level == "slice":
            report(registers["top"] > 0 and len(read) == 1 and not bare, "netlist",
                   f"{facts['cells']} cells and {registers['top']} clk registers timed, parasitics read once, {bare_text}")
            return
        slices = sorted(k for k in registers if k != "top")
        counts = {registers[k] for k in slices}
        complete = len(read) == SLICES + 1
        report(len(slices) == SLICES and len(counts) == 1 and 0 not in counts and (not bare or not complete)
               and (complete or development), "netlist",
               f"{facts['cells']} cells flat; {len(slices)} slices of {'/'.join(str(c) for c in sorted(counts))} clk registers "
               f"and {registers['top']} in the top; parasitics read for {', '.join(read) or 'nothing'}; {bare_text}")
        return
    report(False, "netlist", "no session gave a netlist to look at")


def check_timing(results, level, signoff_figures):
    for (mode, corner), facts in sorted(results.items(), key=lambda r: (list(CORNERS).index(r[0][1]), r[0][0])):
        if isinstance(facts, Exception):
            report(False, f"timing/{mode}/{corner}", f"cannot run: {facts}")
            continue
        for side in ("setup", "hold"):
            worst, total = facts[side]
            paths = facts[side + "_paths"]
            if not abs(worst) < 1e20 or "registers" not in paths:
                report(False, f"{side}/{mode}/{corner}", "no path between registers was timed")
                continue
            slack, text = paths["registers"]
            ports = f"{ps(paths['ports'][0])} ps, {paths['ports'][1]}" if "ports" in paths else "no path"
            if level == "slice":
                report(worst >= 0, f"{side}/{mode}/{corner}",
                       f"{ps(worst)} ps (TNS {ps(total)}); between registers {ps(slack)} ps, {text}; ports {ports}")
            else:
                report(slack >= 0, f"{side}/{mode}/{corner}",
                       f"{ps(slack)} ps between registers, {text}; ports {ports}, judged by the top's sign-off")
        if signoff_figures is not None:
            gaps = []
            text = []
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in signoff_figures:
                    raise Unreadable(f"sign-off's report gives no {key}")
                theirs = 1000.0 * signoff_figures[key]
                gaps.append(abs(facts[side][0] - theirs))
                text.append(f"{side} {ps(facts[side][0])} against {ps(theirs)}")
            report(max(gaps) <= CALIBRATION_PS, f"calibration/{mode}/{corner}",
                   f"{', '.join(text)} ps of sign-off, {max(gaps):.2f} apart (at most {CALIBRATION_PS:.0f})")


def arrivals(facts):
    times = {}
    kinds = {}
    missing = []
    for kind, pin, early, late in facts["sink"]:
        if early is None or late is None:
            missing.append(pin)
            continue
        times[pin] = (early + late) / 2
        kinds[pin] = kind
    return times, kinds, missing


def check_skew(results, scope):
    for corner in CORNERS:
        spreads = []
        offsets = []
        for (mode, session_corner), facts in sorted(results.items()):
            if session_corner != corner or isinstance(facts, Exception):
                continue
            times, kinds, missing = arrivals(facts)
            if missing:
                report(False, f"skew/{mode}/{corner}", f"{len(missing)} clk registers have no clock arrival, such as {missing[0]}")
                continue
            registers = [p for p, k in kinds.items() if k == "register"]
            macros = [p for p, k in kinds.items() if k == "macro"]
            if not registers or not macros:
                report(False, f"skew/{mode}/{corner}", f"{len(registers)} registers and {len(macros)} macros of clk were found")
                continue
            earliest = min(times, key=times.get)
            latest = max(times, key=times.get)
            register_spread = max(times[p] for p in registers) - min(times[p] for p in registers)
            spreads.append((times[latest] - times[earliest], mode, earliest, latest, register_spread, len(registers), len(macros), times))
            offset = macro_offsets(facts, times, macros, mode, corner)
            if offset:
                offsets.append(offset + (mode,))
        if not spreads:
            report(False, f"skew/{corner}", "no mode could be measured at this corner")
            continue
        spread, mode, earliest, latest, register_spread, registers, macros, times = max(spreads, key=lambda entry: entry[0])
        report(spread <= SKEW_PS, f"skew/{corner}",
               f"{ps(spread)} ps over {registers} registers and {macros} macros of {scope} ({ps(register_spread)} over the registers alone), "
               f"{earliest} at {ps(times[earliest])} to {latest} at {ps(times[latest])}, worst in {mode} (at most {SKEW_PS:.0f})")
        if offsets:
            most, macro, register, least, mode = max(offsets, key=lambda entry: entry[0])
            report(most <= MACRO_EARLY_PS, f"macro_clock/{corner}",
                   f"macros clocked at most {ps(most)} ps ahead of a register that feeds them ({macro} against {register}), "
                   f"at least {ps(least)}, worst in {mode} (at most {MACRO_EARLY_PS:.0f} ahead)")


def macro_offsets(facts, times, macros, mode, corner):
    feeders = defaultdict(list)
    for register, macro in facts["feeds"]:
        if register in times:
            feeders[macro].append(register)
    lonely = [m for m in macros if not feeders[m]]
    if lonely:
        report(False, f"macro_clock/{mode}/{corner}", f"{len(lonely)} macros have no register feeding them, such as {lonely[0]}")
        return None
    ahead = [(times[register] - times[macro], macro, register) for macro in macros for register in feeders[macro]]
    most = max(ahead)
    return most[0], most[1], most[2], min(ahead)[0]


def check_clock_slew(results):
    for (mode, corner), facts in sorted(results.items(), key=lambda r: (list(CORNERS).index(r[0][1]), r[0][0])):
        if isinstance(facts, Exception):
            continue
        item = f"clock_slew/{mode}/{corner}"
        if not facts["tree"]:
            report(False, item, "no pin of a clock network was found")
            continue
        constraint, sources = constraint_limits(facts["max_transition"])
        worst = None
        highest = None
        for clock, pin, cell, port, library, slew in facts["tree"]:
            limits = []
            if cell != "port":
                table = read_liberty_limits(library)
                cell_name = cell.split("/")[-1]
                limits.append((table.get((cell_name, port), table[""]), "Liberty"))
            for scope in (clock, "design", pin):
                if scope in constraint:
                    limits.append((constraint[scope], "SDC"))
            if highest is None or slew > highest[0]:
                highest = (slew, pin)
            if not limits:
                continue
            limit, source = min(limits)
            slack = limit - slew
            if worst is None or slack < worst[0]:
                worst = (slack, pin, slew, limit, source)
        if worst is None:
            report(False, item, "no clock pin has a slew limit")
            continue
        slack, pin, slew, limit, source = worst
        set_by = f"the SDC sets {sources}" if sources else "the SDC sets no max transition on a clock"
        report(slack >= 0, item,
               f"{len(facts['tree'])} clock network pins, least slack {ps(slack)} ps at {pin} ({ps(slew)} against "
               f"{ps(limit)}, {source}); highest slew {ps(highest[0])} at {highest[1]}; {set_by}")


def constraint_limits(calls):
    limits = {}
    sources = []
    for words in calls:
        flags = [w for w in words if w.startswith("-")]
        values = [w for w in words if not w.startswith("-")]
        if len(values) != 2:
            raise Unreadable(f"set_max_transition {' '.join(words)} is not understood")
        limit = float(values[0])
        if "-data_path" in flags and "-clock_path" not in flags:
            continue
        for target in values[1].split():
            target = "design" if target in ("fle", "fle_slice") else target
            limits[target] = min(limit, limits.get(target, limit))
            sources.append(f"{ps(limit)} ps on {target}")
    return limits, ", ".join(sources)


# layout figures

def lef_files(platform):
    folder = os.path.join(platform, "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in FLAVOURS]
    names += [f"{macro}.lef" for macro in MACROS]
    return [os.path.join(folder, name) for name in names]


def read_layout(path, masters, sites):
    design = check_targets.read_def(path)
    row_sites = {r[0] for r in design["rows"]}
    if not row_sites <= set(sites):
        raise Unreadable(f"the LEFs do not define the row site {sorted(row_sites - set(sites))[0]}")
    design["site_height"] = max(sites[s][1] for s in row_sites)
    return design


def master_area(masters, name):
    master = masters.get(name)
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF gives the size of {name}")
    return master["size"][0] * master["size"][1]


def core_area(design):
    rows = design["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[5] for r in rows), max(r[2] for r in rows) + design["site_height"])
    return (core[2] - core[0]) * (core[3] - core[1])


def placed_areas(design, masters):
    areas = defaultdict(float)
    for component in design["components"].values():
        name = component["master"]
        if FILL.match(name):
            continue
        kind = "taps" if TAP.match(name) else "macros" if name in MACROS else "cells"
        areas[kind] += master_area(masters, name)
    return areas


def added_kind(name):
    if CLOCK_CELL.match(name):
        return "tree"
    if "hold" in name:
        return "hold"
    return "repair"


def check_utilization(design, masters, floorplan, routed):
    """Utilization as the floorplan counts it, judged there; the final figure beside it."""
    core = core_area(floorplan)
    start = placed_areas(floorplan, masters)
    share = sum(start.values()) / core
    report(abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization/slice",
           f"{100 * share:.1f}% of the {core:.1f} um2 core at the floorplan ({start['cells']:.1f} um2 of the netlist's cells "
           f"after the scan swap, {start['taps']:.1f} of taps, {start['macros']:.1f} of macros), "
           f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}")

    final = placed_areas(design, masters)
    added = defaultdict(float)
    for name, component in design["components"].items():
        if FILL.match(component["master"]) or name in floorplan["components"]:
            continue
        kind = "eco" if name not in routed["components"] else added_kind(name)
        added[kind] += master_area(masters, component["master"])
    kept = sum(master_area(masters, c["master"]) for n, c in design["components"].items()
               if n in floorplan["components"] and not FILL.match(c["master"]))
    resized = kept - sum(start.values())
    final_share = sum(final.values()) / core_area(design)
    note("utilization/slice/final",
         f"{100 * final_share:.1f}% after routing: {100 * share:.1f}% at the floorplan, "
         f"{100 * added['tree'] / core:+.1f} points of clock tree, {100 * added['hold'] / core:+.1f} of hold cells, "
         f"{100 * added['repair'] / core:+.1f} of other repair cells, {100 * added['eco'] / core:+.1f} of the ECO's cells, "
         f"{100 * resized / core:+.1f} from resizing")


def hold_cells(design):
    return sum(1 for name, component in design["components"].items()
               if HOLD_CELL.match(name) and HOLD_MASTER.match(component["master"]))


def check_hold_cells(design, slice_design):
    """Hold cells of the block, each slice copy counted, against the release's goal."""
    copies = sum(1 for c in design["components"].values() if c["master"] == "fle_slice")
    if copies != SLICES:
        report(False, "hold_cells/block", f"the top holds {copies} slices, not {SLICES}")
        return
    top, one = hold_cells(design), hold_cells(slice_design)
    block = top + copies * one
    report(block <= HOLD_CELLS_MAX, "hold_cells/block",
           f"{block:,} hold cells ({copies} x {one:,} in the slices, {top:,} in the top); most {HOLD_CELLS_MAX:,}")


def check_aspect(design):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect/top",
           f"{width:.3f} x {height:.3f} um, {aspect:.2f}:1 (target {ASPECT - ASPECT_TOLERANCE:.2f} to {ASPECT + ASPECT_TOLERANCE:.2f}:1)")


def check_channels(design, slice_design):
    die = design["die"]
    width = slice_design["die"][2] - slice_design["die"][0]
    height = slice_design["die"][3] - slice_design["die"][1]
    boxes = []
    for name, component in design["components"].items():
        if component["master"] != "fle_slice":
            continue
        if component["location"] is None:
            raise Unreadable(f"{name} is not placed")
        x, y = component["location"]
        turned = component["orient"] in ("E", "W", "FE", "FW", "R90", "R270")
        w, h = (height, width) if turned else (width, height)
        boxes.append((x, y, x + w, y + h, name))
    if len(boxes) != SLICES:
        report(False, "channels/top", f"the top holds {len(boxes)} slices, not {SLICES}")
        return
    boxes.sort()
    if len({round(b[1], 3) for b in boxes}) != 1:
        report(False, "channels/top", "the slices do not stand in one row")
        return
    channels = [("west column", boxes[0][0] - die[0]),
                ("south strip", min(b[1] for b in boxes) - die[1]),
                ("north strip", die[3] - max(b[3] for b in boxes)),
                ("east margin", die[2] - boxes[-1][2])]
    channels += [(f"east of {boxes[i][4]}", boxes[i + 1][0] - boxes[i][2]) for i in range(len(boxes) - 1)]
    overlapping = [c for c in channels if c[1] < 0]
    wide = [c for c in channels if c[1] > check_targets.MAX_TOP_CHANNEL_UM]
    figures = ", ".join(f"{name} {gap:.3f}" for name, gap in channels[:4])
    between = sorted({round(c[1], 3) for c in channels[4:]})
    text = f"{figures}, between slices {', '.join(f'{w:.3f}' for w in between)} um (at most {check_targets.MAX_TOP_CHANNEL_UM:.0f})"
    if overlapping:
        report(False, "channels/top", f"{overlapping[0][0]} is {overlapping[0][1]:.3f} um: a slice overlaps or leaves the die")
    elif wide:
        report(False, "channels/top", f"{len(wide)} over the limit: {text}")
    else:
        report(True, "channels/top", text)


def flavour_share(design, masters):
    counts = defaultdict(int)
    areas = defaultdict(float)
    for name, component in design["components"].items():
        master = component["master"]
        if FILL.match(master) or TAP.match(master) or master in MACROS or master == "fle_slice":
            continue
        found = CELL_FLAVOUR.search(master)
        if not found:
            raise Unreadable(f"{name} is a {master}, whose threshold voltage is not known")
        flavour = FLAVOURS[found.group(1)]
        counts[flavour] += 1
        areas[flavour] += master_area(masters, master)
    if not counts:
        raise Unreadable("the DEF holds no standard cell")
    return counts, areas


def report_flavour(item, counts, areas):
    count_share = counts["SLVT"] / sum(counts.values())
    area_share = areas["SLVT"] / sum(areas.values())
    report(area_share <= SLVT_SHARE, item,
           f"SLVT {100 * area_share:.1f}% of cell area ({areas['SLVT']:.1f} of {sum(areas.values()):.1f} um2, the bar) and "
           f"{100 * count_share:.1f}% of cells ({counts['SLVT']} of {sum(counts.values())}); "
           f"at most {100 * SLVT_SHARE:.0f}% (taps, fill and macros left out)")


# scan chains

def read_slice_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(read_text(path, "slice chain definitions").splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        found = re.match(r"^(\d+) (\d+) (\S+)$", line)
        if not found:
            raise Unreadable(f"{path} line {number} is not 'chain position instance': {line[:80]}")
        chain, position, name = int(found.group(1)), int(found.group(2)), check_targets.unescape(found.group(3))
        if position != len(chains[chain]):
            raise Unreadable(f"{path} line {number}: chain {chain} jumps to position {position}")
        chains[chain].append(name)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Unreadable(f"{path} does not number its chains from 0 without a gap")
    return dict(chains)


def read_top_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path, "top chain definitions").splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        found = re.match(r"^(\d+) (\d+) (slice|flop|lockup|port) (\S+)(?: chain (\d+) flops (\d+))?$", line)
        if not found or (found.group(3) == "slice") != (found.group(5) is not None):
            raise Unreadable(f"{path} line {number} is not 'chain position kind name': {line[:80]}")
        chain, position, kind = int(found.group(1)), int(found.group(2)), found.group(3)
        name = check_targets.unescape(found.group(4))
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise Unreadable(f"{path} line {number}: chain {chain} jumps to position {position}")
        if (kind == "slice") != (position == 0):
            raise Unreadable(f"{path} line {number}: a chain must begin, and only begin, with its slice chain")
        extra = (int(found.group(5)), int(found.group(6))) if kind == "slice" else None
        entries.append((kind, name, extra))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Unreadable(f"{path} does not number its chains from 0 without a gap")
    for chain, entries in chains.items():
        if entries[-1][0] != "port" or entries[-1][1] != f"scan_out[{chain}]" or [e[0] for e in entries].count("port") != 1:
            raise Unreadable(f"{path}: chain {chain} does not end at scan_out[{chain}]")
    return chains


def scan_flops(design):
    return {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}


def slice_chain_lengths(chains, design):
    flops = scan_flops(design)
    lengths = {}
    seen = set()
    for chain, names in chains.items():
        count = 0
        for position, name in enumerate(names):
            component = design["components"].get(name)
            if component is None:
                raise Unreadable(f"slice chain {chain} names {name}, which the slice's layout lacks")
            if name in seen:
                raise Unreadable(f"{name} stands on two slice chains")
            seen.add(name)
            if component["master"].startswith("SDFH"):
                count += 1
            elif not (component["master"].startswith("DLL") and position == len(names) - 1):
                raise Unreadable(f"slice chain {chain} holds {name}, a {component['master']}, at position {position}")
        lengths[chain] = count
    left = flops - seen
    if left:
        raise Unreadable(f"{len(left)} scan flops of the slice are on no chain, such as {sorted(left)[0]}")
    return lengths


def check_slice_chains(chains_path, design, masters):
    chains = read_slice_chains(chains_path)
    lengths = slice_chain_lengths(chains, design)
    traced = check_targets.trace_chains(design, masters, {})
    compare_traced("scan_chains/slice", lengths, traced)
    values = sorted(lengths.values())
    report(True, "scan_chains/slice",
           f"{len(values)} chains of {values[0]} to {values[-1]} flops, every scan flop on one, the lockup latch last; "
           f"lengths are judged through the top")


def compare_traced(item, lengths, traced):
    broken = [(s, c[2]) for s, c in traced.items() if c[2]]
    if broken:
        raise Unreadable(f"the layout's chain {broken[0][0]} cannot be traced: {broken[0][1]}")
    netlist = {check_targets.bit_index(s): c[0] for s, c in traced.items()}
    differ = [c for c in lengths if netlist.get(c) != lengths[c]]
    if sorted(netlist) != sorted(lengths) or differ:
        chain = differ[0] if differ else None
        report(False, f"{item} netlist", f"the definitions and the layout's wiring disagree"
               + (f": chain {chain} has {lengths[chain]} flops written and {netlist.get(chain)} wired" if differ else
                  f": {len(lengths)} chains written, {len(netlist)} wired"))
    else:
        report(True, f"{item} netlist", f"the layout's wiring gives the same {len(lengths)} lengths as the definitions")


def block_master(slice_design):
    die = slice_design["die"]
    pins = {name: {"direction": pin["direction"], "use": pin["use"], "rects": []}
            for name, pin in slice_design["pins"].items()}
    return {"size": (die[2] - die[0], die[3] - die[1]), "class": "BLOCK", "pins": pins}


def check_top_chains(top_path, slice_path, design, slice_design, masters):
    slice_lengths = slice_chain_lengths(read_slice_chains(slice_path), slice_design)
    chains = read_top_chains(top_path)
    per_slice = len(slice_lengths)
    flops = scan_flops(design)
    seen = set()
    lengths = {}
    for chain, entries in chains.items():
        kind, instance, (slice_chain, written) = entries[0]
        expected = f"g_slice[{chain // per_slice}].u_slice"
        if instance != expected or slice_chain != chain % per_slice:
            raise Unreadable(f"chain {chain} passes {instance} chain {slice_chain}, not {expected} chain {chain % per_slice}")
        if written != slice_lengths[slice_chain]:
            raise Unreadable(f"chain {chain} was stitched against a slice chain of {written} flops, and the slice's has {slice_lengths[slice_chain]}")
        count = slice_lengths[slice_chain]
        for kind, name, _ in entries[1:-1]:
            component = design["components"].get(name)
            if component is None:
                raise Unreadable(f"chain {chain} names {name}, which the top's layout lacks")
            if name in seen:
                raise Unreadable(f"{name} stands on two chains")
            seen.add(name)
            wanted = "SDFH" if kind == "flop" else "DLL"
            if not component["master"].startswith(wanted):
                raise Unreadable(f"chain {chain} gives {name} as a {kind}, and it is a {component['master']}")
            count += kind == "flop"
        lengths[chain] = count
    left = flops - seen
    if left:
        raise Unreadable(f"{len(left)} scan flops of the top are on no chain, such as {sorted(left)[0]}")

    values = list(lengths.values())
    mean = sum(values) / len(values)
    spread = max(abs(v - mean) for v in values) / mean
    longest = max(lengths, key=lengths.get)
    report(max(values) <= check_targets.MAX_CHAIN and spread <= check_targets.CHAIN_SPREAD, "scan_chains/block",
           f"{len(values)} chains of {min(values)} to {max(values)} flops through the slices (chain {longest} longest), "
           f"mean {mean:.1f}, {100 * spread:.2f}% from the mean at most (limits {check_targets.MAX_CHAIN} flops and "
           f"{100 * check_targets.CHAIN_SPREAD:.0f}%)")

    masters = dict(masters, fle_slice=block_master(slice_design))
    inside = check_targets.trace_chains(slice_design, masters, {})
    blocks = {"fle_slice": {check_targets.bit_index(s): c[0] for s, c in inside.items()}}
    traced = check_targets.trace_chains(design, masters, blocks)
    compare_traced("scan_chains/block", lengths, traced)


# levels

class Record:
    def __init__(self, path):
        self.copy = open(path, "w")

    def write(self, text):
        sys.__stdout__.write(text)
        self.copy.write(text)

    def flush(self):
        sys.__stdout__.flush()
        self.copy.flush()


def main():
    parser = argparse.ArgumentParser(description="The project's own checks of a level's final layout, beside sign-off's.")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("--slice-signoff", required=True, help="the slice's sign-off output folder")
    parser.add_argument("--top-signoff", help="the top's sign-off output folder")
    parser.add_argument("--configuration", required=True, help="the level's sign-off configuration, for its modes")
    parser.add_argument("--slice-chains", required=True, help="the slice's chain definitions")
    parser.add_argument("--top-chains", help="the top's chain definitions")
    parser.add_argument("--slice-floorplan", required=True, help="the slice's DEF after the floorplan")
    parser.add_argument("--slice-route", required=True, help="the slice's DEF after detailed routing, ahead of the ECO")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--timer", required=True, help="the timer that runs the Tcl script, OpenSTA or the place-and-route tool")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_layout_flat.tcl"))
    parser.add_argument("--work", required=True, help="folder for the timer's runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--root", default=os.getcwd(), help="the project's root, from which the configuration names its SDC")
    parser.add_argument("--top-netlist", help="development only: another netlist of the top")
    parser.add_argument("--top-layout", help="development only: another DEF of the top")
    parser.add_argument("--without-top-parasitics", action="store_true",
                        help="development only: time the top's nets without parasitics where its SPEF is missing")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    sys.stdout = Record(os.path.join(options.work, "report.txt"))
    slice_level = Level("slice", options.slice_signoff)
    top_level = None
    if options.level == "top":
        if not options.top_signoff or not options.top_chains:
            parser.error("the top needs --top-signoff and --top-chains")
        top_level = Level("top", options.top_signoff, options.top_netlist, options.top_layout)
    print(f"{options.level}: {options.slice_signoff}" + (f" and {options.top_signoff}" if top_level else ""))

    # timing, skew and clock slew
    results = {}
    try:
        sessions, problems = plan_sessions(options.level, slice_level, top_level, options, options.work)
        if problems:
            raise Unreadable("; ".join(problems))
        if top_level and options.without_top_parasitics and not any(s["environment"]["FLE_CHECK_TOP_SPEF"] for s in sessions):
            note("parasitics/top", "development run: the top's nets are timed without parasitics, so no figure below is a sign-off figure")
        results = run_sessions(sessions, options)
    except (Unreadable, OSError) as error:
        report(False, "timing", f"cannot run: {error}")
    if results:
        figures = None
        if options.level == "slice":
            report_path = os.path.join(options.slice_signoff, "report.json")
            try:
                figures = json.loads(read_text(report_path, "sign-off report")).get("figures", {})
            except (Unreadable, ValueError) as error:
                report(False, "calibration", f"cannot run: {error}")
        guarded("netlist", check_netlist, results, options.level, options.without_top_parasitics)
        guarded("timing", check_timing, results, options.level, figures)
        guarded("skew", check_skew, results, "the slice alone" if options.level == "slice" else "the top and all slices, flat")
        guarded("clock_slew", check_clock_slew, results)

    # layout figures and scan chains
    try:
        masters, routing, sites = check_targets.read_lefs(lef_files(options.platform))
        slice_design = read_layout(slice_level.layout, masters, sites)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        report(False, "layout", f"cannot run: {error}")
        slice_design = None
    if slice_design and options.level == "slice":
        def utilization():
            floorplan = read_layout(options.slice_floorplan, masters, sites)
            routed = read_layout(options.slice_route, masters, sites)
            check_utilization(slice_design, masters, floorplan, routed)
        guarded("utilization/slice", utilization)
        guarded("slvt/slice", lambda: report_flavour("slvt/slice", *flavour_share(slice_design, masters)))
        guarded("scan_chains/slice", check_slice_chains, options.slice_chains, slice_design, masters)
    if slice_design and options.level == "top":
        try:
            design = read_layout(top_level.layout, masters, sites)
        except (Unreadable, OSError, ValueError, IndexError) as error:
            report(False, "layout/top", f"cannot run: {error}")
            design = None
        if design:
            guarded("channels/top", check_channels, design, slice_design)
            guarded("aspect/top", check_aspect, design)
            guarded("hold_cells/block", check_hold_cells, design, slice_design)

            def block_share():
                top_counts, top_areas = flavour_share(design, masters)
                slice_counts, slice_areas = flavour_share(slice_design, masters)
                copies = sum(1 for c in design["components"].values() if c["master"] == "fle_slice")
                report_flavour("slvt/top", top_counts, top_areas)
                report_flavour("slvt/block", {k: top_counts[k] + copies * slice_counts[k] for k in FLAVOURS.values()},
                               {k: top_areas[k] + copies * slice_areas[k] for k in FLAVOURS.values()})
            guarded("slvt/block", block_share)
            guarded("scan_chains/block", check_top_chains, options.top_chains, options.slice_chains, design, slice_design, masters)

    failures = check_targets.failures
    print(f"{'FAIL' if failures else 'PASS'}  {options.level}: {failures} items failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
