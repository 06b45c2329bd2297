#!/usr/bin/env python3
"""The flow's timer against sign-off's on port paths.

'ends' takes, from sign-off's timing facts of one level and mode (sta.tsv at SS and FF), the
20 worst port paths of each kind and check: those that end at an output and those that
start at an input, in setup and hold at both corners. 'compare' sets the flow's timer's slack at those endpoints
(flow/port_timing.tcl) beside sign-off's. It fails where setup at SS or hold at FF differs by
more than the limit, or where an endpoint was not matched or not timed; setup at FF and hold
at SS are listed beside them and not judged.
"""
import argparse
import os
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}
JUDGED = {("max", "slow"), ("min", "fast")}


def signoff_slacks(timing, mode, corner):
    """{(side, endpoint): (slack ps, start port or '-')} of the port paths in one sign-off session.

    An endpoint can stand in several path groups; the worst of its port paths counts."""
    path = os.path.join(timing, mode, CORNERS[corner], "sta.tsv")
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise SystemExit(f"{path}: unread slack line: {line.strip()}")
            side, role, port, slack, end, start = fields[1:]
            if port != "1" and "/" in start:
                continue
            value = float(slack) * 1000.0
            if (side, end) not in found or value < found[(side, end)][0]:
                found[(side, end)] = (value, "-" if port == "1" else start)
    if not found:
        raise SystemExit(f"{path}: no port path")
    return found


def write_ends(args):
    os.makedirs(args.out, exist_ok=True)
    for corner in CORNERS:
        slacks = signoff_slacks(args.timing, args.mode, corner)
        for side in SIDES:
            rows = sorted((slack, end, start) for (each, end), (slack, start) in slacks.items() if each == side)
            outputs = [row for row in rows if row[2] == "-"][: args.count]
            inputs = [row for row in rows if row[2] != "-"][: args.count]
            with open(os.path.join(args.out, f"{corner}_{side}.txt"), "w") as handle:
                handle.write("".join(f"{end} {start}\n" for slack, end, start in outputs + inputs))
    return 0


def compare(args):
    failures = 0
    worst = 0.0
    others = 0.0
    lines = []
    with open(args.report) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows:
        print(f"FAIL  {args.label}: the flow's report {args.report} is empty")
        return 1
    signoff = {corner: signoff_slacks(args.timing, args.mode, corner) for corner in CORNERS}
    for row in rows:
        if len(row) != 4:
            print(f"FAIL  {args.label}: unread line in {args.report}: {' '.join(row)}")
            failures += 1
            continue
        corner, side, end, value = row
        slack, start = signoff[corner][(side, end)]
        if value in ("unmatched", "unconstrained"):
            lines.append(f"{SIDES[side]:5} {CORNERS[corner]}  {end:<58} {slack:9.2f}  {value}")
            failures += 1
            continue
        flow = float(value)
        difference = flow - slack
        if (side, corner) in JUDGED:
            worst = max(worst, abs(difference))
            mark = "" if abs(difference) <= args.limit else "  over"
            failures += bool(mark)
        else:
            others = max(others, abs(difference))
            mark = "  not judged"
        lines.append(f"{SIDES[side]:5} {CORNERS[corner]}  {end:<58} {slack:9.2f} {flow:9.2f} {difference:+7.2f}{mark}")
    with open(args.table, "w") as handle:
        handle.write(f"{'check':5} corner {'endpoint':<58} {'signoff':>9} {'flow':>9} {'diff':>7}\n")
        handle.write("\n".join(lines) + "\n")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict}  {args.label}: {len(rows)} port paths, largest difference {worst:.2f} ps in setup at SS "
          f"and hold at FF (at most {args.limit:g}), {failures} over or untimed; {others:.2f} ps in setup at FF "
          f"and hold at SS, not judged; table {args.table}")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends")
    ends.add_argument("--timing", required=True, help="sign-off's timing folder of the level")
    ends.add_argument("--mode", required=True)
    ends.add_argument("--count", type=int, default=20)
    ends.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--timing", required=True)
    check.add_argument("--mode", required=True)
    check.add_argument("--report", required=True, help="flow/port_timing.tcl's report")
    check.add_argument("--table", required=True)
    check.add_argument("--label", required=True)
    check.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()
    return write_ends(args) if args.command == "ends" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
