#!/usr/bin/env python3
"""Layout targets outside the sign-off command"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORPLAN_CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

# Checks of the floorplan script that measure a target of the specification
TARGET_CHECKS = {
    "aspect": "outline 2:1",
    "utilization": "utilization 52% (cells without fill and taps, plus macros, over the core)",
    "slvt_share": "SLVT at most 28% of standard cells",
    "pins": "pin edges and the controller's port order",
    "layers": "signals on M1 to M7",
}

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")


# Floorplan script, run on the same layout

def run_floorplan_check(args, def_path, settings_path, chains_path):
    command = [sys.executable, FLOORPLAN_CHECK, "--stage", args.stage, "--def", def_path,
               "--settings", settings_path, "--chains", chains_path]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    results = {}
    for line in result.stdout.splitlines():
        print(f"  {line}")
        found = re.match(r"^(pass|FAIL) (\w+)(?:: (.*))?$", line)
        if found:
            results[found.group(2)] = (found.group(1) == "pass", found.group(3) or "")
    return result.returncode, results


# Own measurements on the DEF

def read_components(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("the DEF has no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def check_outline_shape(text):
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        return False, "the DEF has no DIEAREA"
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) == 2:
        return True, "a rectangle"
    xs = {x for x, _ in points}
    ys = {y for _, y in points}
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        return True, "a rectangle"
    return False, f"the outline is a polygon of {len(points)} points"


def check_full_scan(components):
    plain = [(name, master) for name, master in components
             if SEQUENTIAL.match(master) and not master.startswith(("SDFH", "ICG"))]
    scan = sum(1 for _, master in components if master.startswith("SDFH"))
    if plain:
        name, master = plain[0]
        return False, f"{len(plain)} flops or latches are not scan flops, such as {name.replace(chr(92), '')} ({master})"
    if scan == 0:
        return False, "the layout has no scan flops"
    return True, f"{scan} scan flops, no other flops or latches"


def check_clock_gates(components):
    gates = sum(1 for _, master in components if master.startswith("ICG"))
    lanes = sum(1 for _, master in components if master == "fakeregfile_128x64")
    # One gate for each lane and one for each lane's packing buffer
    needed = 2 * lanes
    if lanes == 0:
        return False, "no history RAMs, so the lane count is unknown"
    if gates < needed:
        return False, f"{gates} clock gates, fewer than the {needed} of {lanes} lanes"
    return True, f"{gates} clock gates for {lanes} lanes"


def run(args, def_path, settings_path, chains_path):
    """Return the names of the failed targets."""
    print(f"Targets of {def_path} at the {args.stage} stage")
    failed = []
    try:
        with open(def_path) as def_file:
            text = def_file.read()
        components = read_components(text)
    except (OSError, ValueError) as error:
        print(f"FAIL layout: {error}")
        return ["layout"]

    print("Floorplan check on the same layout:")
    code, results = run_floorplan_check(args, def_path, settings_path, chains_path)
    for check, title in TARGET_CHECKS.items():
        if check not in results:
            print(f"FAIL {check}: the floorplan check gave no result ({title})")
            failed.append(check)
    # The floorplan check's other items are held by its own run on the
    # placed design, so here they are only reported
    others = [check for check, (ok, _) in results.items() if not ok and check not in TARGET_CHECKS]
    if others:
        print(f"note: the floorplan check also fails on {', '.join(others)}, which is no target here")
    if code not in (0, 1):
        failed.append("floorplan")
        print(f"FAIL floorplan: the floorplan check ended with exit code {code}")

    print("Own measurements:")
    own = {
        "rectangle": check_outline_shape(text),
        "full_scan": check_full_scan(components),
        "clock_gates": check_clock_gates(components),
    }
    for check, (ok, figure) in own.items():
        print(f"{'pass' if ok else 'FAIL'} {check}: {figure}")
        if not ok:
            failed.append(check)

    print("\nTarget                                                                   Result")
    for check, title in TARGET_CHECKS.items():
        ok, figure = results.get(check, (False, "not measured"))
        print(f"{title:72} {'pass' if ok else 'FAIL'}  {figure}")
        if not ok and check not in failed:
            failed.append(check)
    for check, (ok, figure) in own.items():
        print(f"{check.replace('_', ' '):72} {'pass' if ok else 'FAIL'}  {figure}")
    return failed


# Broken copies for the self-test

def shift_slvt(text):
    """Turn half of the LVT standard cells into SLVT ones."""
    count = [0]

    def swap(found):
        count[0] += 1
        return found.group(1) + ("_ASAP7_75t_SL" if count[0] % 2 else "_ASAP7_75t_L") + found.group(2)
    return re.sub(r"^(\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_L(\s)", swap, text, flags=re.M)


def plain_flop(text):
    return re.sub(r"^(\s*-\s+\S+\s+)SDFHx1_ASAP7_75t_L(\s)", r"\1DFFHQNx1_ASAP7_75t_L\2", text, count=1, flags=re.M)


def drop_cells(text):
    """Remove every second logic cell, so that utilization falls."""
    count = [0]

    def drop(found):
        count[0] += 1
        return "" if count[0] % 2 == 0 else found.group(0)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    body = re.sub(r"^\s*-\s+\S+\s+(?!SDFH|ICG|fake|TAPCELL)\w+_ASAP7_75t_\w+\s.*?;\s*\n", drop,
                  section.group(1), flags=re.M | re.S)
    return text[:section.start(1)] + body + text[section.end(1):]


def notch_outline(text):
    def notch(found):
        x0, y0, x1, y1 = (int(v) for v in found.groups())
        return (f"DIEAREA ( {x0} {y0} ) ( {x1} {y0} ) ( {x1} {y1 // 2} ) ( {x1 // 2} {y1 // 2} ) "
                f"( {x1 // 2} {y1} ) ( {x0} {y1} ) ;")
    return re.sub(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", notch, text)


def no_clock_gates(text):
    return re.sub(r"^(\s*-\s+\S+\s+)ICGx\w+_ASAP7_75t_L(\s)", r"\1BUFx2_ASAP7_75t_L\2", text, flags=re.M)


MUTATIONS = [
    ("half of the LVT cells made SLVT", shift_slvt, "slvt_share"),
    ("every second logic cell removed", drop_cells, "utilization"),
    ("one scan flop made a plain flop", plain_flop, "full_scan"),
    ("a notch cut into the outline", notch_outline, "rectangle"),
    ("clock gates replaced by buffers", no_clock_gates, "clock_gates"),
]


def selftest(args):
    print("Self-test: the unchanged layout first")
    if run(args, args.def_file, args.settings, args.chains):
        print("SELFTEST FAIL: the unchanged layout does not pass")
        return False
    with open(args.def_file) as def_file:
        text = def_file.read()
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for title, mutate, guard in MUTATIONS:
            print(f"\nSelf-test: {title}, expecting {guard} to fail")
            path = os.path.join(scratch, "mutated.def")
            with open(path, "w") as def_file:
                def_file.write(mutate(text))
            if guard in run(args, path, args.settings, args.chains):
                print(f"SELFTEST pass {title}")
            else:
                print(f"SELFTEST FAIL {title}: {guard} did not fail")
                failed += 1
    print(f"\nSelf-test: {len(MUTATIONS) - failed} of {len(MUTATIONS)} broken copies caught")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings written beside the layout views")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--stage", choices=["placed", "final"], default="final",
                        help="the placed stage allows the growth still to come")
    parser.add_argument("--selftest", action="store_true", help="check that broken copies of the layout fail")
    args = parser.parse_args()
    for path in (args.def_file, args.settings, args.chains, FLOORPLAN_CHECK):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            print("Target check: FAIL")
            return 1
    if args.selftest:
        return 0 if selftest(args) else 1
    failed = run(args, args.def_file, args.settings, args.chains)
    print(f"\nTarget check: {'FAIL' if failed else 'PASS'}" + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
