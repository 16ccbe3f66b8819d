#!/usr/bin/env python3
"""Hand-off summary of a routed layout"""

import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
LOGIC_FIGURES = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def fail(message):
    sys.exit(f"views summary: FAIL, {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read one clock report: insertion delay and skew of each clock, and its
# port flops against the mean
def read_clock_report(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^Clock tree of (\S+) at the (\w+) corner, (\w+) wires$", text, re.M)
    if not header:
        fail(f"{path} has no title line")
    if header.group(3) != "extracted":
        fail(f"{path} was timed on {header.group(3)} wires")
    clocks = {}
    for found in re.finditer(r"^(\w+): (\d+) flops, insertion delay ([-\d.]+) to ([-\d.]+) ps, "
                             r"mean ([-\d.]+) ps, skew ([-\d.]+) ps$", text, re.M):
        clocks[found.group(1)] = {
            "flops": int(found.group(2)), "low": float(found.group(3)), "high": float(found.group(4)),
            "mean": float(found.group(5)), "skew": float(found.group(6)),
        }
    for found in re.finditer(r"^(\w+): (\d+) port flops, furthest ([-\d.]+) ps from the mean", text, re.M):
        if found.group(1) not in clocks:
            fail(f"{path} gives port flops of {found.group(1)} but not its insertion delay")
        clocks[found.group(1)]["port_flops"] = int(found.group(2))
        clocks[found.group(1)]["port_furthest"] = float(found.group(3))
    if not clocks:
        fail(f"{path} gives no clock")
    for name, clock in clocks.items():
        if "port_flops" not in clock:
            fail(f"{path} gives no port flops of {name}")
    return header.group(2), clocks


# The sign-off report must have judged exactly this DEF and GDS
def check_inputs(report, report_path, root, layouts):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail(f"{report_path} lists no inputs")
    for layout in layouts:
        wanted = os.path.realpath(layout)
        matches = [name for name in inputs if os.path.realpath(os.path.join(root, name)) == wanted]
        if not matches:
            fail(f"{report_path} did not judge {layout}")
        if inputs[matches[0]] != sha256(layout):
            fail(f"{report_path} judged another {os.path.basename(layout)} than {layout}")


def figure(figures, name, report_path):
    if name not in figures:
        fail(f"{report_path} has no figure {name}")
    return float(figures[name])


def main():
    parser = argparse.ArgumentParser(description="Hand-off summary of a routed layout")
    parser.add_argument("--level", required=True, help="sign-off level of the layout")
    parser.add_argument("--report", required=True, help="report.json of that level's sign-off run")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--clock-reports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".", help="folder from which the sign-off run was made")
    args = parser.parse_args()

    # Check the sign-off report against the layout
    print(f"views summary: reading {args.report}")
    if not os.path.isfile(args.report):
        fail(f"no sign-off report {args.report}: run the sign-off of {args.level} on this layout first")
    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("name") != args.level:
        fail(f"{args.report} is of {report.get('name')}, not of {args.level}")
    if report.get("early"):
        fail(f"{args.report} is an early run")
    check_inputs(report, args.report, args.root, [args.def_path, args.gds])
    figures = report.get("figures", {})
    verdict = report.get("verdict")
    if not verdict:
        fail(f"{args.report} gives no verdict")

    # Worst slack by mode and corner
    items = {item["name"]: item for check in report.get("checks", {}).values() for item in check.get("items", [])}
    modes = sorted({name.split("/")[1] for name in items if name.startswith("setup/")})
    if not modes:
        fail(f"{args.report} has no setup items in its slack check")
    slack_rows = []
    for mode in modes:
        for corner in CORNERS:
            name = CORNER_NAMES[corner]
            setup = figure(figures, f"setup_slack_{mode}_{name}_ns", args.report)
            hold = figure(figures, f"hold_slack_{mode}_{name}_ns", args.report)
            slack_rows.append((mode, name, setup * 1000, hold * 1000))

    # Power, and the static IR drop of each rail against its limit
    power = figure(figures, "power_mw", args.report)
    macro_power = figure(figures, "macro_power_mw", args.report)
    leakage = figure(figures, "leakage_power_mw", args.report)
    drop_pct = figure(figures, "ir_drop_pct", args.report)
    drop_mv = figure(figures, "ir_drop_mv", args.report)
    volts = drop_mv / 10.0 / drop_pct
    current = power / volts
    rails = []
    for name, item in sorted(items.items()):
        if not name.startswith("drop/"):
            continue
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", item.get("text", ""))
        if not found:
            fail(f"{args.report}: cannot read the IR item {name}: {item.get('text')}")
        rails.append((name.split("/")[1], float(found.group(1)), float(found.group(3)), float(found.group(2))))
    if not rails:
        fail(f"{args.report} has no IR drop items")

    # Clock reports, one corner each, beside sign-off's mean arrival and
    # port registers in the functional mode
    clock_rows = []
    for path in args.clock_reports:
        corner, clocks = read_clock_report(path)
        if corner not in CORNER_NAMES:
            fail(f"{path} is of an unknown corner {corner}")
        for name, clock in clocks.items():
            arrival = figure(figures, f"clock_arrival_{name}_func_{CORNER_NAMES[corner]}_ns", args.report) * 1000
            item = items.get(f"port_skew/func/{CORNER_NAMES[corner]}/{name}")
            found = re.match(r"([-\d.e]+) ns \(at most ([-\d.e]+)\).*; \d+ of (\d+) port registers", item["text"]) \
                if item else None
            if not found:
                fail(f"{args.report} has no readable port_skew/func/{CORNER_NAMES[corner]}/{name} item")
            clock_rows.append((name, corner, clock, arrival, float(found.group(1)) * 1000,
                               float(found.group(2)) * 1000, int(found.group(3))))

    lines = [
        f"Hand-off summary of {args.level}",
        "",
        f"DEF  {os.path.basename(args.def_path)}  MD5 {md5(args.def_path)}",
        f"GDS  {os.path.basename(args.gds)}  MD5 {md5(args.gds)}",
        f"Sign-off: SIGNOFF {verdict}, from {args.report}, which judged this DEF and GDS",
        "",
        "Clock tree at each corner: the clock reports beside this file (flops, insertion delay, mean, skew",
        "and the furthest port flop from the mean), and sign-off's mean arrival and port registers (func)",
        "",
        f"{'clock':6} {'corner':6} {'flops':>6} {'insertion delay (ps)':>20} {'mean':>6} {'skew':>5} "
        f"{'port flops':>10} {'furthest':>8} | {'sign-off mean':>13} {'port registers':>14} {'furthest':>8} {'limit':>6}",
    ]
    order = {corner: index for index, corner in enumerate(CORNERS)}
    for name, corner, clock, arrival, skew, limit, registers in sorted(
            clock_rows, key=lambda row: (row[0] != "clk", row[0], order[row[1]])):
        lines.append(f"{name:6} {CORNER_NAMES[corner]:6} {clock['flops']:6d} {clock['low']:9.1f} to {clock['high']:6.1f} "
                     f"{clock['mean']:6.1f} {clock['skew']:5.1f} {clock['port_flops']:10d} {clock['port_furthest']:8.1f} | "
                     f"{arrival:13.1f} {registers:14d} {skew:8.1f} {limit:6.1f}")
    lines += [
        "",
        "Worst slack by mode and corner, from sign-off (ps)",
        "",
        f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8}",
    ]
    for mode, corner, setup, hold in slack_rows:
        lines.append(f"{mode:6} {corner:6} {setup:+8.1f} {hold:+8.1f}")
    lines += [
        "",
        "Power and static IR drop, from sign-off (workload at the typical corner)",
        "",
        f"power                 {power:8.1f} mW",
        f"of which SRAM macros  {macro_power:8.1f} mW",
        f"leakage               {leakage:8.2f} mW",
        f"supply current        {current:8.0f} mA at {volts:.2f} V",
    ]
    for rail, pct, mv, limit in rails:
        lines.append(f"IR drop, {rail:<12} {pct:8.2f} % ({mv:.1f} mV), limit {limit:g} %")
    logic = [(name, figures[name]) for name in LOGIC_FIGURES if name in figures]
    if logic:
        lines += ["", "Changes against the frozen start layout, from sign-off", ""]
        lines += [f"{name:22}{int(value):8d}" for name, value in logic]
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"views summary: wrote {args.out}")


if __name__ == "__main__":
    main()
