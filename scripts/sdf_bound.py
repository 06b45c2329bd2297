#!/usr/bin/env python3
"""Writes a copy of an SDF file in which each setup and hold limit of a cell's data pin is the
largest that any edge or condition of that pin gives, and at least zero."""

import argparse
import re
import sys

CHECK = re.compile(
    r"^(?P<indent>\s*)\((?P<kind>SETUP|HOLD) (?P<data>\(COND \S+ \((?:posedge|negedge) \S+\)\)|\((?:posedge|negedge) \S+\)|\S+) "
    r"(?P<reference>\(COND \S+ \((?:posedge|negedge) \S+\)\)|\((?:posedge|negedge) \S+\)|\S+) "
    r"\((?P<low>-?[\d.]+)?:(?P<typical>-?[\d.]+)?:(?P<high>-?[\d.]+)?\)\)$"
)
PORT = re.compile(r"^(?:\(COND \S+ )?\(?(?:(?:posedge|negedge) )?(?P<port>[^()\s]+)\)?\)?$")
EDGE = re.compile(r"(posedge|negedge)")


class Unreadable(Exception):
    pass


def port_of(term):
    found = PORT.match(term)
    if not found:
        raise Unreadable(f"no port in {term}")
    return found.group("port")


def reference_edge(term):
    found = EDGE.search(term)
    return (found.group(1) if found else "") + " " + port_of(term)


# With no negative limit left the simulator needs no delayed signals, whose sharing between
# the checks of a cell can leave some checks looser than their own limit.
def bound(lines):
    out = []
    block = []
    inside = False
    counts = {"checks": 0, "raised": 0, "blocks": 0}

    def flush():
        groups = {}
        parsed = []
        for line in block:
            found = CHECK.match(line)
            if not found:
                parsed.append((line, None))
                continue
            key = (found.group("kind"), port_of(found.group("data")), reference_edge(found.group("reference")))
            values = [found.group(name) for name in ("low", "typical", "high")]
            limits = groups.setdefault(key, [0.0, 0.0, 0.0])
            for index, value in enumerate(values):
                if value is not None:
                    limits[index] = max(limits[index], float(value))
            parsed.append((line, (found, key, values)))
        for line, entry in parsed:
            if entry is None:
                out.append(line)
                continue
            found, key, values = entry
            counts["checks"] += 1
            limits = groups[key]
            written = []
            for index, value in enumerate(values):
                if value is None:
                    written.append("")
                    continue
                if limits[index] > float(value):
                    counts["raised"] += 1
                written.append(f"{limits[index]:.4f}")
            out.append(f"{found.group('indent')}({found.group('kind')} {found.group('data')} {found.group('reference')} "
                       f"({written[0]}:{written[1]}:{written[2]}))")
        counts["blocks"] += 1
        block.clear()

    for line in lines:
        stripped = line.strip()
        if stripped == "(TIMINGCHECK":
            if inside:
                raise Unreadable("a TIMINGCHECK block inside another")
            inside = True
            out.append(line)
            continue
        if inside and stripped == ")":
            flush()
            inside = False
            out.append(line)
            continue
        if inside:
            if stripped.startswith(("(SETUP ", "(HOLD ")) and not CHECK.match(line):
                raise Unreadable(f"an unread check: {stripped}")
            block.append(line)
            continue
        out.append(line)
    if inside:
        raise Unreadable("the file ends inside a TIMINGCHECK block")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        with open(options.sdf) as handle:
            lines = handle.read().splitlines()
        out, counts = bound(lines)
    except (OSError, Unreadable) as error:
        print(f"sdf bound: {error}")
        return 1
    if counts["checks"] == 0:
        print(f"sdf bound: {options.sdf} holds no setup or hold limit")
        return 1
    with open(options.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"sdf bound: {counts['checks']} setup and hold limits in {counts['blocks']} cells, {counts['raised']} values raised")
    return 0


if __name__ == "__main__":
    sys.exit(main())
