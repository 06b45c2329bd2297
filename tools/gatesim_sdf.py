#!/usr/bin/env python3
"""Reads the annotation and timing check summaries of a timed run in the simulator's log."""

import argparse
import re
import sys

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+); "
    r"NTC \(31\.9\) (?P<shifted>\d+) delayed nets shifted on \d+ instances \(max \d+ ticks\), "
    r"(?P<offsets>\d+) check offsets \((?P<looser>\d+) looser than their own limit from sharing\), (?P<infeasible>\d+) infeasible; "
    r"macro shells: (?P<shells_matched>\d+)/(?P<shells>\d+) matched"
)
CHECKS = re.compile(
    r"^\[tchk\] timing checks \(notifier x-injection (?P<injection>ON|OFF).*\): "
    r"(?P<violations>\d+) violation\(s\) on (?P<instances>\d+) instance\(s\)$"
)


def wires_to_ports(path):
    """INTERCONNECT entries of the design's own cell that end at one of its ports."""
    count = 0
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped == "(INSTANCE)":
                inside = True
            elif stripped.startswith("(INSTANCE "):
                inside = False
            elif inside and stripped.startswith("(INTERCONNECT "):
                terms = stripped.split()
                if len(terms) < 3:
                    raise OSError(f"an unread line: {stripped}")
                if "/" not in terms[2]:
                    count += 1
    return count


def read(path, macros):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"{path}: {error}"], None
    annotations = [found for found in map(ANNOTATION.match, lines) if found]
    checks = [found for found in map(CHECKS.match, lines) if found]
    problems = []
    if len(annotations) != 1:
        problems.append(f"{len(annotations)} annotation summaries, expected one")
    if len(checks) != 1:
        problems.append(f"{len(checks)} timing check summaries, expected one")
    if problems:
        return problems, None

    annotation = {key: (int(value) if value.isdigit() else value) for key, value in annotations[0].groupdict().items()}
    check = checks[0].groupdict()

    # The simulator applies no wire that ends at the scope's own ports, so those are left out.
    try:
        annotation["ports"] = wires_to_ports(annotation["file"])
    except OSError as error:
        return [f"{annotation['file']}: {error}"], None
    annotation["wires"] -= annotation["ports"]
    pairs = [
        ("cells", "matched"),
        ("paths", "paths_applied"),
        ("wires", "wires_applied"),
        ("checks", "checks_applied"),
        ("shells", "shells_matched"),
    ]
    for total, applied in pairs:
        if annotation[total] != annotation[applied]:
            problems.append(f"{annotation[applied]} of {annotation[total]} {total} applied")
    for count in ("missing", "mismatch", "unresolved", "skipped", "errors", "clamped"):
        if annotation[count] != 0:
            problems.append(f"{count}: {annotation[count]}")
    if annotation["cells"] == 0 or annotation["paths"] == 0 or annotation["checks"] == 0:
        problems.append("the file annotates no cells, paths or checks")
    if annotation["shells"] != macros:
        problems.append(f"{annotation['shells']} macros annotated, expected {macros}")
    if check["injection"] != "ON":
        problems.append("violations do not set the flops unknown")
    if int(check["violations"]) != 0:
        problems.append(f"{check['violations']} timing check violations on {check['instances']} instances")

    summary = (f"{annotation['file']} ({annotation['corner']}): {annotation['cells']} cells, {annotation['paths']} paths, "
               f"{annotation['wires']} wires (and {annotation['ports']} to ports), {annotation['checks']} checks, {annotation['shells']} macros; "
               f"negative limits: {annotation['offsets']} check offsets, {annotation['looser']} looser than their "
               f"limit, {annotation['infeasible']} windows infeasible; {check['violations']} violations")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macro instances that the file must time")
    options = parser.parse_args()
    problems, summary = read(options.log, options.macros)
    if summary:
        print(f"timed: {summary}")
    for problem in problems:
        print(f"timed: {problem}")
    print(f"timed: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
