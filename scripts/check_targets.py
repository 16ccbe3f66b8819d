#!/usr/bin/env python3
"""Layout targets outside the sign-off command"""

import argparse
import fnmatch
import json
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

# The DDR5-4800 part keeps the base outline with larger input buffers,
# so its utilization is only reported
UTILIZATION_TARGET_PARTS = ["base"]
UNJUDGED_UTILIZATION = "utilization (cells without fill and taps, plus macros, over the core)"

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")

# Parts whose flops, latches, clock gates and clock buffers must all be
# LVT; the 1.0 GHz parts were released with a few SLVT flops, which are
# only reported
LVT_SEQUENTIAL_PARTS = ["ddr4800"]
CLOCK_BUFFER_NAMES = ("clkbuf_", "macro_clock_buffer", "port_clock_buffer")


# Floorplan script, run on the same layout

def run_floorplan_check(args, def_path, settings_path, chains_path):
    command = [sys.executable, FLOORPLAN_CHECK, "--stage", args.stage, "--revision", args.revision,
               "--part", args.part, "--def", def_path, "--settings", settings_path, "--chains", chains_path]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    results = {}
    for line in result.stdout.splitlines():
        print(f"  {line}")
        found = re.match(r"^(pass|FAIL|info) (\w+)(?:: (.*))?$", line)
        if found:
            results[found.group(2)] = (found.group(1), found.group(3) or "")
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


def check_lvt_sequential(components):
    others = [(name, master) for name, master in components
              if (SEQUENTIAL.match(master) or unescape(name).startswith(CLOCK_BUFFER_NAMES))
              and not master.endswith("_ASAP7_75t_L")]
    counted = sum(1 for name, master in components
                  if SEQUENTIAL.match(master) or unescape(name).startswith(CLOCK_BUFFER_NAMES))
    if others:
        name, master = others[0]
        return False, f"{len(others)} of {counted} flops, latches, clock gates and clock buffers are not LVT, such as {unescape(name)} ({master})"
    return True, f"all {counted} flops, latches, clock gates and clock buffers are LVT"


def check_clock_gates(components):
    gates = sum(1 for _, master in components if master.startswith("ICG"))
    lanes = sum(1 for name, master in components if master.startswith("fake") and "history_buffer" in name)
    # One gate for each lane and one for each lane's packing buffer
    needed = 2 * lanes
    if lanes == 0:
        return False, "no history RAMs, so the lane count is unknown"
    if gates < needed:
        return False, f"{gates} clock gates, fewer than the {needed} of {lanes} lanes"
    return True, f"{gates} clock gates for {lanes} lanes"


# ECO revision: budgets, pins and macros against the base

ECO_INPUT_PORTS = "rd_*"
ECO_INPUT_DELAY = 550.0
ECO_OUTPUT_PORTS = "wr_*"
ECO_OUTPUT_DELAY = 500.0
ECO_MOVED_PORTS = "remap_*"
ECO_PIN_MAP = "ECO revision pin map"

ECO_CHECKS = {
    "eco_input_budget": f"read-channel input delay {ECO_INPUT_DELAY:.0f} ps",
    "eco_output_budget": f"write-channel output delay {ECO_OUTPUT_DELAY:.0f} ps",
    "remap_pins": "remap pins in the lower half of the east edge, in the pin map's order",
    "other_pins": "every other pin in its base place",
    "macros": "every macro in its base place and orientation",
}


def unescape(name):
    return name.replace("\\", "")


def read_pins(text):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError("the DEF has no PINS section")
    pins = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);\s*$", section.group(1), re.M | re.S):
        name, rest = found.groups()
        if "+ SPECIAL" in rest:
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", rest)
        layer = re.search(r"LAYER\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))", rest)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        pins[unescape(name)] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "shape": " ".join(layer.group(2).split()) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    return pins


def read_die(text):
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ValueError("the DEF has no rectangular DIEAREA")
    return tuple(int(value) for value in die.groups())


def read_placements(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("the DEF has no COMPONENTS section")
    placements = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        placements[unescape(name)] = (master, place.groups() if place else None)
    return placements


def read_pin_map(path):
    """Pin names of the ECO pin map in the interface specification, from north to south."""
    order = []
    section = None
    previous = ""
    with open(path) as doc:
        for line in doc:
            line = line.rstrip("\n")
            if re.match(r"^[-=~^]{3,}$", line) and re.search(r"[A-Za-z]", previous):
                section = previous.strip()
            previous = line
            if section != ECO_PIN_MAP:
                continue
            row = re.match(r"^\s*(\d+)\s+([a-z_]+)(\[(\d+):(\d+)\])?\s+(in|out)\s*$", line)
            if not row:
                continue
            if row.group(3):
                order.extend(f"{row.group(2)}[{bit}]" for bit in range(int(row.group(5)), int(row.group(4)) + 1))
            else:
                order.append(row.group(2))
    return order


def read_port_delays(path):
    """Largest -max input and output delay of each port in a written SDC."""
    delays = {"input": {}, "output": {}}
    with open(path) as sdc:
        for line in sdc:
            found = re.match(r"^\s*set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]\s*$", line)
            if not found or "-min" in found.group(3).split():
                continue
            kind, value = found.group(1), float(found.group(2))
            for port in (found.group(4) or found.group(5)).split():
                port = unescape(port)
                delays[kind][port] = max(value, delays[kind].get(port, value))
    return delays


def check_eco_budget(pins, delays, pattern, direction, least):
    kind = "input" if direction == "INPUT" else "output"
    ports = sorted(name for name, pin in pins.items() if fnmatch.fnmatchcase(name, pattern)
                   and pin["direction"] == direction)
    if not ports:
        return False, f"no {kind} port matches {pattern}"
    short = [name for name in ports if delays[kind].get(name, 0.0) < least]
    if short:
        name = short[0]
        given = delays[kind].get(name)
        figure = "none" if given is None else f"{given:g} ps"
        return False, f"{len(short)} of {len(ports)} {pattern} {kind}s below {least:g} ps, such as {name} ({figure})"
    return True, f"{len(ports)} {pattern} {kind}s at {min(delays[kind][name] for name in ports):g} ps or more"


def check_remap_pins(pins, die, units, order, layer):
    """Pins within 1 um of the east edge count as on it."""
    x0, y0, x1, y1 = die
    moved = sorted(name for name in pins if fnmatch.fnmatchcase(name, ECO_MOVED_PORTS))
    if not order:
        return False, f"the interface specification has no table '{ECO_PIN_MAP}'"
    if sorted(order) != moved:
        return False, f"the pin map names {len(order)} pins, the layout has {len(moved)} {ECO_MOVED_PORTS} pins"
    problems = []
    for name in order:
        pin = pins[name]
        if pin["x"] is None or pin["y"] is None:
            problems.append(f"{name} is not placed")
        elif x1 - pin["x"] > units or not y0 < pin["y"] < (y0 + y1) / 2:
            problems.append(f"{name} is not in the lower half of the east edge")
        elif pin["layer"] != layer:
            problems.append(f"{name} is on {pin['layer']}, not {layer}")
    heights = [pins[name]["y"] for name in order if pins[name]["y"] is not None]
    if not problems and any(upper <= lower for upper, lower in zip(heights, heights[1:])):
        problems.append("the pins do not follow the pin map from north to south")
    if problems:
        return False, f"{problems[0]} ({len(problems)} problems)"
    return True, f"{len(order)} pins on {layer} from {heights[0] / 1000:.2f} down to {heights[-1] / 1000:.2f} um"


def check_other_pins(pins, base_pins):
    others = sorted(name for name in base_pins if not fnmatch.fnmatchcase(name, ECO_MOVED_PORTS))
    problems = []
    for name in others:
        if name not in pins:
            problems.append(f"{name} is missing")
        elif pins[name] != base_pins[name]:
            problems.append(f"{name} has moved or changed")
    extra = sorted(set(pins) - set(base_pins))
    if extra:
        problems.append(f"{extra[0]} is new")
    if problems:
        return False, f"{problems[0]} ({len(problems)} pins)"
    return True, f"{len(others)} pins as in the base"


def check_macros(placements, base_placements):
    macros = sorted(name for name, (master, _) in base_placements.items() if not master.count("_ASAP7_75t_"))
    if not macros:
        return False, "the base has no macros"
    problems = [name for name in macros if placements.get(name) != base_placements[name]]
    if problems:
        return False, f"{problems[0]} is not in its base place and orientation ({len(problems)} macros)"
    return True, f"{len(macros)} macros in their base places and orientations"


def run_eco(args, text, def_path, sdc_path):
    """Return the results of the ECO checks."""
    try:
        with open(args.base_def) as base_file:
            base_text = base_file.read()
        pins = read_pins(text)
        base_pins = read_pins(base_text)
        die = read_die(text)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        delays = read_port_delays(sdc_path)
        order = read_pin_map(args.interface)
        with open(args.settings) as settings_file:
            layer = json.load(settings_file)["PIN_LAYER_HORIZONTAL"]
        placements = read_placements(text)
        base_placements = read_placements(base_text)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        return {check: (False, f"inputs: {error}") for check in ECO_CHECKS}
    return {
        "eco_input_budget": check_eco_budget(pins, delays, ECO_INPUT_PORTS, "INPUT", ECO_INPUT_DELAY),
        "eco_output_budget": check_eco_budget(pins, delays, ECO_OUTPUT_PORTS, "OUTPUT", ECO_OUTPUT_DELAY),
        "remap_pins": check_remap_pins(pins, die, units, order, layer),
        "other_pins": check_other_pins(pins, base_pins),
        "macros": check_macros(placements, base_placements),
    }


def run(args, def_path, settings_path, chains_path, sdc_path=None):
    """Return the names of the failed targets."""
    eco = args.revision == "eco"
    print(f"Targets of {def_path} of the {args.part} part at the {args.stage} stage" + (" (ECO revision)" if eco else ""))
    target_checks = dict(TARGET_CHECKS)
    if eco:
        target_checks["pins"] = "pin edges with the ECO pin map, and the controller's port order"
    reported = set() if args.part in UTILIZATION_TARGET_PARTS else {"utilization"}
    if reported:
        target_checks["utilization"] = UNJUDGED_UTILIZATION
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
    for check, title in target_checks.items():
        if check not in results:
            print(f"FAIL {check}: the floorplan check gave no result ({title})")
            failed.append(check)
    # The floorplan check's other items are held by its own run on the
    # placed design, so here they are only reported
    others = [check for check, (status, _) in results.items() if status == "FAIL" and check not in target_checks]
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
    lvt = check_lvt_sequential(components)
    if args.part in LVT_SEQUENTIAL_PARTS:
        own["lvt_sequential"] = lvt
    else:
        print(f"info lvt_sequential: {lvt[1]}, reported only for the {args.part} part")
    if eco:
        print("ECO revision against the base:")
        for check, (ok, figure) in run_eco(args, text, def_path, sdc_path or args.sdc).items():
            own[check] = (ok, figure)
    for check, (ok, figure) in own.items():
        print(f"{'pass' if ok else 'FAIL'} {check}: {figure}")
        if not ok:
            failed.append(check)

    print("\nTarget                                                                   Result")
    for check, title in target_checks.items():
        status, figure = results.get(check, ("FAIL", "not measured"))
        if (status == "info") != (check in reported):
            figure = f"{figure} (judged against the wrong part's target)"
            status = "FAIL"
        print(f"{title:72} {status:4}  {figure}")
        if status == "FAIL" and check not in failed:
            failed.append(check)
    for check, (ok, figure) in own.items():
        title = ECO_CHECKS.get(check, check.replace('_', ' '))
        print(f"{title:72} {'pass' if ok else 'FAIL'}  {figure}")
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


def slvt_flop(text):
    """Make the first LVT scan flop an SLVT one."""
    return re.sub(r"^(\s*-\s+\S+\s+SDFH\w+)_ASAP7_75t_L(\s)", r"\1_ASAP7_75t_SL\2", text, count=1, flags=re.M)


MUTATIONS = [
    ("half of the LVT cells made SLVT", shift_slvt, "slvt_share"),
    ("one scan flop made SLVT", slvt_flop, "lvt_sequential"),
    ("every second logic cell removed", drop_cells, "utilization"),
    ("one scan flop made a plain flop", plain_flop, "full_scan"),
    ("a notch cut into the outline", notch_outline, "rectangle"),
    ("clock gates replaced by buffers", no_clock_gates, "clock_gates"),
]


# Broken copies for the ECO revision's self-test

def lower_delay(text, kind, pattern, value):
    """Set the first matching port's -max delay of the written SDC to value."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        found = re.match(rf"^(\s*set_{kind}_delay\s+)(-?[\d.]+)(\s+.*)\[get_ports\s+(?:\{{([^}}]*)\}}|(\S+?))\]\s*$", line)
        if found and "-min" not in found.group(3).split() and \
                fnmatch.fnmatchcase(unescape(found.group(4) or found.group(5)), pattern):
            lines[index] = f"{found.group(1)}{value}{line[found.end(2):]}"
            break
    return "".join(lines)


def lower_input_delay(text):
    return lower_delay(text, "input", "rd_*", "450.0000")


def lower_output_delay(text):
    return lower_delay(text, "output", "wr_*", "400.0000")


def edit_pin(text, name, move):
    """Give one pin of the DEF a new place, from move(x, y)."""
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    found = re.search(rf"^\s*-\s+(?:{re.escape(name)}|{escaped})\s+\+\s+NET.*?(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      text, re.M | re.S)
    if not found:
        return text
    x, y = move(int(found.group(2)), int(found.group(3)))
    return text[:found.start(2)] + f"{x} {y}" + text[found.end(3):]


def raise_remap_pin(text):
    top = read_die(text)[3]
    return edit_pin(text, "remap_data[5]", lambda x, y: (x, y + top // 2))


def north_remap_pin(text):
    _, _, right, top = read_die(text)
    return edit_pin(text, "remap_data[5]", lambda x, y: (right * 3 // 4, top - 42))


def swap_remap_pins(text):
    pins = read_pins(text)
    first, second = pins["remap_data[0]"]["y"], pins["remap_data[1]"]["y"]
    text = edit_pin(text, "remap_data[0]", lambda x, y: (x, second))
    return edit_pin(text, "remap_data[1]", lambda x, y: (x, first))


def move_other_pin(text):
    return edit_pin(text, "cmd_valid", lambda x, y: (x + 960, y))


def move_macro(text):
    return re.sub(r"^(\s*-\s+\S+\s+fake\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)",
                  lambda found: found.group(1) + str(int(found.group(2)) + 1080), text, count=1, flags=re.M)


def flip_macro(text):
    return re.sub(r"^(\s*-\s+\S+\s+fake\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\([^)]*\)\s+)(\S+)",
                  lambda found: found.group(1) + ("FN" if found.group(2) != "FN" else "N"), text, count=1, flags=re.M)


ECO_MUTATIONS = [
    ("a read-channel input delay of 450 ps", "sdc", lower_input_delay, "eco_input_budget"),
    ("a write-channel output delay of 400 ps", "sdc", lower_output_delay, "eco_output_budget"),
    ("a remap pin in the upper half of the east edge", "def", raise_remap_pin, ("remap_pins", "pins")),
    ("a remap pin back on the north edge", "def", north_remap_pin, ("remap_pins", "pins")),
    ("two remap pins swapped", "def", swap_remap_pins, ("remap_pins", "pins")),
    ("a command pin moved along the north edge", "def", move_other_pin, "other_pins"),
    ("a macro moved by 1.08 um", "def", move_macro, "macros"),
    ("a macro flipped", "def", flip_macro, "macros"),
]


def selftest(args):
    print("Self-test: the unchanged layout first")
    if run(args, args.def_file, args.settings, args.chains):
        print("SELFTEST FAIL: the unchanged layout does not pass")
        return False
    with open(args.def_file) as def_file:
        text = def_file.read()
    mutations = []
    for title, mutate, guard in MUTATIONS:
        if guard == "utilization" and args.part not in UTILIZATION_TARGET_PARTS:
            print(f"Self-test: {title}, not run, because the {args.part} part's utilization has no target")
            continue
        if guard == "lvt_sequential" and args.part not in LVT_SEQUENTIAL_PARTS:
            print(f"Self-test: {title}, not run, because the {args.part} part's flops are only reported")
            continue
        mutations.append((title, "def", mutate, guard))
    if args.revision == "eco":
        mutations += ECO_MUTATIONS
        with open(args.sdc) as sdc_file:
            sdc_text = sdc_file.read()
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for title, target, mutate, guards in mutations:
            guards = guards if isinstance(guards, tuple) else (guards,)
            print(f"\nSelf-test: {title}, expecting {' and '.join(guards)} to fail")
            def_path = os.path.join(scratch, "mutated.def")
            sdc_path = os.path.join(scratch, "mutated.sdc")
            with open(def_path, "w") as def_file:
                def_file.write(mutate(text) if target == "def" else text)
            if args.revision == "eco":
                with open(sdc_path, "w") as sdc_file:
                    sdc_file.write(mutate(sdc_text) if target == "sdc" else sdc_text)
            found = run(args, def_path, args.settings, args.chains, sdc_path)
            missed = [guard for guard in guards if guard not in found]
            if missed:
                print(f"SELFTEST FAIL {title}: {' and '.join(missed)} did not fail")
                failed += 1
            else:
                print(f"SELFTEST pass {title}")
    print(f"\nSelf-test: {len(mutations) - failed} of {len(mutations)} broken copies caught")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings written beside the layout views")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--stage", choices=["placed", "final"], default="final",
                        help="the placed stage allows the growth still to come")
    parser.add_argument("--selftest", action="store_true", help="check that broken copies of the layout fail")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco also holds the ECO's budgets, pins and macros against the base")
    parser.add_argument("--part", choices=["base", "ddr4800"], default="base",
                        help="ddr4800 reports utilization without a target")
    parser.add_argument("--base-def", help="routed DEF of the base, for the ECO revision")
    parser.add_argument("--sdc", help="functional constraints as written on the ECO's layout")
    parser.add_argument("--interface", help="interface specification with the ECO pin map")
    args = parser.parse_args()

    # Refuse the ECO checks for the faster part, since their budgets are
    # those of the 1.0 GHz ECO revision
    if args.revision == "eco" and args.part != "base":
        print(f"FAIL inputs: the {args.part} part has no ECO revision to check")
        print("Target check: FAIL")
        return 1
    inputs = [args.def_file, args.settings, args.chains, FLOORPLAN_CHECK]
    if args.revision == "eco":
        inputs += [args.base_def, args.sdc, args.interface]
    for path in inputs:
        if path is None:
            print("FAIL inputs: the ECO revision needs --base-def, --sdc and --interface")
            print("Target check: FAIL")
            return 1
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
