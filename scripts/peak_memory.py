#!/usr/bin/env python3
"""Memory of a process tree over time"""

import argparse
import os
import signal
import subprocess
import sys
import time

CLOCK_TICKS = os.sysconf("SC_CLK_TCK")


def process_table():
    parents = {}
    cpu_ticks = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        pid = int(entry)
        parents.setdefault(int(fields[1]), []).append(pid)
        cpu_ticks[pid] = int(fields[11]) + int(fields[12])
    return parents, cpu_ticks


def tree(root, parents):
    found = [root]
    index = 0
    while index < len(found):
        found.extend(parents.get(found[index], []))
        index += 1
    return found


def memory_kib(pid):
    """Resident and proportional set size; the proportional one counts shared pages once."""
    resident = proportional = 0
    try:
        with open(f"/proc/{pid}/smaps_rollup") as rollup:
            for line in rollup:
                if line.startswith("Rss:"):
                    resident = int(line.split()[1])
                elif line.startswith("Pss:"):
                    proportional = int(line.split()[1])
    except OSError:
        pass
    return resident, proportional


def command_name(pid):
    try:
        with open(f"/proc/{pid}/comm") as comm:
            return comm.read().strip()
    except OSError:
        return "?"


def meminfo_kib(key):
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith(key + ":"):
                return int(line.split()[1])
    return 0


def available_kib():
    return meminfo_kib("MemAvailable")


def alive(pid):
    try:
        with open(f"/proc/{pid}/stat") as stat:
            return stat.read().rsplit(")", 1)[1].split()[0] != "Z"
    except OSError:
        return False


def gib(kib):
    return kib / 1048576


class Sampler:
    def __init__(self, root, trace_path):
        self.root = root
        self.start = time.time()
        self.previous_ticks = {}
        self.previous_time = self.start
        self.peak = None
        self.current = 0
        self.cpu_seconds = 0.0
        self.samples = 0
        self.trace = open(trace_path, "w") if trace_path else None
        if self.trace:
            self.trace.write("seconds,pss_gib,rss_gib,processes,cores,largest,largest_gib,available_gib\n")
            self.trace.flush()

    def sample(self, table=None):
        parents, ticks = table or process_table()
        members = tree(self.root, parents)
        sizes = []
        for pid in members:
            resident, proportional = memory_kib(pid)
            sizes.append((proportional, resident, pid))
        proportional_total = sum(size[0] for size in sizes)
        resident_total = sum(size[1] for size in sizes)
        now = time.time()

        # CPU time of processes seen in both samples, as busy cores
        used = sum(ticks[pid] - self.previous_ticks[pid] for pid in members
                   if pid in ticks and pid in self.previous_ticks)
        cores = used / CLOCK_TICKS / max(now - self.previous_time, 1e-3) if self.samples else 0.0
        self.cpu_seconds += used / CLOCK_TICKS
        self.previous_ticks = {pid: ticks[pid] for pid in members if pid in ticks}
        self.previous_time = now

        largest = max(sizes)
        elapsed = now - self.start
        self.samples += 1
        self.current = proportional_total
        if self.trace:
            self.trace.write(f"{elapsed:.0f},{gib(proportional_total):.3f},{gib(resident_total):.3f},"
                             f"{len(members)},{cores:.2f},{command_name(largest[2])},{gib(largest[0]):.3f},"
                             f"{gib(available_kib()):.2f}\n")
            self.trace.flush()
        if self.peak is None or proportional_total > self.peak[0]:
            self.peak = (proportional_total, elapsed, f"{command_name(largest[2])} {gib(largest[0]):.1f} GiB")

    def close(self):
        if self.trace:
            self.trace.close()
            self.trace = None

    def summary(self, interval):
        if self.peak is None:
            return None
        return (f"peak {gib(self.peak[0]):.1f} GiB at {self.peak[1]:.0f} s of {time.time() - self.start:.0f} s, "
                f"largest process {self.peak[2]}, {self.samples} samples every {interval:g} s")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        usage="%(prog)s [--pid PID] [--out FILE] [--trace CSV] [--interval S] [-- COMMAND ...]")
    parser.add_argument("--pid", type=int, help="root of a running process tree")
    parser.add_argument("--out", help="file for the peak line")
    parser.add_argument("--trace", help="CSV of every sample")
    parser.add_argument("--interval", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="command to run and sample, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if bool(command) == (args.pid is not None):
        parser.error("give either --pid or a command after --")

    # Start the command, or follow a running tree
    child = None
    if command:
        child = subprocess.Popen(command)
        root = child.pid
        for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
            signal.signal(number, lambda received, frame: child.send_signal(received))
    else:
        root = args.pid
        if not alive(root):
            sys.exit(f"peak memory: process {root} does not exist")
    sampler = Sampler(root, args.trace)
    print(f"peak memory: sampling process {root} every {args.interval:g} s"
          + (f", trace in {args.trace}" if args.trace else ""), file=sys.stderr, flush=True)

    # Sample the whole tree until its root ends
    while True:
        if child is not None and child.poll() is not None:
            break
        if child is None and not alive(root):
            break
        sampler.sample()
        deadline = time.time() + args.interval
        while time.time() < deadline:
            if child is not None and child.poll() is not None:
                break
            time.sleep(min(0.5, args.interval))
    sampler.close()

    line = sampler.summary(args.interval)
    if line is None:
        line = f"not measured, process {root} ended before the first sample"
    if args.out:
        with open(args.out, "w") as out:
            out.write(line + "\n")
    print(f"peak memory of {root}: {line}", file=sys.stderr)
    if child is not None:
        sys.exit(child.returncode if child.returncode >= 0 else 128 - child.returncode)
    if sampler.peak is None:
        sys.exit(1)


if __name__ == "__main__":
    main()
