#!/usr/bin/env python3
"""Layout targets outside the sign-off command"""

import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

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

CORE_CLOCK = "clk"
ECC_CHECK = 100.0
DELAY_TOLERANCE = 0.01
ECO_MOVED_PORTS = "remap_*"
ECO_PIN_MAP = "ECO revision pin map"

# Read- and write-channel budgets of every ECO level: check, ports,
# direction, share of the core clock period in percent, added ps. The
# controller's ECC status check adds a fixed 100 ps to the read inputs
# and write outputs, whatever the period.
ECO_BUDGETS = [
    ("eco_input_budget", "rd_*", "INPUT", 45, ECC_CHECK),
    ("eco_output_budget", "wr_*", "OUTPUT", 40, ECC_CHECK),
    ("read_output_budget", "rd_*", "OUTPUT", 45, 0.0),
    ("write_input_budget", "wr_*", "INPUT", 45, 0.0),
]

# Sign-off configuration of each part, whose functional constraints an
# ECO SDC without the raised delays falls back to
PART_CONFIGS = {
    "base": "signoff/veena_ppe.toml",
    "ddr4800": "signoff/veena_ppe_ddr4800.toml",
}

ECO_CHECKS = {
    "eco_input_budget": "read-channel inputs at 45% of the period plus 100 ps",
    "eco_output_budget": "write-channel outputs at 40% of the period plus 100 ps",
    "read_output_budget": "read-channel outputs at 45% of the period",
    "write_input_budget": "write-channel inputs at 45% of the period",
    "remap_pins": "remap pins in the lower half of the east edge, in the pin map's order",
    "remap_shapes": "remap pin shapes as in the 1.0 GHz ECO revision",
    "other_pins": "every other pin in its base place",
    "macros": "every macro in its base place and orientation",
}
BUDGET_CHECKS = [check for check, *_ in ECO_BUDGETS]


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
        shapes = re.findall(r"LAYER\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))", rest)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        pins[unescape(name)] = {
            "direction": direction.group(1) if direction else None,
            "layer": shapes[0][0] if shapes else None,
            "shape": " ".join(shapes[0][1].split()) if shapes else None,
            "shapes": tuple((layer, " ".join(rectangle.split())) for layer, rectangle in shapes),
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


# Parse each start and reference DEF once, since the self-test runs the
# checks many times against them
PARSED_DEFS = {}


def read_def_file(path):
    key = os.path.abspath(path)
    if key not in PARSED_DEFS:
        with open(path) as def_file:
            text = def_file.read()
        PARSED_DEFS[key] = (read_pins(text), read_placements(text))
    return PARSED_DEFS[key]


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


# Sign-off configuration of the level

def expand_path(value, variables):
    """A configuration path from the project's root, with its variables and wildcards resolved."""
    def substitute(found):
        name = found.group(1)
        if name in variables:
            return str(variables[name])
        if name in ("PDK_ROOT", "FLOW_HOME") and name in os.environ:
            return os.environ[name]
        raise ValueError(f"the configuration has no variable ${name}")
    path = os.path.join(ROOT, re.sub(r"\$(\w+)", substitute, value))
    if "*" not in path:
        return path
    matches = sorted(glob.glob(path))
    if not matches:
        raise ValueError(f"{value} matches no file")
    return matches


def read_config(path):
    """Core clock period (ps), design description and functional SDCs of a sign-off configuration."""
    tables = []
    pending = [path]
    seen = set()
    while pending:
        name = pending.pop(0)
        if os.path.abspath(name) in seen:
            raise ValueError(f"{name} is included twice")
        seen.add(os.path.abspath(name))
        with open(name, "rb") as config_file:
            try:
                table = tomllib.load(config_file)
            except tomllib.TOMLDecodeError as error:
                raise ValueError(f"{name} can't be read: {error}")
        tables.append(table)
        includes = table.get("include", [])
        pending += [os.path.join(ROOT, include) for include in ([includes] if isinstance(includes, str) else includes)]
    variables = {}
    for table in tables:
        variables.update(table.get("vars", {}))

    designs = [table["design"] for table in tables if "design" in table]
    if len(designs) != 1:
        raise ValueError(f"{path} names {len(designs)} design descriptions, not one")
    design_path = expand_path(designs[0], variables)
    with open(design_path) as design_file:
        design = json.load(design_file)
    periods = [clock.get("period_ns") for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise ValueError(f"{designs[0]} gives no period for the clock {CORE_CLOCK}")

    modes = [mode for table in tables for mode in table.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        raise ValueError(f"{path} has {len(modes)} modes named func, not one")
    listed = modes[0].get("sdc", [])
    listed = [listed] if isinstance(listed, str) else listed
    sdc_files = []
    for value in listed:
        found = expand_path(value, variables)
        sdc_files += found if isinstance(found, list) else [found]
    if not sdc_files:
        raise ValueError(f"the func mode of {path} names no SDC")
    for sdc in sdc_files:
        if not os.path.isfile(sdc):
            raise ValueError(f"{os.path.relpath(sdc, ROOT)} is missing")
    return periods[0] * 1000.0, design_path, sdc_files


# Port delays, resolved by the timer

def time_constraints(args, sdc_files, scratch):
    """Text of the constraints as the timer holds them on the routed database."""
    delays_path = os.path.join(scratch, "eco_sdc_delays.sdc")
    if os.path.exists(delays_path):
        os.remove(delays_path)
    names = " ".join(os.path.abspath(sdc) for sdc in sdc_files)
    database = os.path.abspath(args.odb)
    environment = dict(os.environ, ECO_SDC_DATABASE=database, ECO_SDC_FILES=names, ECO_SDC_DELAYS=delays_path)
    print(f"Timing {', '.join(os.path.relpath(sdc, ROOT) for sdc in sdc_files)} on {args.odb}")
    result = subprocess.run(args.timer, shell=True, cwd=ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if "rror" in line]
        raise ValueError(f"the timer ended with exit code {result.returncode}"
                         + (f" ({errors[0].strip()})" if errors else ""))
    try:
        with open(delays_path) as delays_file:
            text = delays_file.read()
    except OSError:
        raise ValueError("the timer wrote no port delays")
    if f"# database {database}\n" not in text or f"# constraints {names}\n" not in text:
        raise ValueError("the timer's port delays are not of the database and constraints asked for")
    return text


def read_port_delays(text):
    """The -max delays of each port and the period of each clock, from the timer's constraints."""
    delays = {"input": {}, "output": {}}
    periods = {}
    for command in re.sub(r"\\\n", " ", text).splitlines():
        clock = re.match(r"^\s*create_clock\s+(.*)$", command)
        if clock:
            name = re.search(r"-name\s+\{?([^\s}]+)\}?", clock.group(1))
            period = re.search(r"-period\s+([-+\d.eE]+)\s", clock.group(1) + " ")
            if not name or not period:
                raise ValueError(f"unread clock: {command.strip()[:100]}")
            periods[name.group(1)] = float(period.group(1))
            continue
        found = re.match(r"^\s*set_(input|output)_delay\s+(.*)$", command)
        if not found:
            continue
        kind, words = found.group(1), found.group(2).split()
        ports = [unescape(name) for braced, bare in
                 re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", command) for name in (braced or bare).split()]
        try:
            value = float(words[0])
        except (IndexError, ValueError):
            raise ValueError(f"unread port delay: {command.strip()[:100]}")
        if not ports:
            raise ValueError(f"port delay on no port: {command.strip()[:100]}")
        if "-min" in words and "-max" not in words:
            continue
        for port in ports:
            delays[kind].setdefault(port, []).append(value)
    return delays, periods


def check_budget(pins, delays, periods, period, pattern, direction, share, added):
    kind = "input" if direction == "INPUT" else "output"
    wanted = period * share / 100.0 + added
    rule = f"{share}% of {period:g} ps" + (f" plus {added:g} ps" if added else "")
    if CORE_CLOCK not in periods:
        return False, f"the constraints create no clock {CORE_CLOCK}"
    if abs(periods[CORE_CLOCK] - period) > DELAY_TOLERANCE:
        return False, (f"{CORE_CLOCK} has a period of {periods[CORE_CLOCK]:g} ps in the constraints, "
                       f"{period:g} ps in the design description")
    ports = sorted(name for name, pin in pins.items() if fnmatch.fnmatchcase(name, pattern)
                   and pin["direction"] == direction)
    if not ports:
        return False, f"no {kind} port matches {pattern}"
    missing = [name for name in ports if name not in delays[kind]]
    if missing:
        return False, f"{len(missing)} of {len(ports)} {pattern} {kind}s have no -max delay, such as {missing[0]}"
    wrong = [name for name in ports if any(abs(value - wanted) > DELAY_TOLERANCE for value in delays[kind][name])]
    if wrong:
        name = wrong[0]
        given = ", ".join(f"{value:g}" for value in delays[kind][name])
        return False, f"{len(wrong)} of {len(ports)} {pattern} {kind}s not at {wanted:g} ps ({rule}), such as {name} ({given} ps)"
    return True, f"{len(ports)} {pattern} {kind}{'s' if len(ports) > 1 else ''} at {wanted:g} ps ({rule})"


# Pins and macros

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


def pin_shape(pin):
    return pin["shapes"], pin["x"], pin["y"], pin["orient"]


def describe_shape(pin, units):
    if pin["x"] is None:
        return "unplaced"
    layers = "/".join(layer for layer, _ in pin["shapes"]) or "no layer"
    rectangles = " ".join(rectangle for _, rectangle in pin["shapes"])
    return f"{layers} {rectangles} at ({pin['x'] / units:g}, {pin['y'] / units:g}) um {pin['orient']}"


def check_remap_shapes(pins, reference_pins, units):
    moved = sorted(name for name in reference_pins if fnmatch.fnmatchcase(name, ECO_MOVED_PORTS))
    if not moved:
        return False, f"the reference DEF has no {ECO_MOVED_PORTS} pins"
    checked = sorted(name for name in pins if fnmatch.fnmatchcase(name, ECO_MOVED_PORTS))
    if checked != moved:
        return False, f"the layout has {len(checked)} {ECO_MOVED_PORTS} pins, the reference {len(moved)}, or other names"
    unplaced = [name for name in moved if reference_pins[name]["x"] is None or not reference_pins[name]["shapes"]]
    if unplaced:
        return False, f"{unplaced[0]} has no shape in the reference DEF"
    problems = [name for name in moved if pin_shape(pins[name]) != pin_shape(reference_pins[name])]
    if problems:
        name = problems[0]
        return False, (f"{name} is {describe_shape(pins[name], units)}, the reference "
                       f"{describe_shape(reference_pins[name], units)} ({len(problems)} pin{'s' if len(problems) > 1 else ''})")
    return True, f"{len(moved)} pins with the reference's layer, rectangle, place and orientation"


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


def check_constraints(pins, constraints):
    """Budget checks on the timer's constraints, or the reason that they can't be judged."""
    if not isinstance(constraints, tuple):
        return {check: (False, constraints or "constraints: not timed") for check in BUDGET_CHECKS}
    period, text = constraints
    try:
        delays, periods = read_port_delays(text)
    except ValueError as error:
        return {check: (False, f"constraints: {error}") for check in BUDGET_CHECKS}
    return {check: check_budget(pins, delays, periods, period, pattern, direction, share, added)
            for check, pattern, direction, share, added in ECO_BUDGETS}


def run_eco(args, text, constraints):
    """Return the results of the ECO checks."""
    try:
        base_pins, base_placements = read_def_file(args.base_def)
        reference_pins, _ = read_def_file(args.reference_def)
        pins = read_pins(text)
        die = read_die(text)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        order = read_pin_map(args.interface)
        with open(args.settings) as settings_file:
            layer = json.load(settings_file)["PIN_LAYER_HORIZONTAL"]
        placements = read_placements(text)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        return {check: (False, f"inputs: {error}") for check in ECO_CHECKS}
    results = check_constraints(pins, constraints)
    results.update({
        "remap_pins": check_remap_pins(pins, die, units, order, layer),
        "remap_shapes": check_remap_shapes(pins, reference_pins, units),
        "other_pins": check_other_pins(pins, base_pins),
        "macros": check_macros(placements, base_placements),
    })
    return results


def eco_constraints(args, config_path, scratch):
    """Period and timed constraints of the level, or the reason that there are none."""
    try:
        period, design_path, sdc_files = read_config(config_path)
        print(f"ECO level {config_path}: {CORE_CLOCK} at {period:g} ps from {os.path.relpath(design_path, ROOT)}")
        return period, time_constraints(args, sdc_files, scratch)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"note: the ECO constraints can't be judged: {error}")
        return f"constraints: {error}"


def run(args, def_path, settings_path, chains_path, constraints=None):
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
        print("ECO revision against its constraints, the base and the 1.0 GHz ECO:")
        for check, (ok, figure) in run_eco(args, text, constraints).items():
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

def edit_delay(text, kind, pattern, edit):
    """Pass the first -max delay line of a matching port in the timer's constraints through edit."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        found = re.match(rf"^(\s*set_{kind}_delay\s+)(-?[\d.]+)(\s+.*)\[get_ports\s+(?:\{{([^}}]*)\}}|(\S+?))\]\s*$", line)
        if found and "-max" in found.group(3).split() and \
                fnmatch.fnmatchcase(unescape(found.group(4) or found.group(5)), pattern):
            lines[index] = edit(found, line)
            return "".join(lines)
    raise ValueError(f"the constraints have no -max {kind} delay on {pattern}")


def part_share(kind, pattern, share):
    def mutate(text, period):
        value = f"{period * share / 100.0:.4f}"
        return edit_delay(text, kind, pattern, lambda found, line: f"{found.group(1)}{value}{line[found.end(2):]}")
    return mutate


def drop_read_output_delay(text, period):
    return edit_delay(text, "output", "rd_*", lambda found, line: "")


def unread_write_input_delay(text, period):
    return edit_delay(text, "input", "wr_*", lambda found, line: f"{found.group(1)}$write_budget{line[found.end(2):]}")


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


def track_remap_pin(text):
    """Move remap_data[5] up the east edge by one track of its layer."""
    layer = read_pins(text)["remap_data[5]"]["layer"]
    steps = re.findall(rf"^TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER {re.escape(str(layer))} ;", text, re.M)
    if not steps:
        raise ValueError(f"the DEF has no horizontal tracks on {layer}")
    step = min(int(value) for value in steps)
    return edit_pin(text, "remap_data[5]", lambda x, y: (x, y + step))


def move_other_pin(text):
    return edit_pin(text, "cmd_valid", lambda x, y: (x + 960, y))


def move_macro(text):
    return re.sub(r"^(\s*-\s+\S+\s+fake\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)",
                  lambda found: found.group(1) + str(int(found.group(2)) + 1080), text, count=1, flags=re.M)


def flip_macro(text):
    return re.sub(r"^(\s*-\s+\S+\s+fake\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\([^)]*\)\s+)(\S+)",
                  lambda found: found.group(1) + ("FN" if found.group(2) != "FN" else "N"), text, count=1, flags=re.M)


def fall_back_config(args, scratch):
    """Copy of the level's configuration whose func mode names the part's own functional SDC."""
    _, _, part_sdcs = read_config(os.path.join(ROOT, PART_CONFIGS[args.part]))
    with open(args.config, "rb") as config_file:
        modes = [mode for mode in tomllib.load(config_file).get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        raise ValueError(f"{args.config} has no func mode of its own")
    listed = modes[0]["sdc"]
    listed = ", ".join(f'"{name}"' for name in ([listed] if isinstance(listed, str) else listed))
    with open(args.config) as config_file:
        text = config_file.read()
    if text.count(listed) != 1:
        raise ValueError(f"the func mode's SDC list {listed} is not found once in {args.config}")
    text = text.replace(listed, ", ".join(f'"{os.path.relpath(sdc, ROOT)}"' for sdc in part_sdcs))
    path = os.path.join(scratch, "part_sdc_" + os.path.basename(args.config))
    with open(path, "w") as config_file:
        config_file.write(text)
    if read_config(path)[2] != part_sdcs:
        raise ValueError(f"the copy of {args.config} does not name the part's functional SDC")
    return path


ECO_MUTATIONS = [
    ("the configuration's func mode on the part's own SDC", "config", fall_back_config,
     ("eco_input_budget", "eco_output_budget")),
    ("a read-channel input delay at the part's 45% share", "delays", part_share("input", "rd_*", 45),
     "eco_input_budget"),
    ("a write-channel output delay at the part's 40% share", "delays", part_share("output", "wr_*", 40),
     "eco_output_budget"),
    ("a read-channel output delay removed", "delays", drop_read_output_delay, "read_output_budget"),
    ("a write-channel input delay that can't be read", "delays", unread_write_input_delay, tuple(BUDGET_CHECKS)),
    ("a remap pin in the upper half of the east edge", "def", raise_remap_pin, ("remap_pins", "pins")),
    ("a remap pin back on the north edge", "def", north_remap_pin, ("remap_pins", "pins")),
    ("two remap pins swapped", "def", swap_remap_pins, ("remap_pins", "pins")),
    ("a remap pin moved one track of its layer", "def", track_remap_pin, "remap_shapes"),
    ("a command pin moved along the north edge", "def", move_other_pin, "other_pins"),
    ("a macro moved by 1.08 um", "def", move_macro, "macros"),
    ("a macro flipped", "def", flip_macro, "macros"),
]


def selftest(args, scratch):
    eco = args.revision == "eco"
    constraints = eco_constraints(args, args.config, scratch) if eco else None
    print("Self-test: the unchanged layout first")
    if run(args, args.def_file, args.settings, args.chains, constraints):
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
    if eco:
        mutations += ECO_MUTATIONS
    failed = 0
    def_path = os.path.join(scratch, "mutated.def")
    for title, target, mutate, guards in mutations:
        guards = guards if isinstance(guards, tuple) else (guards,)
        print(f"\nSelf-test: {title}, expecting {' and '.join(guards)} to fail")
        mutated = constraints
        try:
            with open(def_path, "w") as def_file:
                def_file.write(mutate(text) if target == "def" else text)
            if target == "delays":
                mutated = (constraints[0], mutate(constraints[1], constraints[0]))
            elif target == "config":
                mutated = eco_constraints(args, mutate(args, scratch), scratch)
        except (OSError, ValueError, KeyError) as error:
            print(f"SELFTEST FAIL {title}: the broken copy can't be made ({error})")
            failed += 1
            continue
        found = run(args, def_path, args.settings, args.chains, mutated)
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
    parser.add_argument("--part", choices=sorted(PART_CONFIGS), default="base",
                        help="ddr4800 reports utilization without a target")
    parser.add_argument("--config", help="sign-off configuration of the ECO level")
    parser.add_argument("--odb", help="routed database of the ECO, timed with the level's functional SDC")
    parser.add_argument("--timer", help="shell command that runs flow/eco_sdc_delays.tcl in the flow")
    parser.add_argument("--base-def", help="routed DEF of the base, for the ECO revision")
    parser.add_argument("--reference-def", help="routed DEF of the 1.0 GHz ECO revision, for its remap pins")
    parser.add_argument("--interface", help="interface specification with the ECO pin map")
    args = parser.parse_args()

    inputs = [args.def_file, args.settings, args.chains, FLOORPLAN_CHECK]
    if args.revision == "eco":
        inputs += [args.config, args.odb, args.base_def, args.reference_def, args.interface]
    for path in inputs:
        if path is None or (args.revision == "eco" and not args.timer):
            print("FAIL inputs: the ECO revision needs --config, --odb, --timer, --base-def, --reference-def "
                  "and --interface")
            print("Target check: FAIL")
            return 1
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            print("Target check: FAIL")
            return 1
    with tempfile.TemporaryDirectory() as scratch:
        if args.selftest:
            return 0 if selftest(args, scratch) else 1
        constraints = eco_constraints(args, args.config, scratch) if args.revision == "eco" else None
        failed = run(args, args.def_file, args.settings, args.chains, constraints)
    print(f"\nTarget check: {'FAIL' if failed else 'PASS'}" + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
