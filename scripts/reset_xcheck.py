#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import os
import re
import shutil
import sys

from scan_shift_sim import (ROOT, add_design_options, design_defines, design_files, design_path, gate_models, simulate,
                            use_design, write_cell_models)

BENCH = os.path.join(ROOT, "tests", "xcheck", "reset_xcheck_tb.sv")
BENCH_TOP = "reset_xcheck_tb"

# Seeds move the clock phases and the release times, and the ready
# inputs are held high in one run and low in the next
RUNS = [(1, 1), (2, 0), (3, 1), (4, 0)]

# The bench reports its periods to 0.1 ps, and runs whole picoseconds
PERIOD_TOLERANCE_NS = 0.0005
PERIOD_REPORT = re.compile(r"^clk period ([\d.]+) ns, hclk period ([\d.]+) ns")


def design_periods():
    """Return the clk and hclk periods of the design description, in ns."""
    with open(design_path()) as design_file:
        design = json.load(design_file)
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    missing = [port for port in ("clk", "hclk") if not periods.get(port)]
    if missing:
        raise ValueError(f"{os.path.basename(design_path())} gives no period for {', '.join(missing)}")
    return periods["clk"], periods["hclk"]


def period_problems(lines, clk_period, hclk_period):
    """Compare the periods that the bench reports with those of the design."""
    reports = [PERIOD_REPORT.match(line) for line in lines]
    reports = [found for found in reports if found]
    if not reports:
        return ["the bench reported no clock periods"]
    problems = []
    for port, ran, wanted in (("clk", reports[-1].group(1), clk_period), ("hclk", reports[-1].group(2), hclk_period)):
        if abs(float(ran) - wanted) > PERIOD_TOLERANCE_NS:
            problems.append(f"the bench ran {port} at {ran} ns, not the design's {wanted} ns")
    return problems


def run_bench(template, files, work, label, clk_period, runs=RUNS, extra_plusargs=()):
    """Run every seed with clk at clk_period and return a list of problems."""
    os.makedirs(work, exist_ok=True)
    for path in files:
        if not path.startswith("+") and not os.path.isfile(path):
            return [f"{path} is missing"]
    try:
        design_clk, design_hclk = design_periods()
    except (OSError, KeyError, ValueError) as error:
        return [f"no clock periods: {error}"]
    problems = []
    for seed, ready in runs:
        name = f"seed_{seed}"
        plusargs = [f"+seed={seed}", f"+ready={ready}", f"+clk_period_ns={clk_period}"] + list(extra_plusargs)
        try:
            code, output = simulate(template, files, BENCH_TOP, seed, plusargs, work, name)
        except ValueError as error:
            return [str(error)]
        lines = output.splitlines()
        for line in lines:
            if line.startswith(("seed ", "UNKNOWN", "XCHECK", "checked", "power-up", "core reset", "AHB reset",
                                "clk period")):
                print(f"{label} seed {seed}: {line}")
        if code != 0:
            problems.append(f"seed {seed}: the simulation ended with exit code {code}")
        if not any(line.startswith("XCHECK PASS") for line in lines) or "XCHECK FAIL" in output:
            problems.append(f"seed {seed}: the bench did not report XCHECK PASS")
        problems += [f"seed {seed}: {problem}" for problem in period_problems(lines, design_clk, design_hclk)]
        if code != 0 and not any(line.startswith("XCHECK") for line in lines):
            tail = [line for line in lines if line.strip()][-10:]
            print("\n".join(f"{label} seed {seed}:   {line}" for line in tail))
    return problems


def rtl_check(args, replace=None, clk_period=None, work_name="rtl", runs=RUNS):
    rtl, models = design_files()
    if replace:
        rtl = [replace.get(os.path.basename(path), path) for path in rtl]
    files = design_defines() + rtl + [os.path.abspath(path) for path in args.extra] + models + [BENCH]
    work = os.path.join(args.work, work_name)
    shutil.rmtree(work, ignore_errors=True)
    return run_bench(args.simulator, files, work, "RTL", clk_period or args.clk_period, runs)


def netlist_check(args):
    work = os.path.join(args.work, "netlist")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        cells = write_cell_models(args.platform_dir, os.path.join(work, "cells.v"))
    except (OSError, ValueError) as error:
        return [f"no cell models: {error}"]
    files = [cells] + gate_models(args.extra_models) + [os.path.abspath(args.netlist), BENCH]
    stitched = ["+scan_stitched"] if args.stitched else []
    return run_bench(args.gate_simulator, files, work, "netlist", args.clk_period, extra_plusargs=stitched)


# Broken copy for the self-test: the reset of the write port's valid flop removed

def remove_valid_reset(text):
    pattern = re.compile(r"(if\s*\()(\w*reset)(\)\s*begin\s*\n\s*wr_valid\s*<=\s*1'b0;)")
    changed, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
    if count != 1:
        raise ValueError("no reset of wr_valid found in ppe_write.sv")
    return changed


def selftest(args):
    print("Self-test: the unchanged RTL first")
    if rtl_check(args):
        print("SELFTEST FAIL: the unchanged RTL does not pass")
        return False
    print("\nSelf-test: the RTL with the reset of wr_valid removed, expecting a failure")
    source = next((path for path in design_files()[0] if os.path.basename(path) == "ppe_write.sv"), "ppe_write.sv")
    work = os.path.join(args.work, "selftest_source")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        with open(source) as f:
            patched = remove_valid_reset(f.read())
    except (OSError, ValueError) as error:
        print(f"SELFTEST FAIL: {error}")
        return False
    patched_path = os.path.join(work, "ppe_write.sv")
    with open(patched_path, "w") as f:
        f.write(patched)
    problems = rtl_check(args, replace={"ppe_write.sv": patched_path}, work_name="selftest")
    if not problems:
        print("SELFTEST FAIL: the patched RTL passed")
        return False
    print(f"SELFTEST pass: {problems[0]}")

    # Give the bench another clk period than the design's, expecting the period report to fail
    other_period = round(args.clk_period + 0.1, 3)
    print(f"\nSelf-test: the unchanged RTL with clk at {other_period} ns, expecting a period failure")
    problems = rtl_check(args, clk_period=other_period, work_name="selftest_period", runs=RUNS[:1])
    period = [problem for problem in problems if "the bench ran clk" in problem]
    if not period:
        print(f"SELFTEST FAIL: the run at {other_period} ns was not caught: {problems or 'no problems'}")
        return False
    print(f"SELFTEST pass: {period[0]}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized or routed netlist to check as well")
    parser.add_argument("--stitched", action="store_true",
                        help="the netlist's scan chains are stitched, so scan_out is not sampled")
    parser.add_argument("--extra", nargs="*", default=[], help="more RTL files")
    parser.add_argument("--extra-models", nargs="*", default=[], help="more macro models for the netlist")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--simulator", default=os.environ.get("RTL_SIM_COMMAND", ""),
                        help="command template with {files}, {top} and {seed}")
    parser.add_argument("--gate-simulator", default=os.environ.get("GATE_SIM_COMMAND", ""),
                        help="the same for the netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_xcheck"))
    parser.add_argument("--selftest", action="store_true", help="check that RTL without one reset fails")
    add_design_options(parser)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    try:
        use_design(args.design, args.config)
        args.clk_period, hclk_period = design_periods()
    except (OSError, KeyError, ValueError) as error:
        print(f"Reset X check: FAIL, no clock periods from {design_path()}: {error}")
        return 1
    print(f"Design description {os.path.relpath(design_path(), ROOT)}: clk {args.clk_period} ns, hclk {hclk_period} ns")
    if args.selftest:
        return 0 if selftest(args) else 1

    print("Reset X check on the RTL")
    problems = [f"RTL: {problem}" for problem in rtl_check(args)]
    if args.netlist:
        print(f"Reset X check on {args.netlist}")
        if os.path.isfile(args.netlist):
            problems += [f"netlist: {problem}" for problem in netlist_check(args)]
        else:
            problems.append(f"netlist: {args.netlist} is missing")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"Reset X check: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
