#!/usr/bin/env python3
"""Release run schedule"""

import argparse
import csv
import json
import math
import os
import random
import re
import signal
import subprocess
import sys
import time
import tomllib

from peak_memory import Sampler, available_kib, gib, meminfo_kib, process_table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def expand(text, names):
    """Fill in {name} from the table's names; ${...} is left to the shell."""
    def replace(match):
        if match.group(1) == "$":
            return match.group(0)
        if match.group(2) not in names:
            raise SystemExit(f"release schedule: no value for {{{match.group(2)}}} in: {text}")
        return names[match.group(2)]

    for _ in range(10):
        expanded = re.sub(r"(\$?)\{([a-z_]+)\}", replace, text)
        if expanded == text:
            return expanded
        text = expanded
    raise SystemExit(f"release schedule: names refer to each other without end: {text}")


class Step:
    def __init__(self, entry, index, names):
        self.name = entry["name"]
        self.index = index
        self.command = expand(entry["command"], names)
        self.threads = int(entry["threads"])
        self.minutes = float(entry["minutes"])
        self.memory = entry["memory"]
        self.after = list(entry.get("after", []))
        self.lock = entry.get("lock")
        self.title = expand(entry.get("title", self.name), names)
        self.log = expand(entry["log"], names) if "log" in entry else None
        self.verdict = entry.get("verdict")
        self.report = entry.get("report", "log")
        self.rank = 0
        self.state = "waiting"
        self.note = ""
        self.start = None
        self.end = None
        self.process = None
        self.sampler = None
        self.peak_gib = None
        self.cores = None
        self.forecast = []
        self.priority = 0.0
        self.waiting_since = None

    @property
    def seconds(self):
        return self.minutes * 60


def load_table(path, profiles_path, values, slower=1.0):
    with open(path, "rb") as table_file:
        table = tomllib.load(table_file)
    settings = table["settings"]
    names = dict(table.get("names", {}))
    names.update(values)
    names = {key: str(value) for key, value in names.items()}
    steps = [Step(entry, index, names) for index, entry in enumerate(table["step"])]
    for step in steps:
        step.minutes *= slower
    profiles = {}
    if profiles_path:
        with open(profiles_path) as profiles_file:
            profiles = json.load(profiles_file)["profiles"]

    # Check names, dependencies and profiles before anything starts
    by_name = {}
    for step in steps:
        if step.name in by_name:
            raise SystemExit(f"release schedule: step {step.name} is listed twice")
        by_name[step.name] = step
    for step in steps:
        for before in step.after:
            if before not in by_name:
                raise SystemExit(f"release schedule: {step.name} waits for {before}, which is no step")
        if isinstance(step.memory, str) and step.memory not in profiles:
            raise SystemExit(f"release schedule: {step.name} names the profile {step.memory}, which is not in {profiles_path}")
    order = topological_order(steps, by_name)
    for step in steps:
        step.forecast = forecast(step, profiles, settings)
    for step in reversed(order):
        later = [other.priority for other in steps if step.name in other.after]
        step.priority = step.seconds + max(later, default=0.0)
    return settings, steps, by_name


def topological_order(steps, by_name):
    order, marks = [], {}

    def visit(step, path):
        if marks.get(step.name) == "done":
            return
        if marks.get(step.name) == "open":
            raise SystemExit(f"release schedule: dependency loop through {' -> '.join(path + [step.name])}")
        marks[step.name] = "open"
        for before in step.after:
            visit(by_name[before], path + [step.name])
        marks[step.name] = "done"
        order.append(step)

    for step in steps:
        visit(step, [])
    return order


def forecast(step, profiles, settings):
    """Memory of a step on the schedule's grid, from its profile stretched to the step's expected time.

    Each grid point takes the highest value of the profile within a window
    around it, so that a run that goes faster or slower than its profile
    by the time tolerance still stays under its forecast.
    """
    grid = settings["grid_seconds"]
    points = max(1, math.ceil(step.seconds / grid))
    if not isinstance(step.memory, str):
        return [float(step.memory)] * points
    profile = profiles[step.memory]
    values = profile["gib"]
    sample = profile["step_seconds"]
    stretch = step.seconds / (len(values) * sample)
    tolerance = settings["time_tolerance"]
    pad = settings["time_pad_minutes"] * 60 / stretch
    result = []
    for index in range(points):
        center = index * grid / stretch
        low = max(0, int((center * (1 - tolerance) - pad) // sample))
        high = min(len(values) - 1, int(math.ceil((center + grid / stretch) * (1 + tolerance) + pad) // sample))
        result.append(max(values[low:high + 1] or values[-1:]))
    return result


def memory_at(step, elapsed, grid):
    index = int(elapsed // grid)
    return step.forecast[min(max(index, 0), len(step.forecast) - 1)]


class Scheduler:
    def __init__(self, settings, steps, by_name, simulate, record_dir=None, lookahead=True):
        self.settings = settings
        self.lookahead = lookahead
        self.steps = steps
        self.by_name = by_name
        self.simulate = simulate
        self.record_dir = record_dir
        self.grid = settings["grid_seconds"]
        self.cores = settings["cores"]
        self.budget = settings["memory_gib"]
        self.budget_now = self.budget
        self.clock = 0.0
        self.origin = time.time()
        self.reserved = {}
        self.interrupted = False
        self.total_trace = None

    def now(self):
        return self.clock if self.simulate else time.time() - self.origin

    def say(self, text):
        if self.simulate:
            return
        print(f"{time.strftime('%H:%M:%S')} {text}", flush=True)

    # Steps that hold cores and memory, with their expected end and any
    # memory that they use above their forecast
    def holding(self):
        items = []
        now = self.now()
        for step in self.steps:
            if step.state != "running":
                continue
            end = step.start + step.seconds
            if end <= now:
                end = now + max(self.grid, self.settings["time_tolerance"] * step.seconds
                                + self.settings["time_pad_minutes"] * 60)
            excess = 0.0
            if step.sampler is not None and step.sampler.samples:
                excess = max(0.0, gib(step.sampler.current) - memory_at(step, now - step.start, self.grid))
            items.append((step, step.start, end, excess))
        return items

    def conflict(self, step, begin, items):
        end = begin + step.seconds
        overlapping = [item for item in items if item[1] < end and begin < item[2]]
        for moment in [begin] + [item[1] for item in overlapping if item[1] > begin]:
            threads = step.threads + sum(item[0].threads for item in overlapping if item[1] <= moment < item[2])
            if threads > self.cores:
                return "cores"
        if step.lock and any(item[0].lock == step.lock for item in overlapping):
            return f"lock {step.lock}"
        moment = begin
        while moment < end:
            total = memory_at(step, moment - begin, self.grid)
            for other, start, finish, excess in overlapping:
                if start <= moment < finish:
                    total += memory_at(other, moment - start, self.grid) + excess
            if total > self.budget_now + 1e-9:
                return "memory"
            moment += self.grid
        return None

    def earliest(self, step, items, now):
        limit = now + 2 * sum(other.seconds for other in self.steps) + 86400
        moment = now
        while moment <= limit:
            if self.conflict(step, moment, items) is None:
                return moment
            moment += self.grid
        return None

    # Take memory that other processes hold off the budget
    def measure_budget(self):
        if self.simulate:
            return
        ours = sum(gib(step.sampler.current) for step in self.steps if step.state == "running" and step.sampler)
        held = gib(meminfo_kib("MemTotal")) - gib(available_kib()) - ours
        machine = gib(meminfo_kib("MemTotal")) - max(0.0, held) - self.settings["reserve_gib"]
        self.budget_now = min(self.budget, machine)

    # Mark what can never run
    def refuse_impossible(self):
        for step in self.steps:
            if step.threads > self.cores:
                self.finish(step, "not run", f"needs {step.threads} threads of {self.cores}")
            elif max(step.forecast) > self.budget:
                self.finish(step, "not run", f"forecast {max(step.forecast):.1f} GiB over the budget of {self.budget:g} GiB")

    def finish(self, step, state, note):
        step.state = state
        step.note = note
        if state == "not run":
            self.say(f"{step.name} not run: {note}")

    def blocked_by_failure(self):
        changed = True
        while changed:
            changed = False
            for step in self.steps:
                if step.state != "waiting":
                    continue
                failed = [before for before in step.after if self.by_name[before].state in ("failed", "not run")]
                if failed:
                    self.finish(step, "not run", f"{failed[0]} {self.by_name[failed[0]].state}")
                    changed = True

    def ready(self):
        ready = [step for step in self.steps if step.state == "waiting"
                 and all(self.by_name[before].state == "passed" for before in step.after)]
        return sorted(ready, key=lambda step: (step.rank, -step.priority, step.index))

    # Start what fits now, in priority order. A step that does not fit
    # reserves its earliest start, and a later one starts only where it
    # leaves that reservation intact.
    def admit(self):
        now = self.now()
        items = self.holding()
        reserved = {}
        self.measure_budget()
        for step in self.ready():
            reason = self.conflict(step, now, items)
            if reason is None:
                self.launch(step, now)
                step.waiting_since = None
                items.append((step, now, now + step.seconds, 0.0))
                continue
            if step.waiting_since is None:
                step.waiting_since = now

            # Reserve a start within the full budget; one that is due now
            # waits only for the memory of other processes
            measured, self.budget_now = self.budget_now, self.budget
            begin = self.earliest(step, items, now)
            self.budget_now = measured
            if begin is None:
                self.finish(step, "not run", "no start time keeps the cores and memory within the budget")
                continue
            if begin <= now:
                reason = f"memory of other processes, {self.budget_now:.1f} GiB left"
                if not any(other.state == "running" for other in self.steps) \
                        and now - step.waiting_since > self.settings["wait_minutes"] * 60:
                    self.finish(step, "not run", reason)
                    continue
            items.append((step, begin, begin + step.seconds, 0.0))
            reserved[step.name] = (begin, reason)
            if self.reserved.get(step.name, (None, None))[1] != reason:
                self.say(f"{step.name} waits ({reason}), forecast start +{(begin - now) / 60:.0f} min")
        self.reserved = reserved

    # Order the long steps that have not started: plan the rest of the run
    # from the forecasts in the order of their longest paths and in a fixed
    # set of shuffled orders, and keep the order that ends first
    def choose_order(self):
        pending = [step for step in self.steps if step.state == "waiting"
                   and (step.threads >= 4 or step.minutes >= 10)]
        if not self.lookahead or len(pending) < 2:
            return
        candidates = [sorted(pending, key=lambda step: (-step.priority, step.index))]
        shuffler = random.Random(len(pending))
        for _ in range(self.settings["orders"]):
            order = pending[:]
            shuffler.shuffle(order)
            candidates.append(order)
        best = None
        for order in candidates:
            end = self.planned_end({step.name: rank + 1 for rank, step in enumerate(order)})
            if best is None or end < best[0] - 1e-6:
                best = (end, order)
        for rank, step in enumerate(best[1]):
            step.rank = rank + 1
        self.say(f"order of the long steps: {', '.join(step.name for step in best[1])}; "
                 f"planned end {clock_text(best[0])} after the start")

    def planned_end(self, ranks):
        now = self.now()
        copies = []
        for step in self.steps:
            copy = Step.__new__(Step)
            copy.__dict__.update(step.__dict__)
            copy.process = None
            copy.sampler = None
            copy.rank = ranks.get(step.name, 0)
            if step.start is not None:
                copy.start = step.start - now
            if step.end is not None:
                copy.end = step.end - now
            if step.state == "running" and step.start + step.seconds <= now:
                overrun = self.settings["time_tolerance"] * step.seconds + self.settings["time_pad_minutes"] * 60
                copy.minutes = (now + max(self.grid, overrun) - step.start) / 60
            copies.append(copy)
        plan = Scheduler(self.settings, copies, {copy.name: copy for copy in copies}, simulate=True, lookahead=False)
        plan.reserved = {}
        plan.run()
        return now + max((copy.end for copy in copies if copy.end is not None), default=0.0)

    def launch(self, step, now):
        step.start = now
        step.state = "running"
        peak = max(step.forecast)
        self.say(f"start {step.name}: {step.threads} threads, about {step.minutes:.0f} min, forecast peak {peak:.1f} GiB")
        if self.simulate:
            return
        log_path = step.log or os.path.join(self.record_dir, "logs", f"{step.name}.log")
        step.log = log_path
        os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
        try:
            with open(log_path, "w") as log:
                step.process = subprocess.Popen(["/bin/bash", "-c", step.command], cwd=ROOT, stdout=log,
                                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                                start_new_session=True)
        except OSError as error:
            step.end = now
            self.finish(step, "failed", f"did not start: {error}")
            return
        step.sampler = Sampler(step.process.pid, os.path.join(self.record_dir, "memory", f"{step.name}.csv"))

    def collect(self):
        now = self.now()
        for step in self.steps:
            if step.state != "running":
                continue
            if self.simulate:
                if now >= step.start + step.seconds - 1e-6:
                    step.end = step.start + step.seconds
                    step.peak_gib = max(step.forecast)
                    step.state = "passed"
                continue
            code = step.process.poll()
            if code is None:
                continue
            step.end = now
            step.sampler.close()
            step.peak_gib = gib(step.sampler.peak[0]) if step.sampler.peak else None
            duration = max(now - step.start, 1e-3)
            step.cores = step.sampler.cpu_seconds / duration
            if code != 0:
                self.finish(step, "failed", f"exit {code}")
            elif step.verdict and not verdict_found(step):
                self.finish(step, "failed", f"no line matches {step.verdict}")
            else:
                self.finish(step, "passed", "")
            peak = f", peak {step.peak_gib:.1f} GiB" if step.peak_gib is not None else ""
            self.say(f"{step.name} {step.state} after {duration / 60:.1f} min{peak}"
                     + (f" ({step.note})" if step.note else ""))

    def sample(self):
        table = process_table()
        measured = 0.0
        for step in self.steps:
            if step.state == "running" and step.sampler is not None:
                step.sampler.sample(table)
                measured += gib(step.sampler.current)
        now = self.now()
        forecast_total = sum(memory_at(step, now - step.start, self.grid) for step in self.steps if step.state == "running")
        threads = sum(step.threads for step in self.steps if step.state == "running")
        self.total_trace.write(f"{now:.0f},{threads},{forecast_total:.2f},{measured:.2f},{gib(available_kib()):.2f}\n")
        self.total_trace.flush()

    def stop(self, received, frame):
        self.interrupted = True

    def run(self):
        self.refuse_impossible()
        if not self.simulate:
            os.makedirs(os.path.join(self.record_dir, "memory"), exist_ok=True)
            self.total_trace = open(os.path.join(self.record_dir, "memory", "total.csv"), "w")
            self.total_trace.write("seconds,threads,forecast_gib,measured_gib,available_gib\n")
            for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
                signal.signal(number, self.stop)
        tick = self.settings["tick_seconds"]
        last_plan = -math.inf
        self.choose_order()
        while any(step.state in ("waiting", "running") for step in self.steps):
            if self.interrupted:
                self.abort()
                break
            before = [step.state for step in self.steps]
            self.collect()
            self.blocked_by_failure()
            if any(old == "running" and step.state != "running" and (step.threads >= 4 or step.minutes >= 10)
                   for old, step in zip(before, self.steps)):
                self.choose_order()
            now = self.now()
            due = any(begin <= now for begin, _ in self.reserved.values())
            if before != [step.state for step in self.steps] or due or now - last_plan >= self.grid or last_plan < 0:
                self.admit()
                last_plan = now
            if self.simulate:
                self.advance()
            else:
                self.sample()
                time.sleep(tick)
        if self.total_trace:
            self.total_trace.close()

    def advance(self):
        running_ends = [step.start + step.seconds for step in self.steps if step.state == "running"]
        starts = [begin for begin, _ in self.reserved.values()]
        upcoming = [moment for moment in running_ends + starts if moment > self.clock + 1e-6]
        if not upcoming:
            if any(step.state == "waiting" for step in self.steps):
                self.clock += self.grid
            return
        self.clock = min(upcoming)

    def abort(self):
        self.say("interrupted: stopping the running steps")
        for step in self.steps:
            if step.state == "running":
                try:
                    os.killpg(step.process.pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
        for step in self.steps:
            if step.state == "running":
                step.process.wait()
                step.end = self.now()
                step.sampler.close()
                step.peak_gib = gib(step.sampler.peak[0]) if step.sampler.peak else None
                self.finish(step, "failed", "interrupted")
            elif step.state == "waiting":
                self.finish(step, "not run", "interrupted")


def verdict_found(step):
    try:
        with open(step.log, errors="replace") as log:
            return re.search(step.verdict, log.read(), re.M) is not None
    except OSError:
        return False


def clock_text(seconds):
    if seconds is None:
        return "-"
    minutes = int(round(seconds / 60))
    return f"{minutes // 60}:{minutes % 60:02d}"


def record_rows(scheduler):
    rows = []
    for step in scheduler.steps:
        started = None if step.start is None else time.strftime("%H:%M:%S", time.localtime(scheduler.origin + step.start))
        ended = None if step.end is None else time.strftime("%H:%M:%S", time.localtime(scheduler.origin + step.end))
        rows.append({
            "step": step.name,
            "result": "planned" if scheduler.simulate and step.state == "passed" else step.state,
            "start": clock_text(step.start),
            "end": clock_text(step.end),
            "start_time": started or "-",
            "end_time": ended or "-",
            "minutes": "-" if step.start is None or step.end is None else f"{(step.end - step.start) / 60:.1f}",
            "threads": str(step.threads),
            "peak_gib": "-" if step.peak_gib is None else f"{step.peak_gib:.1f}",
            "cores": "-" if step.cores is None else f"{step.cores:.1f}",
            "note": step.note,
        })
    return rows


def print_table(rows, columns):
    widths = [max(len(title), *(len(row[key]) for row in rows)) for key, title in columns]
    print("  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)).rstrip())
    for row in rows:
        print("  ".join(row[key].ljust(width) for (key, _), width in zip(columns, widths)).rstrip())


def command_plan(args):
    settings, steps, by_name = load_table(args.steps, args.profiles, parse_values(args.set), args.slower)
    scheduler = Scheduler(settings, steps, by_name, simulate=True)
    scheduler.run()
    rows = record_rows(scheduler)
    print(f"Planned schedule: {settings['cores']} cores, {settings['memory_gib']:g} GiB budget, "
          f"forecasts on a {settings['grid_seconds']:g} s grid"
          + (f", every step {args.slower:g} times its expected time" if args.slower != 1 else ""))
    print_table(rows, [("step", "step"), ("result", "plan"), ("start", "start"), ("end", "end"),
                       ("threads", "threads"), ("peak_gib", "peak GiB"), ("note", "note")])
    ends = [step.end for step in steps if step.end is not None]
    total = max(ends) if ends else 0
    print(f"\nPlanned end {clock_text(total)} after the start ({total / 60:.0f} min)")

    # Threads and forecast memory over time
    print("\ntime   threads  forecast GiB  steps")
    moment = 0.0
    while moment < total:
        active = [step for step in steps if step.start is not None and step.start <= moment < step.end]
        memory = sum(memory_at(step, moment - step.start, settings["grid_seconds"]) for step in active)
        names = ", ".join(step.name for step in active)
        print(f"{clock_text(moment):>5}  {sum(step.threads for step in active):>7}  {memory:>12.1f}  {names}")
        moment += args.every * 60
    not_planned = [step.name for step in steps if step.state != "passed"]
    if not_planned:
        print(f"\nNot planned: {', '.join(not_planned)}")
        return 1
    return 0


def command_run(args):
    if args.dry_run:
        return command_plan(args)
    settings, steps, by_name = load_table(args.steps, args.profiles, parse_values(args.set))
    record_dir = os.path.abspath(args.record)
    os.makedirs(record_dir, exist_ok=True)
    print(f"Release run of {len(steps)} steps on {settings['cores']} cores within {settings['memory_gib']:g} GiB, "
          f"record in {record_dir}", flush=True)
    scheduler = Scheduler(settings, steps, by_name, simulate=False, record_dir=record_dir)
    scheduler.run()

    # Logs and verdicts, as the steps are listed
    for step in steps:
        if step.report == "log" and step.log and os.path.exists(step.log):
            print(f"\n{step.title}")
            with open(step.log, errors="replace") as log:
                sys.stdout.write(log.read())
            peak = "not measured" if step.peak_gib is None else f"{step.peak_gib:.1f} GiB"
            print(f"Peak memory: {peak}")
        elif step.state == "failed" and step.log and os.path.exists(step.log):
            print(f"\n{step.title}: {step.note}, last lines of {step.log}")
            with open(step.log, errors="replace") as log:
                sys.stdout.write("".join(log.readlines()[-30:]))

    # Release record
    rows = record_rows(scheduler)
    columns = ["step", "result", "start_time", "end_time", "start", "end", "minutes", "threads", "peak_gib", "cores", "note"]
    with open(os.path.join(record_dir, "record.tsv"), "w", newline="") as record:
        writer = csv.DictWriter(record, columns, delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)
    print(f"\nRelease record ({os.path.join(record_dir, 'record.tsv')})")
    print_table(rows, [("step", "step"), ("result", "result"), ("start_time", "start"), ("end_time", "end"),
                       ("minutes", "minutes"), ("threads", "threads"), ("peak_gib", "peak GiB"), ("cores", "cores"),
                       ("note", "note")])
    failed = [step.name for step in steps if step.state == "failed"]
    not_run = [step.name for step in steps if step.state == "not run"]
    ends = [step.end for step in steps if step.end is not None]
    print(f"\nRelease run took {clock_text(max(ends, default=0))}")
    if failed or not_run:
        print(f"signoff: FAIL, {len(failed)} steps failed, {len(not_run)} not run")
        return 1
    print("signoff: PASS")
    return 0


def command_profile(args):
    """Reduce memory traces to the highest value in each interval, and write them into the profile file."""
    profiles = {"profiles": {}}
    if os.path.exists(args.out):
        with open(args.out) as existing:
            profiles = json.load(existing)
    with open(args.trace) as trace:
        rows = list(csv.DictReader(trace))
    if not rows:
        raise SystemExit(f"release schedule: {args.trace} holds no samples")
    end = float(rows[-1]["seconds"])
    buckets = max(1, math.ceil(end / args.step))
    memory = [0.0] * buckets
    cores = [[] for _ in range(buckets)]
    for row in rows:
        index = min(int(float(row["seconds"]) // args.step), buckets - 1)
        memory[index] = max(memory[index], float(row["pss_gib"]))
        cores[index].append(float(row["cores"]))
    # Raise the profile to peaks recorded in other runs, at the same share of the run
    for point in args.point or []:
        share, _, value = point.partition(":")
        index = min(int(float(share) * buckets), buckets - 1)
        memory[index] = max(memory[index], float(value))
    peak_index = max(range(buckets), key=lambda index: memory[index])
    profiles = {"generated": "Written by scripts/release_schedule.py profile from traces of scripts/peak_memory.py; "
                             "gib is the highest and cores the mean of each interval.",
                "profiles": profiles["profiles"]}
    profiles["profiles"][args.name] = {
        "source": args.source,
        "points": args.point or [],
        "step_seconds": args.step,
        "minutes": round(end / 60, 1),
        "peak_gib": round(max(memory), 2),
        "peak_minute": round(peak_index * args.step / 60, 1),
        "gib": [round(value, 2) for value in memory],
        "cores": [round(sum(values) / len(values), 2) if values else 0.0 for values in cores],
    }
    text = json.dumps(profiles, indent=1)
    text = re.sub(r"\[\s+([^\[\]{}]*?)\s+\]", lambda found: "[" + " ".join(found.group(1).split()) + "]", text)
    with open(args.out, "w") as out:
        out.write(text + "\n")
    print(f"profile {args.name}: {buckets} intervals of {args.step} s, peak {max(memory):.1f} GiB "
          f"in minute {peak_index * args.step / 60:.0f} of {end / 60:.0f}, written to {args.out}")
    return 0


def parse_values(pairs):
    values = {}
    for pair in pairs or []:
        name, _, value = pair.partition("=")
        values[name] = value
    return values


# Self-test tables: short fake steps on 8 cores and 1.2 GiB
SELFTEST_SETTINGS = """
[settings]
cores = 8
memory_gib = 1.2
reserve_gib = 0.5
grid_seconds = 1
tick_seconds = 0.2
time_tolerance = 0.0
time_pad_minutes = 0.0
wait_minutes = 0.1
orders = 4
"""

HOLD = "{python} -c 'import time, sys; block = bytearray(int(float(sys.argv[1]) * 2**30)); time.sleep(float(sys.argv[2]))'"

SELFTEST_STEPS = """
[[step]]
name = "first"
command = "sleep 2"
threads = 1
minutes = 0.034
memory = 0.05

[[step]]
name = "second"
after = ["first"]
command = "sleep 1"
threads = 1
minutes = 0.017
memory = 0.05

[[step]]
name = "burst-a"
command = "{hold} 0.7 2.5 && {hold} 0.1 4.5"
threads = 1
minutes = 0.117
memory = "burst"

[[step]]
name = "burst-b"
command = "{hold} 0.7 2.5 && {hold} 0.1 4.5"
threads = 1
minutes = 0.117
memory = "burst"

[[step]]
name = "wide-a"
command = "sleep 2"
threads = 5
minutes = 0.034
memory = 0.05

[[step]]
name = "wide-b"
command = "sleep 2"
threads = 5
minutes = 0.034
memory = 0.05

[[step]]
name = "failing"
command = "echo 'SIGNOFF FAIL'; exit 3"
threads = 1
minutes = 0.017
memory = 0.05
verdict = "^SIGNOFF PASS"

[[step]]
name = "after-failing"
after = ["failing"]
command = "sleep 1"
threads = 1
minutes = 0.017
memory = 0.05

[[step]]
name = "no-verdict"
command = "echo 'SIGNOFF FAIL veena_ppe'"
threads = 1
minutes = 0.017
memory = 0.05
verdict = "^SIGNOFF PASS"

[[step]]
name = "too-wide"
command = "sleep 1"
threads = 10
minutes = 0.017
memory = 0.05

[[step]]
name = "too-big"
command = "sleep 1"
threads = 1
minutes = 0.017
memory = 5.0
"""

SELFTEST_PROFILES = {"profiles": {"burst": {"step_seconds": 1, "gib": [0.75, 0.75, 0.75, 0.15, 0.15, 0.15, 0.15, 0.15]}}}


def selftest_run(work, name, steps_text):
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, f"{name}.toml")
    with open(table, "w") as out:
        out.write(SELFTEST_SETTINGS)
        out.write('[names]\nhold = "' + HOLD.replace("\\", "\\\\").replace('"', '\\"') + '"\n')
        out.write(f'python = "{sys.executable}"\n')
        out.write(steps_text)
    profiles = os.path.join(work, "profiles.json")
    with open(profiles, "w") as out:
        json.dump(SELFTEST_PROFILES, out)
    record = os.path.join(work, name)
    command = [sys.executable, os.path.abspath(__file__), "run", "--steps", table, "--profiles", profiles, "--record", record]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, f"{name}.out"), "w") as out:
        out.write(result.stdout)
    with open(os.path.join(record, "record.tsv")) as tsv:
        rows = {row["step"]: row for row in csv.DictReader(tsv, delimiter="\t")}
    spans = {}
    for step, row in rows.items():
        if row["start_time"] != "-":
            spans[step] = (seconds_of(row["start_time"]), seconds_of(row["end_time"]))
    return result, rows, spans


def seconds_of(clock):
    hours, minutes, seconds = (int(part) for part in clock.split(":"))
    return hours * 3600 + minutes * 60 + seconds


def command_selftest(args):
    work = os.path.abspath(args.work)
    failures = []

    def expect(condition, text):
        print(f"  {'ok  ' if condition else 'FAIL'} {text}", flush=True)
        if not condition:
            failures.append(text)

    # Fake steps with dependencies, bursts of memory, wide steps and faults
    print("Self-test: fake steps on 8 cores within 1.2 GiB", flush=True)
    result, rows, spans = selftest_run(work, "faults", SELFTEST_STEPS)
    state = {step: row["result"] for step, row in rows.items()}
    expect(result.returncode != 0 and "signoff: FAIL" in result.stdout, "the run fails when a step failed or was not run")
    expect(state["first"] == state["second"] == "passed" and spans["second"][0] >= spans["first"][1],
           "second starts after first has ended")
    burst_a, burst_b = sorted([spans["burst-a"], spans["burst-b"]])
    expect(state["burst-a"] == state["burst-b"] == "passed" and burst_b[0] - burst_a[0] >= 3,
           f"the second burst starts after the first one's peak ({burst_b[0] - burst_a[0]} s apart)")
    expect(burst_b[0] < burst_a[1], "the two bursts overlap outside their peaks")
    expect(re.search(r"burst-. waits \(memory\)", result.stdout) is not None, "the second burst waits for memory")
    measured = [float(rows[step]["peak_gib"]) for step in ("burst-a", "burst-b")]
    expect(min(measured) >= 0.6, f"each burst's measured peak is recorded ({measured[0]:.1f} and {measured[1]:.1f} GiB)")
    wide_a, wide_b = spans["wide-a"], spans["wide-b"]
    expect(wide_a[1] <= wide_b[0] or wide_b[1] <= wide_a[0], "the two 5-thread steps never run together on 8 cores")
    expect(state["failing"] == "failed" and "exit 3" in rows["failing"]["note"], "a step that exits 3 fails")
    expect(state["after-failing"] == "not run" and "failing failed" in rows["after-failing"]["note"],
           "the step after a failed one is not run")
    expect(state["no-verdict"] == "failed" and "no line matches" in rows["no-verdict"]["note"],
           "a step without its verdict line fails")
    expect(state["too-wide"] == "not run" and "threads" in rows["too-wide"]["note"], "a step wider than the machine is not run")
    expect(state["too-big"] == "not run" and "budget" in rows["too-big"]["note"], "a step over the memory budget is not run")
    expect("Release record" in result.stdout, "the record is printed")

    # Threads of every second of the run
    moments = range(min(span[0] for span in spans.values()), max(span[1] for span in spans.values()) + 1)
    busiest = max(sum(int(rows[step]["threads"]) for step, span in spans.items() if span[0] <= moment < span[1])
                  for moment in moments)
    expect(busiest <= 8, f"at most 8 threads at any second ({busiest})")

    # A table whose steps all pass
    print("Self-test: two steps that pass", flush=True)
    passing = SELFTEST_STEPS.split('[[step]]\nname = "burst-a"')[0]
    result, rows, spans = selftest_run(work, "passing", passing)
    expect(result.returncode == 0 and "signoff: PASS" in result.stdout, "the run passes when every step passed")

    # The release table itself
    print(f"Self-test: plan of {os.path.relpath(args.steps, ROOT)}", flush=True)
    plan = subprocess.run([sys.executable, os.path.abspath(__file__), "run", "--dry-run", "--steps", args.steps,
                           "--profiles", args.profiles] + [f"--set={pair}" for pair in args.set or []],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "plan.out"), "w") as out:
        out.write(plan.stdout)
    found = re.search(r"Planned end (\d+):(\d+)", plan.stdout)
    planned = int(found.group(1)) * 60 + int(found.group(2)) if found else None
    expect(plan.returncode == 0 and planned is not None, "every step of the release table is planned")
    if planned is not None:
        limit = args.limit_minutes
        expect(planned <= limit, f"the planned release run ends within {limit} min ({planned} min)")

    print(f"Schedule self-test: {'FAIL' if failures else 'PASS'} (outputs in {work})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    default_steps = os.path.join(ROOT, "scripts", "release_steps.toml")
    default_profiles = os.path.join(ROOT, "scripts", "release_profiles.json")

    run = commands.add_parser("run", help="run the steps of a table")
    selftest = commands.add_parser("selftest", help="run fake steps and plan the release table")
    for sub in (run, selftest):
        sub.add_argument("--steps", default=default_steps)
        sub.add_argument("--profiles", default=default_profiles)
        sub.add_argument("--set", action="append", metavar="NAME=VALUE", help="value of a {name} in the table")
    run.add_argument("--record", default=os.path.join(ROOT, "build", "release"),
                     help="folder of the record, logs and memory traces")
    run.add_argument("--dry-run", action="store_true",
                     help="plan the steps from their profiles and expected times, and run nothing")
    run.add_argument("--every", type=float, default=10, help="minutes between lines of the planned timeline")
    run.add_argument("--slower", type=float, default=1.0, help="factor on every step's expected time in the plan")
    selftest.add_argument("--work", default=os.path.join(ROOT, "build", "release_schedule_selftest"))
    selftest.add_argument("--limit-minutes", type=int, default=300)

    profile = commands.add_parser("profile", help="write a memory profile from a trace of scripts/peak_memory.py")
    profile.add_argument("--name", required=True)
    profile.add_argument("--trace", required=True)
    profile.add_argument("--source", required=True, help="what was measured")
    profile.add_argument("--step", type=int, default=60, help="seconds of each interval")
    profile.add_argument("--point", action="append", metavar="SHARE:GIB",
                         help="a peak of another run, at its share of that run's time")
    profile.add_argument("--out", default=default_profiles)

    args = parser.parse_args()
    handlers = {"run": command_run, "selftest": command_selftest, "profile": command_profile}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
