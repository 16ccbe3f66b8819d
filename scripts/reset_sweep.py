#!/usr/bin/env python3
"""Reset sweep of the DDR5-4800 speed grade"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_TOP = "reset_sweep_tb"
BENCH_FILES = [
    "tb/veena_ppe_tb_pkg.sv",
    "tb/veena_ppe_read_memory.sv",
    "tests/reset_sweep/reset_sweep_tb.sv",
]
RESETS = ["rst_n", "hreset_n", "both"]
WINDOWS = ["bridge", "page"]
RUN_TIMEOUT_S = 300
MISSES_SHOWN = 20

# Two runs of every sweep. The offsets place each reset 200 ps and 700 ps
# into its clk cycle, so that rst_n spans 19 clk edges in one run and 20 in
# the other, and the seeds give the runs different hclk phases.
RUNS = [(1, 200), (2, 700)]


def design_files(design_path):
    """Return the RTL, the macro models and the defines of a design description."""
    with open(design_path) as design_file:
        design = json.load(design_file)
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    models = [os.path.join(ROOT, path) for path in design["bench"]["files"] if path.startswith("tb/macros/")]

    # take the SRAM models from the sign-off configuration of this design
    name = os.path.basename(design_path)
    configs = []
    signoff_dir = os.path.join(ROOT, "signoff")
    for entry in sorted(os.listdir(signoff_dir)):
        if not entry.endswith(".toml") or entry.endswith(".limits.toml"):
            continue
        with open(os.path.join(signoff_dir, entry), "rb") as config_file:
            config = tomllib.load(config_file)
        if os.path.basename(config.get("design", "")) == name:
            configs.append(config)
    if not configs:
        raise ValueError(f"no sign-off configuration names {name}")
    for macro in configs[0].get("macro", []):
        for path in macro.get("model", []):
            full = os.path.join(ROOT, path)
            if full not in models:
                models.append(full)
    defines = design.get("defines") or {}
    return rtl, models, defines


def simulator_command(template, define_template, list_path, seed, defines):
    if not template:
        raise ValueError("no simulator command given")
    if defines and not define_template:
        raise ValueError("the design has defines and no define option is given")
    command = [word.format(files=list_path, top=BENCH_TOP, seed=seed) for word in shlex.split(template)]
    for name, value in defines.items():
        command += [word.format(name=name, value=value) for word in shlex.split(define_template)]
    return command


def run_sweep(args, defines, work, reset, window, seed, offset):
    """Run one sweep and return its summary, a list of failing cases and a list of problems."""
    label = f"{reset} {window} seed {seed}"
    name = f"{reset}_{window}_seed{seed}"
    list_path = os.path.join(work, "files.f")
    command = simulator_command(args.simulator, args.define, list_path, seed, defines)
    command += [f"+reset={reset}", f"+window={window}", f"+seed={seed}", f"+slot_offset_ps={offset}"]
    if args.drop_slot is not None:
        command.append(f"+drop_slot={args.drop_slot}")
    log_path = os.path.join(work, f"{name}.log")
    with open(os.path.join(work, f"{name}.cmd"), "w") as record:
        record.write(f"cd {shlex.quote(ROOT)} && {shlex.join(command)}\n")
    print(f"{label}: simulating, log in {log_path}", flush=True)

    # The bench reads its case set relative to the project's root
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_TIMEOUT_S)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as timeout:
        partial = timeout.stdout or ""
        if isinstance(partial, bytes):
            partial = partial.decode(errors="replace")
        code, output = -1, partial + f"\ntimed out after {RUN_TIMEOUT_S} s\n"
    except OSError as error:
        code, output = -1, f"the simulator did not start: {error}\n"
    seconds = time.monotonic() - start
    with open(log_path, "w") as log:
        log.write(output)

    lines = [line.rstrip() for line in output.splitlines() if line.strip()]
    problems = []
    failing = []
    summary = {"cases": 0, "failed": 0, "covered": []}
    errors = [line for line in lines if line.startswith("ERROR")]
    for index, line in enumerate(lines):
        if line.startswith(("reference ", "SWEEP ", "rst_n sampled", "hreset_n low", "first access", "bench fault")):
            print(f"  {line}")
        match = re.match(r"case \d+ (.*): FAIL \((.*)\)$", line)
        if match:
            outcome = lines[index + 1].strip() if index + 1 < len(lines) and lines[index + 1].startswith("  ") else ""
            failing.append(f"{match.group(1)}: {match.group(2)}" + (f" ({outcome})" if outcome else ""))
        match = re.match(r"SWEEP .*: (\d+) cases, (\d+) failed, (\d+ of \d+) window cycles covered", line)
        if match:
            summary["covered"].append(match.group(3))
        match = re.match(r"CASES (\d+) swept, (\d+) failed", line)
        if match:
            summary["cases"] = int(match.group(1))
            summary["failed"] = int(match.group(2))
    for line in errors[:5]:
        print(f"  {line}")
    if len(errors) > 5:
        print(f"  ... more errors in {log_path}")
    if errors:
        problems.append(f"{len(errors)} errors, first: {errors[0]}")
    if code != 0:
        problems.append(f"exit code {code}")
    if not lines or lines[-1] != "RESET SWEEP PASS":
        problems.append("no RESET SWEEP PASS at the end")
    if summary["cases"] == 0:
        problems.append("no case was swept")
    if code != 0 and not errors:
        for line in lines[-10:]:
            print(f"  {line}")
    state = "FAIL" if problems else "pass"
    print(f"{label}: {state}, {summary['cases']} cases, {summary['failed']} failed ({seconds:.1f} s)", flush=True)
    return summary, failing, problems


def check(args, work, replace=None, only=None):
    """Run the sweeps and return the number of runs that failed."""
    runs = [(reset, window) for reset in RESETS for window in WINDOWS]
    if only:
        runs = [run for run in runs if run in only]
    try:
        rtl, models, defines = design_files(os.path.join(ROOT, args.design))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL the design description can't be read: {error}")
        return len(runs)
    if replace:
        rtl = [replace.get(os.path.basename(path), path) for path in rtl]
    files = rtl + models + [os.path.join(ROOT, path) for path in BENCH_FILES]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {missing[0]} is missing")
        return len(runs)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")
    defines_text = ", ".join(f"{name}={value}" for name, value in defines.items()) or "none"
    print(f"RTL of {args.design}, defines {defines_text}, {len(runs) * len(RUNS)} simulations")

    failed = 0
    total = 0
    rows = []
    misses = []
    for reset, window in runs:
        for seed, offset in RUNS:
            try:
                summary, failing, problems = run_sweep(args, defines, work, reset, window, seed, offset)
            except ValueError as error:
                print(f"FAIL {error}")
                return len(runs)
            total += summary["cases"]
            rows.append((reset, window, seed, offset, summary))
            misses += [f"{reset} {window} seed {seed}: {case}" for case in failing]
            if problems:
                failed += 1
                for problem in problems:
                    print(f"  FAIL {problem}")

    # Cases swept by reset and window
    print(f"\n{'reset':<9} {'window':<7} {'seed':>4} {'offset':>7} {'cases':>6} {'failed':>7}  window cycles covered")
    for reset, window, seed, offset, summary in rows:
        covered = " and ".join(str(count) for count in summary["covered"]) or "none"
        print(f"{reset:<9} {window:<7} {seed:>4} {offset:>5}ps {summary['cases']:>6} {summary['failed']:>7}  {covered}")
    print(f"{total} cases swept in {len(rows)} simulations")
    for miss in misses[:MISSES_SHOWN]:
        print(f"miss: {miss}")
    if len(misses) > MISSES_SHOWN:
        print(f"... {len(misses) - MISSES_SHOWN} more failing cases in the logs under {work}")
    if total == 0:
        print("FAIL no case was swept")
        return max(failed, 1)
    return failed


# Broken copies for the self-test

def patch_copy(path, pattern, replacement, work):
    """Write a copy of an RTL file with one change and return its path."""
    with open(path) as source:
        text = source.read()
    changed, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        raise ValueError(f"the pattern for the self-test is not in {os.path.relpath(path, ROOT)}")
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as out:
        out.write(changed)
    return copy


SELFTEST_CASES = [
    ("CONTROL.enable without its core reset",
     "ppe_regs_file.sv", r"(\n\s*)enable(\s*)<= 1'b0;", r"\1enable\2<= enable;",
     None, [("rst_n", "bridge")]),
    ("core registers answering OKAY while the core is in reset",
     "ppe_regs_file.sv", r"acknowledge_error <= reset;", r"acknowledge_error <= 1'b0;",
     None, [("rst_n", "bridge")]),
    ("the core side of the bridge taking a request during the AHB reset",
     "ppe_regs_file.sv", r"requested && !acknowledge && !ahb_reset && ", r"requested && !acknowledge && ",
     None, [("hreset_n", "bridge")]),
    ("the bench leaving out clk cycle 3 of the sweep",
     None, None, None, 3, [("hreset_n", "page")]),
]


def selftest(args):
    print("Self-test: the unchanged RTL first")
    if check(args, os.path.join(args.work, "selftest_clean"), only=[("rst_n", "bridge"), ("hreset_n", "bridge")]):
        print("SELFTEST FAIL: the unchanged RTL does not pass")
        return False
    rtl, _, _ = design_files(os.path.join(ROOT, args.design))
    by_name = {os.path.basename(path): path for path in rtl}
    passed = True
    for number, (title, name, pattern, replacement, drop_slot, runs) in enumerate(SELFTEST_CASES, 1):
        print(f"\nSelf-test {number}: {title}, expecting a failure")
        replace = None
        if name:
            try:
                copy = patch_copy(by_name[name], pattern, replacement, os.path.join(args.work, f"selftest_source_{number}"))
            except (KeyError, OSError, ValueError) as error:
                print(f"SELFTEST FAIL: {error}")
                return False
            print(f"patched copy: {copy}")
            replace = {name: copy}
        args.drop_slot = drop_slot
        failed = check(args, os.path.join(args.work, f"selftest_{number}"), replace, runs)
        args.drop_slot = None
        if failed:
            print(f"self-test {number} pass: the sweep reports FAIL")
        else:
            print(f"SELFTEST FAIL: self-test {number} passed")
            passed = False
    print(f"\nReset sweep self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design_ddr4800.json", help="design description, from the project's root")
    parser.add_argument("--simulator", default=os.environ.get("RESET_SWEEP_SIM_COMMAND", ""),
                        help="command template with {files}, {top} and {seed}")
    parser.add_argument("--define", default=os.environ.get("RESET_SWEEP_DEFINE", ""),
                        help="option template for one define, with {name} and {value}")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_sweep"))
    parser.add_argument("--only", nargs="*", default=None, metavar="RESET:WINDOW",
                        help="sweeps to run, such as rst_n:page")
    parser.add_argument("--selftest", action="store_true", help="check that broken inputs fail")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.drop_slot = None
    if args.selftest:
        return 0 if selftest(args) else 1

    only = None
    if args.only:
        only = [tuple(item.split(":", 1)) for item in args.only]
        unknown = [item for item in only if len(item) != 2 or item[0] not in RESETS or item[1] not in WINDOWS]
        if unknown:
            print(f"FAIL unknown sweep {':'.join(unknown[0])}")
            return 1
    print("Reset sweep at clk 833 ps and hclk 2.5 ns: each reset at its minimum length, "
          "asserted in every clk cycle of a bridge transfer and of a page end")
    failed = check(args, os.path.join(args.work, "rtl"), only=only)
    print(f"Reset sweep: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
