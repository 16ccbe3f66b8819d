#!/usr/bin/env python3
"""reset_both from random start states"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from scan_shift_sim import DESIGN_JSON, ROOT, design_defines, design_files

TEST = "reset_both"
SEEDS = list(range(1, 13))
RUN_TIMEOUT_S = 600


def bench_files(replace=None):
    """Return the RTL, the macro models and the bench, in compile order."""
    with open(DESIGN_JSON) as design_file:
        design = json.load(design_file)
    rtl, models = design_files()
    if replace:
        rtl = [replace.get(os.path.basename(path), path) for path in rtl]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"] if not path.startswith("tb/macros/")]
    return rtl + models + bench, design["top"], design["bench"]["top"]


def core_period_ns():
    """Return the period of the first clock, which the bench takes as clk's."""
    with open(DESIGN_JSON) as design_file:
        return json.load(design_file)["clocks"][0]["period_ns"]


def run_seed(template, list_path, dut, top, seed, work):
    """Run one seed and return a problem, or None when it passed."""
    words = shlex.split(template)
    command = [word.format(files=list_path, top=top, seed=seed, dut=dut) for word in words]
    command += [f"+test={TEST}", f"+seed={seed}", f"+period_ns={core_period_ns()}"]
    log_path = os.path.join(work, f"seed_{seed}.log")
    with open(os.path.join(work, f"seed_{seed}.cmd"), "w") as record:
        record.write(f"cd {shlex.quote(ROOT)} && {shlex.join(command)}\n")

    # The bench reads its case sets relative to the project's root
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_TIMEOUT_S)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        return f"timed out after {RUN_TIMEOUT_S} s"
    except OSError as error:
        return f"the simulator did not start: {error}"
    with open(log_path, "w") as log:
        log.write(output)

    lines = [line for line in output.splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        return f"{len(errors)} errors, first: {errors[0]}"
    if code != 0:
        return f"exit code {code}, log in {log_path}"
    if "BENCH FAIL" in output or not lines or lines[-1].strip() != "BENCH PASS":
        return f"no BENCH PASS at the end, log in {log_path}"
    return None


def check(template, work, replace=None):
    """Run every seed and return the number that failed."""
    if not template:
        print("FAIL no simulator command given")
        return len(SEEDS)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    files, dut, top = bench_files(replace)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {missing[0]} is missing")
        return len(SEEDS)
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as listing:
        listing.write("\n".join(design_defines() + files) + "\n")

    failed = 0
    for seed in SEEDS:
        start = time.monotonic()
        problem = run_seed(template, list_path, dut, top, seed, work)
        seconds = time.monotonic() - start
        if problem:
            failed += 1
            print(f"seed {seed}: FAIL ({seconds:.1f} s) {problem}", flush=True)
        else:
            print(f"seed {seed}: pass ({seconds:.1f} s)", flush=True)
    print(f"{TEST} from random start states: {len(SEEDS) - failed} of {len(SEEDS)} seeds pass")
    return failed


# Broken copy for the self-test: the checks gated by the registered reset alone, as before the fix

def ungate_checks(work):
    replace = {}
    for path in design_files()[0]:
        with open(path) as source:
            text = source.read()
        changed, count = re.subn(r"\brst_n && !reset\b", "!reset", text)
        if count:
            copy = os.path.join(work, os.path.basename(path))
            with open(copy, "w") as out:
                out.write(changed)
            replace[os.path.basename(path)] = copy
    return replace


def selftest(args):
    print("Self-test: the unchanged RTL first")
    if check(args.simulator, os.path.join(args.work, "rtl")):
        print("SELFTEST FAIL: the unchanged RTL does not pass")
        return False
    print("\nSelf-test: the checks gated by the registered reset alone, expecting a failure")
    source_dir = os.path.join(args.work, "selftest_source")
    shutil.rmtree(source_dir, ignore_errors=True)
    os.makedirs(source_dir)
    replace = ungate_checks(source_dir)
    if not replace:
        print("SELFTEST FAIL: no check gated by rst_n found in the RTL")
        return False
    print(f"patched: {', '.join(sorted(replace))}")
    if check(args.simulator, os.path.join(args.work, "selftest"), replace):
        print("SELFTEST pass: the patched RTL fails")
        return True
    print("SELFTEST FAIL: the patched RTL passed")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("RANDOM_START_SIM_COMMAND", ""),
                        help="command template with {files}, {top}, {seed} and {dut}")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_random_start"))
    parser.add_argument("--selftest", action="store_true", help="check that the ungated checks fail")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    if args.selftest:
        return 0 if selftest(args) else 1

    print(f"{TEST} on the RTL from random start states, seeds {SEEDS[0]} to {SEEDS[-1]}")
    failed = check(args.simulator, os.path.join(args.work, "rtl"))
    print(f"Random start check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
