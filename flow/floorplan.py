#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# Figures of the plan, section Floorplan. The arrangement is the plan's; every
# size follows from the netlist and the LEF views:
#
#   slice utilization      0.53   cells, taps and macros over the core
#   macro halo for rows    2 um   rows are cut this far from each macro
#   least tapped row       14 um  shorter rows beside a macro get no tap
#   tap pitch              25 um  the platform's tap distance
#   block west column      12 um  clock entry, TAP, decoder, scheduler
#   block south strip      10 um  key retiming, command broadcast
#   block north strip      8 um   result retiming, scan and BIST routes
#   slice spacing          4 um   channel between slices
#   widest block channel   12 um
#   slices in a row        8
#   block aspect ratio     7:1    the slice's height follows from it
#   row setback            0.54 um rows start this far inside the south and
#                                 north die edges, at both levels
#
# The slice's bands hold the registers that the plan puts there (input
# register, key selectors and command queue in the south band, the result
# register in the north band), with the logic of the whole netlist shared out
# by register area, at the logic density that the utilization leaves.
SLICE_UTILIZATION = 0.53
ROW_HALO_UM = 2.0
MIN_TAPPED_ROW_UM = 14.0
TAP_PITCH_UM = 25.0
TOP_WEST_UM = 12.0
TOP_SOUTH_UM = 10.0
TOP_NORTH_UM = 8.0
TOP_GAP_UM = 4.0
TOP_MAX_CHANNEL_UM = 12.0
SLICES = 8
BLOCK_ASPECT = 7.0

# Rows stop short of the south and north die edges, so that nothing drawn at a row's edge lies
# past the die, where the parser and the action stage abut the block. The kit's cells draw past
# their boundary by up to 22 nm (gate cut), the rails by 9 nm (half their width), and the M5
# straps end 23 nm past the last rail for the rail vias' enclosure; the pins start at the die edge
# and reach inward. The most, 23 nm, is rounded up to the rails' pitch of two rows, so that the
# first row keeps its orientation and the rails, the tracks and the macros' grid stay aligned.
EDGE_OVERHANG_UM = 0.023

SITE_UM = 0.054
ROW_UM = 0.27
# a multiple of the rows and of the M4 track pitch, so macro pins sit on tracks
MACRO_Y_GRID_UM = 2.16
# a multiple of the sites and of the M5 track pitch
MACRO_X_GRID_UM = 0.432

SOUTH_BAND = re.compile(r"^(u_input|u_select|u_command)\.")
NORTH_BAND = re.compile(r"^u_output\.(res_vector|res_tag|res_valid)")
FIFO = re.compile(r"^u_output\.")
STAGE = re.compile(r"^g_stage\[(\d+)\]\.")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)(_ASAP7_75t_\w+)$")
# the TAP's registers run on tck and stay out of the chains
UNSCANNED = re.compile(r"^u_tap\.")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


ROW_SETBACK_UM = snap_up(EDGE_OVERHANG_UM, 2 * ROW_UM)


def core_of(width, height):
    """The die less the row setback at the south and north edges."""
    return [0, round(ROW_SETBACK_UM, 4), round(width, 4), round(height - ROW_SETBACK_UM, 4)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master is not None:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist):
    instances = []
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def scan_master(master, sizes):
    match = SCAN_TWIN.match(master)
    if match is None:
        return master
    twin = f"SDFHx{match.group(1)}{match.group(2)}"
    return twin if twin in sizes else master


def netlist_figures(netlist, sizes, macro_masters):
    figures = {"cells": 0, "cell_area": 0.0, "flops": 0, "flop_area": 0.0,
               "macros": [], "macro_area": 0.0, "south_flops": 0.0,
               "north_flops": 0.0, "fifo_flops": 0.0, "stage_flops": {}, "stage_area": {}}
    for master, name in read_instances(netlist):
        if master in macro_masters:
            width, height = sizes[master]
            figures["macros"].append((master, name))
            figures["macro_area"] += width * height
            continue
        if master not in sizes:
            continue
        placed = master if UNSCANNED.match(name) else scan_master(master, sizes)
        width, height = sizes[placed]
        figures["cells"] += 1
        figures["cell_area"] += width * height
        if placed.startswith("SDFH"):
            figures["flops"] += 1
            figures["flop_area"] += width * height
            if SOUTH_BAND.match(name):
                figures["south_flops"] += width * height
            elif NORTH_BAND.match(name):
                figures["north_flops"] += width * height
            elif FIFO.match(name):
                figures["fifo_flops"] += width * height
            stage = STAGE.match(name)
            if stage:
                index = int(stage.group(1))
                figures["stage_flops"][index] = figures["stage_flops"].get(index, 0) + 1
                figures["stage_area"][index] = figures["stage_area"].get(index, 0.0) + width * height
    return figures


def tap_area(width, height, sizes, tap_master):
    tap_width, tap_height = sizes[tap_master]
    rows = height / ROW_UM
    per_row = math.ceil(width / TAP_PITCH_UM) + 2
    return rows * per_row * tap_width * tap_height


def block_height(slice_area):
    """Slice height at which the block of SLICES in a row meets the aspect ratio."""
    fixed_width = TOP_WEST_UM + (SLICES - 1) * TOP_GAP_UM + TOP_GAP_UM
    fixed_height = TOP_SOUTH_UM + TOP_NORTH_UM
    a = BLOCK_ASPECT
    b = BLOCK_ASPECT * fixed_height - fixed_width
    return (-b + math.sqrt(b * b + 4 * a * SLICES * slice_area)) / (2 * a)


def arrange_columns(stages):
    """Column orientations and the channels between them, west to east.

    Columns stand back to back in pairs, the first facing west and the second east, so that
    two stages share each channel. The first column faces east, and a channel stands east of
    every east-facing column.
    """
    orients = ["MY" if stage % 2 == 0 else "R0" for stage in range(stages)]
    channels = []
    for stage in range(0, stages, 2):
        channels.append({"after": stage, "stages": [stage, stage + 1] if stage + 1 < stages else [stage]})
    return orients, channels


def plan_slice(args, sizes):
    exact = sizes[args.exact_macro]
    range_ = sizes[args.range_macro]
    figures = netlist_figures(args.netlist, sizes, {args.exact_macro, args.range_macro})
    stages = len(figures["stage_flops"])
    macro_width = max(exact[0], range_[0])
    if len(figures["macros"]) != 2 * stages:
        sys.exit(f"floorplan: {len(figures['macros'])} macros for {stages} stages")

    logic_share = figures["cell_area"] / figures["flop_area"]
    north_area = figures["north_flops"] * logic_share

    # utilization sets the core and the block's aspect its height; taps follow the outline
    taps = 0.0
    for _ in range(3):
        core_area = (figures["macro_area"] + figures["cell_area"] + taps) / SLICE_UTILIZATION
        height = snap_up(block_height(core_area), ROW_UM)
        width = core_area / height
        taps = tap_area(width, height, sizes, args.tap_cell)
    density = figures["cell_area"] / (core_area - figures["macro_area"])

    # channels share the logic width by the registers of the stages they serve, the output
    # fifo counting with the last stage
    orients, channels = arrange_columns(stages)
    pair_pitch = snap_up(macro_width, MACRO_X_GRID_UM)
    logic_width = width - stages * macro_width
    weights = []
    for channel in channels:
        weight = sum(figures["stage_area"][stage] for stage in channel["stages"])
        if stages - 1 in channel["stages"]:
            weight += figures["fifo_flops"]
        weights.append(weight)
    x = 0.0
    columns = {}
    for index, channel in enumerate(channels):
        stage = channel["after"]
        if stage > 0:
            x = columns[stage - 1]["x"] + pair_pitch
        columns[stage] = {"x": round(x, 4), "orient": orients[stage]}
        channel["x0"] = round(x + macro_width, 4)
        x = snap_up(x + macro_width + logic_width * weights[index] / sum(weights), MACRO_X_GRID_UM)
        channel["x1"] = round(x, 4)
        if stage + 1 < stages:
            columns[stage + 1] = {"x": round(x, 4), "orient": orients[stage + 1]}
            x += macro_width
    width = snap_up(x, SITE_UM)

    north = snap_up(north_area / (density * (width - columns[stages - 1]["x"])) + ROW_HALO_UM, ROW_UM)
    exact_y = snap_down(height - north - exact[1], MACRO_Y_GRID_UM)
    range_y = snap_down(exact_y - range_[1], MACRO_Y_GRID_UM)
    north = height - exact_y - exact[1]
    for column in columns.values():
        column["exact_y"] = round(exact_y, 4)
        column["range_y"] = round(range_y, 4)

    narrowest = None
    for channel in channels:
        halos = (channel["x0"] > 0) + (channel["x1"] < width)
        rows = channel["x1"] - channel["x0"] - halos * ROW_HALO_UM
        channel["rows"] = round(rows, 4)
        narrowest = rows if narrowest is None else min(narrowest, rows)
    if narrowest < MIN_TAPPED_ROW_UM:
        sys.exit(f"floorplan: channel rows of {narrowest:.2f} um get no taps")

    rows_height = height - 2 * ROW_SETBACK_UM
    core = width * rows_height
    taps = tap_area(width, rows_height, sizes, args.tap_cell)
    utilization = (figures["macro_area"] + figures["cell_area"] + taps) / core
    block_width = TOP_WEST_UM + SLICES * width + SLICES * TOP_GAP_UM
    block_aspect = block_width / (height + TOP_SOUTH_UM + TOP_NORTH_UM)
    geometry = {
        "level": "slice",
        "die": [0, 0, round(width, 4), round(height, 4)],
        "core": core_of(width, height),
        "stages": stages,
        "south": round(range_y, 4),
        "north": round(north, 4),
        "columns": columns,
        "channels": {index: {key: channel[key] for key in ("x0", "x1", "stages")}
                     for index, channel in enumerate(channels)},
        "exact_macro": args.exact_macro,
        "range_macro": args.range_macro,
    }
    table = [
        ("macros", f"{len(figures['macros'])}", f"{figures['macro_area']:.1f} um2"),
        ("cells after scan swap", f"{figures['cells']}", f"{figures['cell_area']:.1f} um2"),
        ("scan flops", f"{figures['flops']}", f"{figures['flop_area']:.1f} um2"),
        ("taps, estimated", "", f"{taps:.1f} um2"),
        ("die at utilization", f"{SLICE_UTILIZATION:.2f}", f"{width * height:.1f} um2"),
        ("outline", f"{width:.3f} x {height:.3f}", f"aspect {height / width:.2f}"),
        ("rows set back south and north", "", f"{ROW_SETBACK_UM:.2f} um"),
        ("core in rows", f"{width:.3f} x {rows_height:.3f}", f"{core:.1f} um2"),
        ("block outline, estimated", f"{block_width:.1f} um wide", f"aspect {block_aspect:.2f}:1"),
        ("utilization", "", f"{100 * utilization:.1f} %"),
        ("logic density", "", f"{100 * figures['cell_area'] / (core - figures['macro_area']):.1f} %"),
        ("logic per register area", f"{logic_share:.2f}", ""),
        ("south band", "", f"{range_y:.2f} um"),
        ("north band", f"{north_area:.1f} um2", f"{north:.2f} um"),
    ]
    for index, channel in enumerate(channels):
        served = "+".join(str(stage) for stage in channel["stages"])
        table.append((f"channel {index}, stages {served}", f"{channel['x0']:.3f}-{channel['x1']:.3f}",
                      f"rows {channel['rows']:.3f} um"))
    for stage in range(stages):
        table.append((f"stage {stage} column", f"{columns[stage]['orient']} at {columns[stage]['x']:.3f}",
                      f"{figures['stage_flops'][stage]} registers"))
    return geometry, table


def plan_top(args, sizes):
    slice_width, slice_height = sizes[args.slice_macro]
    figures = netlist_figures(args.netlist, sizes, {args.slice_macro})
    slices = len(figures["macros"])
    south = snap_up(TOP_SOUTH_UM, MACRO_Y_GRID_UM)
    west = snap_down(TOP_WEST_UM, MACRO_X_GRID_UM)
    gap = snap_up(slice_width + TOP_GAP_UM, MACRO_X_GRID_UM) - slice_width
    positions = [round(west + index * (slice_width + gap), 4) for index in range(slices)]
    width = snap_up(positions[-1] + slice_width + gap, SITE_UM)
    height = snap_up(south + slice_height + TOP_NORTH_UM, ROW_UM)
    east = width - positions[-1] - slice_width
    north = height - south - slice_height
    for name, value in (("west", west), ("south", south), ("north", north), ("gap", gap), ("east", east)):
        if value > TOP_MAX_CHANNEL_UM:
            sys.exit(f"floorplan: the {name} channel of {value:.2f} um is over {TOP_MAX_CHANNEL_UM} um")
    core = width * (height - 2 * ROW_SETBACK_UM)
    free = core - figures["macro_area"]
    taps = (tap_area(width, south + north - 2 * ROW_SETBACK_UM, sizes, args.tap_cell)
            + tap_area(west, slice_height, sizes, args.tap_cell))
    geometry = {
        "level": "top",
        "die": [0, 0, round(width, 4), round(height, 4)],
        "core": core_of(width, height),
        "slice_macro": args.slice_macro,
        "slice_y": round(south, 4),
        "slice_x": positions,
        "slice_width": slice_width,
        "slice_height": slice_height,
        "west": round(west, 4),
        "south": round(south, 4),
        "north": round(north, 4),
        "gap": round(gap, 4),
    }
    table = [
        ("slices", f"{slices}", f"{slice_width:.3f} x {slice_height:.3f} um"),
        ("top cells after scan swap", f"{figures['cells']}", f"{figures['cell_area']:.1f} um2"),
        ("top scan flops", f"{figures['flops']}", f"{figures['flop_area']:.1f} um2"),
        ("taps, estimated", "", f"{taps:.1f} um2"),
        ("outline", f"{width:.3f} x {height:.3f}", f"aspect {width / height:.2f}:1"),
        ("rows set back south and north", "", f"{ROW_SETBACK_UM:.2f} um"),
        ("west column", "", f"{west:.3f} um"),
        ("south strip", "", f"{south:.3f} um"),
        ("north strip", "", f"{north:.3f} um"),
        ("between slices", "", f"{gap:.3f} um"),
        ("east margin", "", f"{east:.3f} um"),
        ("density of the strips", "", f"{100 * (figures['cell_area'] + taps) / free:.1f} %"),
        ("utilization", "", f"{100 * (figures['macro_area'] + figures['cell_area'] + taps) / core:.1f} %"),
    ]
    return geometry, table


def tcl_value(value):
    if isinstance(value, dict):
        return "[dict create " + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "]"
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_value(item) for item in value) + "]"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="floorplan geometry from a synthesized netlist")
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--exact-macro", default="fakeram_256x128")
    parser.add_argument("--range-macro", default="fakeram_256x64")
    parser.add_argument("--slice-macro", default="fle_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    geometry, table = (plan_slice if args.level == "slice" else plan_top)(args, sizes)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = " ".join(str(value) for value in geometry["die"])
    core = " ".join(str(value) for value in geometry["core"])
    (out / "geometry.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    lines = [f"set ::fle_geometry {tcl_value(geometry)}"]
    (out / "geometry.tcl").write_text("\n".join(lines) + "\n")
    width = max(len(row[0]) for row in table)
    text = "\n".join(f"{row[0]:<{width}}  {row[1]:>22}  {row[2]:>16}" for row in table)
    (out / "floorplan.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
