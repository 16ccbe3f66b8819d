#!/usr/bin/env python3
"""Peak memory of a process tree"""

import argparse
import os
import sys
import time


def children_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        table.setdefault(int(fields[1]), []).append(int(entry))
    return table


def tree(root):
    table = children_table()
    found = [root]
    index = 0
    while index < len(found):
        found.extend(table.get(found[index], []))
        index += 1
    return found


def proportional_kib(pid):
    """Proportional set size, so that shared pages count once."""
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def command_name(pid):
    try:
        with open(f"/proc/{pid}/comm") as comm:
            return comm.read().strip()
    except OSError:
        return "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pid", type=int, required=True, help="root of the process tree")
    parser.add_argument("--out", required=True, help="file for the peak")
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    args = parser.parse_args()
    if not os.path.exists(f"/proc/{args.pid}"):
        sys.exit(f"peak memory: process {args.pid} does not exist")

    # Sample the whole tree until its root ends
    start = time.time()
    peak = (0, 0.0, "")
    samples = 0
    while os.path.exists(f"/proc/{args.pid}"):
        sizes = [(proportional_kib(pid), pid) for pid in tree(args.pid)]
        total = sum(size for size, _ in sizes)
        samples += 1
        if total > peak[0]:
            largest = max(sizes)
            peak = (total, time.time() - start, f"{command_name(largest[1])} {largest[0] / 1048576:.1f} GiB")
        time.sleep(args.interval)
    if samples == 0:
        sys.exit(f"peak memory: process {args.pid} ended before the first sample")
    line = (f"peak {peak[0] / 1048576:.1f} GiB at {peak[1]:.0f} s of {time.time() - start:.0f} s, "
            f"largest process {peak[2]}, {samples} samples every {args.interval:g} s")
    with open(args.out, "w") as out:
        out.write(line + "\n")
    print(f"peak memory of {args.pid}: {line}")


if __name__ == "__main__":
    main()
