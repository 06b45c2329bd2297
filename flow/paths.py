#!/usr/bin/env python3
import re
import sys

CELL = re.compile(r"^\s*(\d+\s+)?[-\d.]+\s+[-\d.]+\s+[\^v]\s+\S+/\S+\s+\((\S+)\)")


def paths(text):
    path = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "end": "", "cells": 0, "slack": None, "arrival": False}
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif "data arrival time" in line:
            path["arrival"] = True
        elif not path["arrival"] and CELL.match(line):
            path["cells"] += 1
        elif "slack (" in line:
            path["slack"] = float(line.split()[0])
            yield path
            path = None


def main():
    rows = sorted(paths(open(sys.argv[1]).read()), key=lambda row: row["slack"])
    print(f"{'slack':>8}  {'depth':>5}  start -> end")
    for row in rows:
        # the launching register counts as no level of logic
        print(f"{row['slack']:8.1f}  {max(row['cells'] - 1, 0):5d}  {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
