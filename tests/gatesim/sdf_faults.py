#!/usr/bin/env python3
"""Writes a faulty copy of an SDF file for the negative runs of the timed scan runs."""

import argparse
import re
import sys

HOLD = re.compile(r"^(\s*\(HOLD (?:\(COND \S+ )?\((?:posedge|negedge) SI\)\)? .*) \([^()]*\)\)$")


# the hold limits of the first scan flop's scan input become 5 ns, so every bit shifted into it
# violates hold
def spoil_hold(lines):
    out = []
    state = "before"
    instance = None
    changed = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "(CELL" and state == "inside":
            state = "after"
        if stripped.startswith('(CELLTYPE "SDFH') and state == "before":
            state = "inside"
        if state == "inside" and stripped.startswith("(INSTANCE "):
            instance = stripped[len("(INSTANCE "):-1]
        found = HOLD.match(line) if state == "inside" else None
        if found:
            out.append(f"{found.group(1)} (5000.0000::5000.0000))")
            changed += 1
            continue
        out.append(line)
    return out, changed, instance


# a cell entry for an instance that the netlist does not hold, behind the design's own cell
def add_missing(lines):
    for index, line in enumerate(lines):
        if line.strip() == "(INSTANCE)":
            break
    else:
        return lines, 0
    depth = 0
    for end in range(index - 2, len(lines)):
        depth += lines[end].count("(") - lines[end].count(")")
        if depth == 0 and end > index:
            break
    entry = [
        " (CELL",
        '  (CELLTYPE "BUFx2_ASAP7_75t_R")',
        "  (INSTANCE no_such_buffer)",
        "  (DELAY",
        "   (ABSOLUTE",
        "    (IOPATH A Y (10.0000::10.0000) (10.0000::10.0000))",
        "   )",
        "  )",
        " )",
    ]
    return lines[:end + 1] + entry + lines[end + 1:], 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=("hold", "missing"), required=True)
    options = parser.parse_args()
    with open(options.sdf) as handle:
        lines = handle.read().splitlines()
    if options.fault == "hold":
        out, changed, instance = spoil_hold(lines)
        where = f"hold limits of {instance}"
    else:
        out, changed = add_missing(lines)
        where = "a cell entry for no_such_buffer"
    if changed == 0:
        print(f"sdf faults: {options.sdf} gave no place for the {options.fault} fault")
        return 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"sdf faults: {options.out}: {changed} {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
