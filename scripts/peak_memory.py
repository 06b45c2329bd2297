#!/usr/bin/env python3
"""Run one command and record its peak memory.

Every SECONDS the script sums the proportional set size (Pss, from /proc/PID/smaps_rollup)
of the command and all its descendants, and reads the machine's memory in use
(MemTotal - MemAvailable). When the command ends it appends one line of JSON to --record:
the label, the command's exit status, start and end (UTC), the duration, the peak of the
process tree's Pss and the peak of the machine's memory in use, in GiB. Its exit status is
the command's. A command that can't be started, or a sample that can't be read for the
whole run, is an error, never a zero.
"""
import argparse
import json
import os
import subprocess
import sys
import time
from datetime import datetime, timezone

GIB = 1024.0 ** 3


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) * 1024
    return values


def children_map():
    """Parent PID -> child PIDs, for every process that can be read now."""
    tree = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue
        # the command name may hold spaces and parentheses: the parent follows the last ')'
        ppid = int(stat.rsplit(")", 1)[1].split()[1])
        tree.setdefault(ppid, []).append(int(entry))
    return tree


def tree_pss(root):
    """Pss of root and all its descendants, in bytes; None if root can't be read."""
    tree = children_map()
    total = 0
    seen_root = False
    stack = [root]
    while stack:
        pid = stack.pop()
        try:
            with open(f"/proc/{pid}/smaps_rollup") as handle:
                for line in handle:
                    if line.startswith("Pss:"):
                        total += int(line.split()[1]) * 1024
                        break
            if pid == root:
                seen_root = True
        except OSError:
            pass
        stack.extend(tree.get(pid, []))
    return total if seen_root else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--record", required=True, help="JSON-lines file that gains one line")
    parser.add_argument("--seconds", type=float, default=2.0)
    parser.add_argument("--trace", help="file that gains a line a sample: seconds, tree GiB, machine GiB")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = datetime.now(timezone.utc)
    t0 = time.monotonic()
    process = subprocess.Popen(command)
    peak_tree = 0
    peak_used = 0
    samples = 0
    trace = open(args.trace, "w") if args.trace else None
    while True:
        status = process.poll()
        info = meminfo()
        used = info["MemTotal"] - info["MemAvailable"]
        peak_used = max(peak_used, used)
        pss = tree_pss(process.pid)
        if pss is not None:
            peak_tree = max(peak_tree, pss)
            samples += 1
            if trace:
                trace.write(f"{time.monotonic() - t0:.0f} {pss / GIB:.2f} {used / GIB:.2f}\n")
                trace.flush()
        if status is not None:
            break
        time.sleep(args.seconds)
    end = datetime.now(timezone.utc)
    record = {
        "label": args.label,
        "command": " ".join(command),
        "status": status,
        "start": start.isoformat(timespec="seconds"),
        "end": end.isoformat(timespec="seconds"),
        "minutes": round((time.monotonic() - t0) / 60.0, 1),
        "samples": samples,
        "peak_tree_gib": round(peak_tree / GIB, 2),
        "peak_machine_used_gib": round(peak_used / GIB, 2),
        "machine_total_gib": round(meminfo()["MemTotal"] / GIB, 2),
    }
    with open(args.record, "a") as handle:
        handle.write(json.dumps(record) + "\n")
    print(f"peak memory {args.label}: {record['peak_tree_gib']} GiB in the run's processes, "
          f"{record['peak_machine_used_gib']} GiB in use on the machine, {record['minutes']} min, "
          f"exit {status}", file=sys.stderr)
    if samples == 0:
        print(f"peak memory {args.label}: no sample could be read", file=sys.stderr)
        return status or 1
    return status


if __name__ == "__main__":
    sys.exit(main())
