#!/usr/bin/env python3
"""Start a run only when the machine has room for it, then record its peak memory.

Each run names the memory that it needs at its peak (--need, in GiB, measured before) and
the cores that it uses. A run starts when the memory in use now, plus what the gated runs
already started may still take up to their own peaks, plus its own need stays within
--share of the machine's memory, and when the gated runs' cores and its own fit in the
machine's. Until then it waits; a waiting run with a lower --priority number that would fit
goes first. The runs share a state file under a lock, so that make can start them all at
once. A need larger than the share of the machine alone is an error.
"""
import argparse
import fcntl
import json
import os
import subprocess
import sys
import time
from datetime import datetime, timezone

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from peak_memory import GIB, meminfo, tree_pss  # noqa: E402


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def read_state(handle):
    handle.seek(0)
    text = handle.read()
    state = json.loads(text) if text.strip() else {"runs": [], "waiting": []}
    state["runs"] = [run for run in state["runs"] if alive(run["pid"])]
    state["waiting"] = [run for run in state.get("waiting", []) if alive(run["pid"])]
    return state


def write_state(handle, state):
    handle.seek(0)
    handle.truncate()
    handle.write(json.dumps(state, indent=1))
    handle.flush()


def try_admit(args, state_path, total, cores):
    """Admit the run if it fits and no run ahead of it would; returns the projection in GiB, or None."""
    with open(state_path, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        state = read_state(handle)
        info = meminfo()
        used = (info["MemTotal"] - info["MemAvailable"]) / GIB
        still = 0.0
        for run in state["runs"]:
            now = tree_pss(run["pid"])
            still += max(0.0, run["need"] - (now or 0) / GIB)
        taken = sum(run["cores"] for run in state["runs"])
        budget = args.share * total

        def fits(need, count):
            return used + still + need <= budget and taken + count <= cores

        projected = used + still + args.need
        mine = {"pid": os.getpid(), "label": args.label, "need": args.need, "cores": args.cores,
                "priority": args.priority}
        ahead = [run for run in state["waiting"] if run["priority"] < args.priority and fits(run["need"], run["cores"])]
        if ahead or not fits(args.need, args.cores):
            if os.getpid() not in [run["pid"] for run in state["waiting"]]:
                state["waiting"].append(mine)
                write_state(handle, state)
            return None, projected, taken
        state["waiting"] = [run for run in state["waiting"] if run["pid"] != os.getpid()]
        state["runs"].append(mine)
        write_state(handle, state)
        return projected, projected, taken


def leave(state_path):
    with open(state_path, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        state = read_state(handle)
        state["runs"] = [run for run in state["runs"] if run["pid"] != os.getpid()]
        write_state(handle, state)


def summary(path):
    """A table of the gated runs in a record file; fails where a run went over its need."""
    rows = [json.loads(line) for line in open(path) if line.strip()]
    if not rows:
        print(f"memory gate: no run recorded in {path}")
        return 1
    over = 0
    print(f"{'run':<28} {'start':>9} {'waited':>7} {'minutes':>8} {'need':>6} {'peak':>6} {'machine':>8}  exit")
    for row in rows:
        over += row["peak_tree_gib"] > row["need_gib"]
        print(f"{row['label']:<28} {row['start'][11:19]:>9} {row['waited_minutes']:7.1f} {row['minutes']:8.1f} "
              f"{row['need_gib']:6.1f} {row['peak_tree_gib']:6.2f} {row['peak_machine_used_gib']:8.2f}  {row['status']}")
    first = min(row["start"] for row in rows)
    last = max(row["end"] for row in rows)
    top = max(row["peak_machine_used_gib"] for row in rows)
    total = rows[0]["machine_total_gib"]
    print(f"from {first} to {last}; at most {top:.2f} GiB in use on the machine, {top / total:.0%} of {total} GiB; "
          f"{over} run(s) over their need")
    return 1 if over else 0


def main():
    if sys.argv[1:2] == ["--summary"]:
        return summary(sys.argv[2])
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--need", type=float, required=True, help="peak memory of the run, GiB")
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--state", required=True, help="state file shared by the gated runs")
    parser.add_argument("--record", required=True, help="JSON-lines file of peaks and times")
    parser.add_argument("--share", type=float, default=0.85, help="share of the machine's memory")
    parser.add_argument("--priority", type=int, default=5, help="lower goes first among waiting runs")
    parser.add_argument("--seconds", type=float, default=2.0, help="sampling interval")
    parser.add_argument("--wait", type=float, default=15.0, help="polling interval while waiting")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    total = meminfo()["MemTotal"] / GIB
    cores = os.cpu_count() or 1
    if args.need > args.share * total or args.cores > cores:
        print(f"memory gate {args.label}: needs {args.need} GiB and {args.cores} cores, the machine gives "
              f"{args.share * total:.1f} GiB ({args.share:.0%} of {total:.1f}) and {cores} cores", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.state)), exist_ok=True)
    arrived = time.monotonic()
    # runs that make starts together take their first turn in the order of their priority
    time.sleep(2.0 * args.priority)
    while True:
        admitted, projected, taken = try_admit(args, args.state, total, cores)
        if admitted is not None:
            break
        time.sleep(args.wait)
    waited = time.monotonic() - arrived
    print(f"memory gate {args.label}: started after {waited / 60:.1f} min, needs {args.need} GiB and "
          f"{args.cores} cores, {projected:.1f} of {args.share * total:.1f} GiB projected", file=sys.stderr)

    start = datetime.now(timezone.utc)
    t0 = time.monotonic()
    try:
        process = subprocess.Popen(command)
        peak_tree = 0
        peak_used = 0
        samples = 0
        while True:
            status = process.poll()
            info = meminfo()
            peak_used = max(peak_used, info["MemTotal"] - info["MemAvailable"])
            pss = tree_pss(process.pid)
            if pss is not None:
                peak_tree = max(peak_tree, pss)
                samples += 1
            if status is not None:
                break
            time.sleep(args.seconds)
    finally:
        leave(args.state)
    record = {
        "label": args.label,
        "command": " ".join(command),
        "status": status,
        "start": start.isoformat(timespec="seconds"),
        "end": datetime.now(timezone.utc).isoformat(timespec="seconds"),
        "waited_minutes": round(waited / 60.0, 1),
        "minutes": round((time.monotonic() - t0) / 60.0, 1),
        "need_gib": args.need,
        "cores": args.cores,
        "samples": samples,
        "peak_tree_gib": round(peak_tree / GIB, 2),
        "peak_machine_used_gib": round(peak_used / GIB, 2),
        "machine_total_gib": round(total, 2),
    }
    with open(args.record, "a") as handle:
        handle.write(json.dumps(record) + "\n")
    over = record["peak_tree_gib"] > args.need
    print(f"memory gate {args.label}: peak {record['peak_tree_gib']} GiB of {args.need} needed"
          f"{' (over its need)' if over else ''}, machine {record['peak_machine_used_gib']} GiB in use at most, "
          f"{record['minutes']} min, exit {status}", file=sys.stderr)
    if samples == 0:
        print(f"memory gate {args.label}: no memory sample could be read", file=sys.stderr)
        return status or 1
    return status


if __name__ == "__main__":
    sys.exit(main())
