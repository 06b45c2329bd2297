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

SITE_UM = 0.054
ROW_UM = 0.27
# a multiple of the rows and of the M4 track pitch, so macro pins sit on tracks
MACRO_Y_GRID_UM = 2.16
# a multiple of the sites and of the M5 track pitch
MACRO_X_GRID_UM = 0.432

SOUTH_BAND = re.compile(r"^(u_input|u_select|u_command)\.")
NORTH_BAND = re.compile(r"^u_output\.(res_vector|res_tag|res_valid)")
STAGE = re.compile(r"^g_stage\[(\d+)\]\.")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)(_ASAP7_75t_\w+)$")
# the TAP's registers run on tck and stay out of the chains
UNSCANNED = re.compile(r"^u_tap\.")


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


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
               "north_flops": 0.0, "stage_flops": {}}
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
            stage = STAGE.match(name)
            if stage:
                index = int(stage.group(1))
                figures["stage_flops"][index] = figures["stage_flops"].get(index, 0) + 1
    return figures


def tap_area(width, height, sizes, tap_master):
    tap_width, tap_height = sizes[tap_master]
    rows = height / ROW_UM
    per_row = math.ceil(width / TAP_PITCH_UM) + 2
    return rows * per_row * tap_width * tap_height


def plan_slice(args, sizes):
    exact = sizes[args.exact_macro]
    range_ = sizes[args.range_macro]
    figures = netlist_figures(args.netlist, sizes, {args.exact_macro, args.range_macro})
    stages = len(figures["stage_flops"])
    macro_width = max(exact[0], range_[0])
    if len(figures["macros"]) != 2 * stages:
        sys.exit(f"floorplan: {len(figures['macros'])} macros for {stages} stages")

    logic_share = figures["cell_area"] / figures["flop_area"]
    south_area = figures["south_flops"] * logic_share
    north_area = figures["north_flops"] * logic_share

    # utilization sets the core; taps depend on the outline, so settle it twice
    taps = 0.0
    width = height = 0.0
    for _ in range(3):
        core_area = (figures["macro_area"] + figures["cell_area"] + taps) / SLICE_UTILIZATION
        density = figures["cell_area"] / (core_area - figures["macro_area"])
        stack = exact[1] + range_[1]
        width = core_area / (stack + 20.0) if width == 0 else width
        for _ in range(20):
            south = snap_up(south_area / (density * width) + ROW_HALO_UM, MACRO_Y_GRID_UM)
            range_y = south
            exact_y = snap_up(range_y + range_[1], MACRO_Y_GRID_UM)
            north = snap_up(north_area / (density * width / stages) + ROW_HALO_UM, ROW_UM)
            height = snap_up(exact_y + exact[1] + north, ROW_UM)
            width = core_area / height
        taps = tap_area(width, height, sizes, args.tap_cell)

    pitch = snap_up(width / stages, MACRO_X_GRID_UM)
    channel = pitch - macro_width
    columns = {}
    for stage in range(stages):
        x = snap_down(channel + stage * pitch, SITE_UM)
        columns[stage] = {"x": round(x, 4), "exact_y": round(exact_y, 4), "range_y": round(range_y, 4)}
    width = snap_up(columns[stages - 1]["x"] + macro_width, SITE_UM)
    rows_beside = channel - 2 * ROW_HALO_UM
    if rows_beside < MIN_TAPPED_ROW_UM:
        sys.exit(f"floorplan: channel rows of {rows_beside:.2f} um get no taps")

    core = width * height
    taps = tap_area(width, height, sizes, args.tap_cell)
    utilization = (figures["macro_area"] + figures["cell_area"] + taps) / core
    geometry = {
        "level": "slice",
        "die": [0, 0, round(width, 4), round(height, 4)],
        "core": [0, 0, round(width, 4), round(height, 4)],
        "stages": stages,
        "pitch": round(pitch, 4),
        "channel": round(channel, 4),
        "south": round(south, 4),
        "north": round(height - exact_y - exact[1], 4),
        "columns": columns,
        "exact_macro": args.exact_macro,
        "range_macro": args.range_macro,
    }
    table = [
        ("macros", f"{len(figures['macros'])}", f"{figures['macro_area']:.1f} um2"),
        ("cells after scan swap", f"{figures['cells']}", f"{figures['cell_area']:.1f} um2"),
        ("scan flops", f"{figures['flops']}", f"{figures['flop_area']:.1f} um2"),
        ("taps, estimated", "", f"{taps:.1f} um2"),
        ("core at utilization", f"{SLICE_UTILIZATION:.2f}", f"{core:.1f} um2"),
        ("outline", f"{width:.3f} x {height:.3f}", f"aspect {height / width:.2f}"),
        ("utilization", "", f"{100 * utilization:.1f} %"),
        ("logic density", "", f"{100 * figures['cell_area'] / (core - figures['macro_area']):.1f} %"),
        ("logic per register area", f"{logic_share:.2f}", ""),
        ("south band", f"{south_area:.1f} um2", f"{south:.2f} um"),
        ("north band", f"{north_area:.1f} um2", f"{geometry['north']:.2f} um"),
        ("column pitch", f"{stages} stages", f"{pitch:.3f} um"),
        ("logic channel", "", f"{channel:.3f} um"),
        ("channel rows beside macros", f"halo {ROW_HALO_UM}", f"{rows_beside:.3f} um"),
    ]
    for stage in range(stages):
        table.append((f"stage {stage} registers", f"{figures['stage_flops'][stage]}", ""))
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
    free = width * height - figures["macro_area"]
    taps = tap_area(width, south + north, sizes, args.tap_cell) + tap_area(west, slice_height, sizes, args.tap_cell)
    geometry = {
        "level": "top",
        "die": [0, 0, round(width, 4), round(height, 4)],
        "core": [0, 0, round(width, 4), round(height, 4)],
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
        ("west column", "", f"{west:.3f} um"),
        ("south strip", "", f"{south:.3f} um"),
        ("north strip", "", f"{north:.3f} um"),
        ("between slices", "", f"{gap:.3f} um"),
        ("east margin", "", f"{east:.3f} um"),
        ("density of the strips", "", f"{100 * (figures['cell_area'] + taps) / free:.1f} %"),
        ("utilization", "", f"{100 * (figures['macro_area'] + figures['cell_area'] + taps) / (width * height):.1f} %"),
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
