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

from check_floorplan import SPARE_SETTINGS, flow_settings, read_lefs, spare_plan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOORPLAN_CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

# Checks of the floorplan script that measure a target of the specification
TARGET_CHECKS = {
    "aspect": "outline 2:1",
    "utilization": "utilization 52% (cells without fill and taps, plus macros, over the core)",
    "slvt_share": "SLVT at most 28% of standard cells",
    "pins": "pin edges and the controller's port order",
    "layers": "signals on M1 to M7",
    "spares": "spare cell islands, at least one for each pitch square of rows",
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
    revision = "eco" if args.revision == "eco" else "base"
    command = [sys.executable, FLOORPLAN_CHECK, "--stage", args.stage, "--revision", revision,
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


# Metal-only ECO against the base

METAL_CHECKS = {
    "metal_outline": "die and rows as in the base",
    "metal_pins": "every pin as in the base",
    "metal_cells": "no cell or macro added, removed or resized",
    "metal_placement": "every cell and macro in its base place and orientation",
    "metal_fill": "fill, decap and taps as in the base",
    "metal_nets": "only the listed nets reconnected or rewired",
    "metal_spares": "new logic only in spare cells",
    "metal_masks": "changed masks within the allowed layers",
}
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# Lowest mask of the layers that the metal ECO must leave as in the base
FROZEN_FROM = "V4"
WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
WIRING_ATTRIBUTES = ("SHAPE", "MASK", "STYLE")


def def_section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return found.group(1) if found else ""


def def_statements(section):
    """Yield (name, body) of each '- name ... ;' statement of a DEF section."""
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        yield unescape(found.group(1)), found.group(2)


def read_metal_layout(text):
    """Die, rows, components, pins, vias, nets and special nets of a DEF, each normalized for comparison."""
    die = re.search(r"^DIEAREA\s+.*?;", text, re.M)
    layout = {"die": " ".join(die.group(0).split()) if die else "",
              "rows": sorted(" ".join(line.split()) for line in re.findall(r"^ROW\s.*?;", text, re.M))}
    components = {}
    for name, body in def_statements(def_section(text, "COMPONENTS")):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        components[name] = (body.split()[0], place.groups() if place else None)
    layout["components"] = components
    layout["pins"] = {name: " ".join(body.split()) for name, body in def_statements(def_section(text, "PINS"))}
    layout["vias"] = {name: " ".join(body.split()) for name, body in def_statements(def_section(text, "VIAS"))}
    for key, section in (("nets", "NETS"), ("special", "SPECIALNETS")):
        nets = {}
        for name, body in def_statements(def_section(text, section)):
            head, plus, tail = body.partition("+")
            members = tuple(sorted((unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
            nets[name] = (members, " ".join((plus + tail).split()))
        layout[key] = nets
    layout["fills"] = sorted(" ".join(line.split()) for line in re.findall(r"^\s*-\s+LAYER.*?;", def_section(text, "FILLS"),
                                                                         re.M | re.S))
    return layout


def read_technology(paths):
    """Mask layers in LEF order, and the layers of each via that the LEFs define."""
    layers = []
    vias = {}
    for path in paths:
        with open(path) as lef:
            lef_text = lef.read()
        for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", lef_text, re.M):
            if kind in ("ROUTING", "CUT") and name not in layers:
                layers.append(name)
        for found in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", lef_text, re.M | re.S):
            vias[found.group(1)] = re.findall(r"LAYER\s+(\S+)\s*;", found.group(2))
    return layers, vias


def via_layers(name, technology_vias, def_vias):
    if name in def_vias:
        found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", def_vias[name])
        if found:
            return list(found.groups())
        return sorted(set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", def_vias[name])))
    return technology_vias.get(name)


def wiring_shapes(wiring, technology_vias, def_vias, mask_layers):
    """Count each wire segment, patch and via of a net's wiring under every layer that it draws on."""
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    shapes = {}

    def add(layer, shape):
        shapes.setdefault(layer, {})
        shapes[layer][shape] = shapes[layer].get(shape, 0) + 1

    index = 0
    layer = None
    point = None
    style = ()
    while index < len(tokens):
        token = tokens[index]
        if token in WIRING_STARTS and index + 1 < len(tokens) and tokens[index + 1] in mask_layers:
            layer, point, index = tokens[index + 1], None, index + 2
            style = ()
            while index < len(tokens) and (re.fullmatch(r"-?\d+", tokens[index]) or
                                           (tokens[index] == "+" and tokens[index + 1] in WIRING_ATTRIBUTES)):
                if tokens[index] == "+":
                    style += tuple(tokens[index + 1:index + 3])
                    index += 3
                else:
                    style += (tokens[index],)
                    index += 1
            continue
        if token == "+" or layer is None:
            layer = None if token == "+" else layer
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            new = (x, y)
            if point is not None:
                add(layer, ("wire",) + style + tuple(sorted([point, new])) + tuple(values[2:]))
            point = new
            index = end + 1
            continue
        if token in ("RECT", "VIRTUAL"):
            end = tokens.index(")", index)
            if token == "RECT":
                add(layer, ("rect", point) + tuple(tokens[index + 2:end]))
            else:
                point = tuple(tokens[index + 2:end])
            index = end + 1
            continue
        if token == "MASK":
            index += 2
            continue
        drawn = via_layers(token, technology_vias, def_vias)
        if drawn is None:
            raise ValueError(f"the wiring names {token}, which is no via of the DEF or the LEF")
        for via_layer in drawn:
            add(via_layer, ("via", token, point))
        metals = [name for name in drawn if name in mask_layers and name != drawn[len(drawn) // 2]]
        if layer in metals and len(metals) == 2:
            layer = metals[1] if layer == metals[0] else metals[0]
        index += 1
    return shapes


def changed_layers(base_wiring, eco_wiring, technology, def_vias):
    layers, technology_vias = technology
    first = wiring_shapes(base_wiring, technology_vias, def_vias[0], layers)
    second = wiring_shapes(eco_wiring, technology_vias, def_vias[1], layers)
    return {layer for layer in set(first) | set(second) if first.get(layer) != second.get(layer)}


def read_net_list(path):
    with open(path) as net_file:
        return {unescape(line.split("#")[0].strip()) for line in net_file if line.split("#")[0].strip()}


def cell_class(cells, master):
    return cells.get(master, {}).get("class", "")


def describe_place(entry):
    master, place = entry
    if place is None:
        return f"{master} unplaced"
    return f"{master} at ({place[1]}, {place[2]}) {place[3]}"


def first_of(items, count=3):
    items = sorted(items)
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def compare_metal(base, eco, listed, allowed, cells, technology, spare_pattern):
    """Return the metal checks' results, the changed masks, the nets behind each, the figures and the spares used."""
    results = {}
    figures = {}
    problems = ["the die differs"] * (base["die"] != eco["die"]) + ["the rows differ"] * (base["rows"] != eco["rows"])
    results["metal_outline"] = (not problems, "; ".join(problems) or f"die and {len(base['rows'])} rows as in the base")
    pins = [name for name in set(base["pins"]) | set(eco["pins"]) if base["pins"].get(name) != eco["pins"].get(name)]
    results["metal_pins"] = (not pins, f"{len(base['pins'])} pins as in the base" if not pins
                             else f"{len(pins)} pins differ: {first_of(pins)}")

    # Components, with fill, decap and taps apart
    added, removed, resized, moved, fill = [], [], [], [], []
    for name in set(base["components"]) | set(eco["components"]):
        before, after = base["components"].get(name), eco["components"].get(name)
        if before == after:
            continue
        is_fill = any(entry and cell_class(cells, entry[0]) in FILL_CLASSES for entry in (before, after))
        if is_fill:
            old_place = describe_place(before) if before else "new"
            fill.append(f"{name} ({old_place} -> {describe_place(after) if after else 'removed'})")
        elif before is None:
            added.append(name)
        elif after is None:
            removed.append(name)
        elif before[0] != after[0]:
            resized.append(f"{name} ({before[0]} -> {after[0]})")
        elif (before[1] or (None,))[1:] != (after[1] or (None,))[1:]:
            moved.append(f"{name} ({describe_place(before)} -> {describe_place(after)})")
    figures.update(cells_added=len(added), cells_removed=len(removed), cells_resized=len(resized), cells_moved=len(moved))
    problems = [f"{len(added)} added: {first_of(added)}"] * bool(added) + \
        [f"{len(removed)} removed: {first_of(removed)}"] * bool(removed) + \
        [f"{len(resized)} resized: {first_of(resized)}"] * bool(resized)
    kept = sum(1 for entry in eco["components"].values() if cell_class(cells, entry[0]) not in FILL_CLASSES)
    results["metal_cells"] = (not problems, "; ".join(problems) or f"{kept} cells and macros as in the base")
    results["metal_placement"] = (not moved, f"{len(moved)} moved or turned: {first_of(moved)}" if moved
                                  else "every cell and macro in its base place and orientation")
    same_fill = not fill and base["fills"] == eco["fills"]
    fill_count = sum(1 for entry in eco["components"].values() if cell_class(cells, entry[0]) in FILL_CLASSES)
    results["metal_fill"] = (same_fill, f"{fill_count} fill, decap and tap cells as in the base" if same_fill else
                             (f"{len(fill)} fill, decap or tap cells differ: {first_of(fill)}" if fill
                              else "the metal fill differs"))

    # Nets: connections and wiring
    names = set(base["nets"]) | set(eco["nets"])
    reconnected, rewired = set(), set()
    for name in names:
        before, after = base["nets"].get(name), eco["nets"].get(name)
        if before == after:
            continue
        if before is None or after is None or before[0] != after[0]:
            reconnected.add(name)
        if before is None or after is None or before[1] != after[1]:
            rewired.add(name)
    special = [name for name in set(base["special"]) | set(eco["special"])
               if base["special"].get(name) != eco["special"].get(name)]
    unlisted = sorted((reconnected | rewired) - listed)
    unrouted = sorted(name for name in reconnected - rewired if len(eco["nets"].get(name, ((),))[0]) > 1)
    problems = []
    if unlisted:
        problems.append(f"{len(unlisted)} nets outside the list differ: {first_of(unlisted)}")
    if unrouted:
        problems.append(f"{len(unrouted)} nets changed their pins but kept their wiring: {first_of(unrouted)}")
    if special:
        problems.append(f"special nets differ: {first_of(special)}")
    untouched = sorted(listed - reconnected - rewired)
    if untouched:
        print(f"note: {len(untouched)} listed nets are unchanged: {first_of(untouched)}")
    figures.update(nets_reconnected=len(reconnected), nets_rerouted=len(rewired))
    results["metal_nets"] = (not problems, "; ".join(problems) or
                             f"{len(reconnected)} nets reconnected and {len(rewired)} rewired, all of {len(listed)} listed")

    # Pins that moved between nets: a spare's, or an input of another cell
    changed_pins = {}
    for name in reconnected:
        before = set(base["nets"].get(name, ((), ""))[0])
        after = set(eco["nets"].get(name, ((), ""))[0])
        for member in before ^ after:
            changed_pins.setdefault(member, [None, None])
        for member in before - after:
            changed_pins[member][0] = name
        for member in after - before:
            changed_pins[member][1] = name
    used = set()
    moved_inputs = 0
    problems = []
    base_spares = {name for name in base["components"] if spare_pattern.match(name)}
    for (instance, pin), (before, after) in sorted(changed_pins.items()):
        if instance == "PIN":
            problems.append(f"port {pin} moved from {before} to {after}")
        elif instance in base_spares:
            used.add(instance)
        elif cells.get(eco["components"].get(instance, ("",))[0], {}).get("directions", {}).get(pin) == "INPUT":
            moved_inputs += 1
        else:
            problems.append(f"{instance}/{pin}, no spare cell, moved from {before} to {after}")
    figures.update(spares_used=len(used), inputs_moved=moved_inputs)
    results["metal_spares"] = (not problems, f"{problems[0]} ({len(problems)} pins)" if problems else
                               f"{len(used)} spare cells reconnected, {moved_inputs} inputs of other cells moved to new nets")

    # Masks: every layer whose shapes differ in a net, a special net, a via or the fill
    changed = {}
    problems = []
    via_sets = (base["vias"], eco["vias"])
    for name in sorted(set(base["vias"]) & set(eco["vias"])):
        if base["vias"][name] != eco["vias"][name]:
            drawn = [layer for vias in via_sets for layer in (via_layers(name, technology[1], vias) or [])]
            for layer in drawn:
                changed.setdefault(layer, set()).add(f"via {name}")
    for table in ("nets", "special"):
        for name in sorted(rewired if table == "nets" else special):
            before = base[table].get(name, ((), ""))[1]
            after = eco[table].get(name, ((), ""))[1]
            try:
                for layer in changed_layers(before, after, technology, via_sets):
                    changed.setdefault(layer, set()).add(name)
            except (ValueError, IndexError) as error:
                problems.append(f"the wiring of {name} can't be read: {error}")
    if base["fills"] != eco["fills"]:
        for line in set(base["fills"]) ^ set(eco["fills"]):
            changed.setdefault(line.split()[2], set()).add("fill")
    masks = [layer for layer in technology[0] if layer in changed]
    masks += sorted(set(changed) - set(technology[0]))
    outside = [layer for layer in masks if layer not in allowed]
    if outside:
        problems.append(f"{' '.join(outside)} changed, outside the allowed {' '.join(allowed)}")
    frozen = technology[0][technology[0].index(FROZEN_FROM):] if FROZEN_FROM in technology[0] else []
    if not frozen:
        problems.append(f"the technology LEF has no layer {FROZEN_FROM}")
    above = [layer for layer in masks if layer in frozen]
    if above:
        problems.append(f"{' '.join(above)} changed, and every layer from {FROZEN_FROM} up must stay as in the base")
    widened = [layer for layer in allowed if layer in frozen]
    if widened:
        problems.append(f"the allowed list names {' '.join(widened)}, from {FROZEN_FROM} up")
    results["metal_masks"] = (not problems, "; ".join(problems) or
                              f"{' '.join(masks) or 'none'} changed, within the allowed {' '.join(allowed)}")
    return results, masks, changed, figures, sorted(used)


METAL_PARSED = {}


def run_metal(args, text):
    """Return the results of the metal checks, and print the changed masks."""
    try:
        with open(args.settings) as settings_file:
            settings = json.load(settings_file)
        lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
        key = (os.path.abspath(args.base_def), tuple(lefs))
        if key not in METAL_PARSED:
            with open(args.base_def) as base_file:
                METAL_PARSED[key] = (read_metal_layout(base_file.read()), read_lefs(lefs)[0],
                                     read_technology([settings["TECH_LEF"]]))
        base, cells, technology = METAL_PARSED[key]
        spare_pattern, _ = spare_plan(flow_settings(SPARE_SETTINGS, args.part, settings))
        listed = read_net_list(args.nets)
        eco = read_metal_layout(text)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        return {check: (False, f"inputs: {error}") for check in METAL_CHECKS}, []
    allowed = args.allowed_layers.split()
    unknown = [layer for layer in allowed if layer not in technology[0]]
    results, masks, changed, figures, used = compare_metal(base, eco, listed, allowed, cells, technology, spare_pattern)
    if unknown:
        results["metal_masks"] = (False, f"the allowed list names {' '.join(unknown)}, which are no mask layers")
    print("Figures: " + ", ".join(f"{name} {value}" for name, value in figures.items()))
    print(f"Spare cells used: {' '.join(used) or 'none'}")
    lines = [f"{layer:6} changed   {len(changed[layer])} nets" + (" (with fill or via definitions)" if any(
        item == "fill" or item.startswith("via ") for item in changed[layer]) else "") for layer in masks]
    lines += [f"{layer:6} unchanged" for layer in technology[0] if layer not in changed]
    print("Masks against the base:")
    for line in lines:
        print(f"  {line}")
    if args.masks:
        os.makedirs(os.path.dirname(os.path.abspath(args.masks)), exist_ok=True)
        with open(args.masks, "w") as masks_file:
            masks_file.write(f"# Masks of {args.def_file} against {args.base_def}, written by scripts/check_targets.py\n")
            masks_file.write("\n".join(lines) + "\n")
        print(f"Changed masks written to {args.masks}")
    return results, masks


def run(args, def_path, settings_path, chains_path, constraints=None):
    """Return the names of the failed targets."""
    eco = args.revision == "eco"
    metal = args.revision == "metal"
    print(f"Targets of {def_path} of the {args.part} part at the {args.stage} stage"
          + (" (ECO revision)" if eco else " (metal ECO)" if metal else ""))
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
    if metal:
        print(f"Metal ECO against the base {args.base_def}, with the changed nets of {args.nets}:")
        for check, (ok, figure) in run_metal(args, text)[0].items():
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
        title = ECO_CHECKS.get(check) or METAL_CHECKS.get(check, check.replace('_', ' '))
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


def remove_spares(text):
    """Remove every spare cell from the COMPONENTS section."""
    pattern, _ = spare_plan(flow_settings(SPARE_SETTINGS, "base"))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    body = re.sub(r"^\s*-\s+(\S+)\s.*?;\s*\n", lambda found: "" if pattern.match(unescape(found.group(1))) else found.group(0),
                  section.group(1), flags=re.M | re.S)
    return text[:section.start(1)] + body + text[section.end(1):]


MUTATIONS = [
    ("every spare cell removed", remove_spares, "spares"),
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


# Broken copies for the metal ECO's self-test

def component_line(text, test):
    """Span of the first COMPONENTS line whose name and master pass test."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?;\s*\n", section.group(1), re.M | re.S):
        if test(unescape(found.group(1)), found.group(2)):
            return section.start(1) + found.start(), section.start(1) + found.end(), found
    raise ValueError("no component fits")


def net_statement(text, section_name, test):
    """Span and match of the first statement of a net section whose name and body pass test."""
    section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
    for found in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        if test(unescape(found.group(1)), found.group(2)):
            return section.start(1), found
    raise ValueError(f"no net of {section_name} fits")


def spare_test(kind):
    pattern, _ = spare_plan(flow_settings(SPARE_SETTINGS, "base"))
    return lambda name, master: bool(pattern.match(name)) and pattern.match(name).group(2) == kind


def move_spare(text, listed):
    start, end, found = component_line(text, spare_test("xor2"))
    line = re.sub(r"\(\s*(-?\d+)", lambda place: f"( {int(place.group(1)) + 54}", found.group(0), count=1)
    return text[:start] + line + text[end:]


def remove_fill(text, listed):
    start, end, _ = component_line(text, lambda name, master: master.startswith("FILLER"))
    return text[:start] + text[end:]


def resize_cell(text, listed):
    pattern, _ = spare_plan(flow_settings(SPARE_SETTINGS, "base"))
    start, end, found = component_line(text, lambda name, master: master == "BUFx2_ASAP7_75t_L" and not pattern.match(name))
    return text[:start] + found.group(0).replace("BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", 1) + text[end:]


def rewire_unlisted_net(text, listed):
    offset, found = net_statement(text, "NETS", lambda name, body: name not in listed and "ROUTED" in body)
    point = re.search(r"ROUTED\s+\S+\s+\(\s*(-?\d+)", found.group(0))
    start = offset + found.start() + point.start(1)
    return text[:start] + str(int(point.group(1)) + 36) + text[start + len(point.group(1)):]


def move_load_between_unlisted_nets(text, listed):
    def two_loads(name, body):
        return name not in listed and len(re.findall(r"\(\s*\S+\s+[A-Z]\w*\s*\)", body.split("+")[0])) >= 3
    offset, source = net_statement(text, "NETS", two_loads)
    load = re.findall(r"\(\s*\S+\s+\S+\s*\)", source.group(2).split("+")[0])[-1]
    start = offset + source.start(2) + source.group(2).index(load)
    text = text[:start] + text[start + len(load):]
    offset, target = net_statement(text, "NETS", lambda name, body: name not in listed and name != unescape(source.group(1))
                                   and "ROUTED" in body)
    start = offset + target.start(2)
    return text[:start] + " " + load + text[start:]


def nonspare_driver(text, listed):
    pattern, _ = spare_plan(flow_settings(SPARE_SETTINGS, "base"))

    def spare_driven(name, body):
        drivers = re.findall(r"\(\s*(\S+)\s+Y\s*\)", body.split("+")[0])
        return name in listed and any(pattern.match(unescape(driver)) for driver in drivers)
    offset, found = net_statement(text, "NETS", spare_driven)
    driver = next(item for item in re.finditer(r"\(\s*(\S+)\s+Y\s*\)", found.group(2)) if pattern.match(unescape(item.group(1))))
    _, _, buffer = component_line(text, lambda name, master: master.startswith("BUFx2") and not pattern.match(name))
    start = offset + found.start(2) + driver.start()
    return text[:start] + f"( {buffer.group(1)} Y )" + text[start + len(driver.group(0)):]


def wire_on_m5(text, listed):
    offset, found = net_statement(text, "NETS", lambda name, body: name in listed and "ROUTED" in body)
    point = re.search(r"ROUTED\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)", found.group(0))
    x, y = int(point.group(1)), int(point.group(2))
    end = offset + found.end(2)
    return text[:end] + f"\n      NEW M5 ( {x} {y} ) ( {x} {y + 288} ) " + text[end:]


def move_port(text, listed):
    return edit_pin(text, "cmd_valid", lambda x, y: (x + 960, y))


def change_stripe(text, listed):
    offset, found = net_statement(text, "SPECIALNETS", lambda name, body: "STRIPE" in body)
    point = re.search(r"STRIPE\s+\(\s*(-?\d+)", found.group(0))
    start = offset + found.start() + point.start(1)
    return text[:start] + str(int(point.group(1)) + 36) + text[start + len(point.group(1)):]


METAL_MUTATIONS = [
    ("a spare exclusive OR moved by one site", move_spare, "metal_placement"),
    ("a fill cell removed", remove_fill, "metal_fill"),
    ("a buffer resized", resize_cell, "metal_cells"),
    ("an unlisted net's wiring moved by one track", rewire_unlisted_net, "metal_nets"),
    ("a load moved between two unlisted nets", move_load_between_unlisted_nets, "metal_nets"),
    ("a listed net driven by a buffer outside the spare set", nonspare_driver, "metal_spares"),
    ("a command pin moved along the north edge", move_port, "metal_pins"),
    ("a supply stripe moved", change_stripe, "metal_nets"),
    ("a listed net given a wire on M5", wire_on_m5, "metal_masks"),
]


def metal_selftest(args):
    print("Self-test: the unchanged metal ECO first")
    failed = run(args, args.def_file, args.settings, args.chains)
    if any(check in METAL_CHECKS for check in failed):
        print(f"SELFTEST FAIL: the unchanged metal ECO fails {', '.join(failed)}")
        return False
    if failed:
        print(f"note: the unchanged metal ECO also fails {', '.join(failed)}, which the broken copies below leave alone")
    with open(args.def_file) as def_file:
        text = def_file.read()
    listed = read_net_list(args.nets)
    cases = [(title, mutate, guard, args) for title, mutate, guard in METAL_MUTATIONS]

    # An allowed list without the highest layer that changed must fail
    quiet = argparse.Namespace(**vars(args))
    quiet.masks = None
    masks = run_metal(quiet, text)[1]
    narrowed = argparse.Namespace(**vars(quiet))
    narrowed.allowed_layers = " ".join(layer for layer in args.allowed_layers.split() if layer not in masks[-1:])
    cases.append((f"the allowed layers without {(masks or ['any layer'])[-1]}", None, "metal_masks", narrowed))
    failed = 0
    for title, mutate, guard, case_args in cases:
        print(f"\nSelf-test: {title}, expecting {guard} to fail")
        try:
            mutated = mutate(text, listed) if mutate else text
        except (ValueError, AttributeError, IndexError) as error:
            print(f"SELFTEST FAIL {title}: the broken copy can't be made ({error})")
            failed += 1
            continue
        quiet = argparse.Namespace(**vars(case_args))
        quiet.masks = None
        results = run_metal(quiet, mutated)[0]
        for check, (ok, figure) in results.items():
            if not ok:
                print(f"FAIL {check}: {figure}")
        if results[guard][0]:
            print(f"SELFTEST FAIL {title}: {guard} did not fail")
            failed += 1
        else:
            print(f"SELFTEST pass {title}")
    print(f"\nSelf-test: {len(cases) - failed} of {len(cases)} broken copies caught")
    return failed == 0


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
    parser.add_argument("--revision", choices=["base", "eco", "metal"], default="base",
                        help="eco also holds the ECO's budgets, pins and macros against the base, "
                             "metal the metal ECO's cells, nets and masks")
    parser.add_argument("--part", choices=sorted(PART_CONFIGS), default="base",
                        help="ddr4800 reports utilization without a target")
    parser.add_argument("--config", help="sign-off configuration of the ECO level")
    parser.add_argument("--odb", help="routed database of the ECO, timed with the level's functional SDC")
    parser.add_argument("--timer", help="shell command that runs flow/eco_sdc_delays.tcl in the flow")
    parser.add_argument("--base-def", help="routed DEF of the base, for the ECO revision")
    parser.add_argument("--reference-def", help="routed DEF of the 1.0 GHz ECO revision, for its remap pins")
    parser.add_argument("--interface", help="interface specification with the ECO pin map")
    parser.add_argument("--nets", help="nets that the metal ECO may reconnect and reroute, one a line")
    parser.add_argument("--allowed-layers", help="metal and via layers that the metal ECO may change")
    parser.add_argument("--masks", help="file to write the metal ECO's changed masks to")
    args = parser.parse_args()

    inputs = [args.def_file, args.settings, args.chains, FLOORPLAN_CHECK]
    if args.revision == "eco":
        inputs += [args.config, args.odb, args.base_def, args.reference_def, args.interface]
    if args.revision == "metal":
        inputs += [args.base_def, args.nets]
        if not args.allowed_layers:
            inputs.append(None)
    for path in inputs:
        if path is None and args.revision == "metal":
            print("FAIL inputs: the metal ECO needs --base-def, --nets and --allowed-layers")
            print("Target check: FAIL")
            return 1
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
        if args.selftest and args.revision == "metal":
            return 0 if metal_selftest(args) else 1
        if args.selftest:
            return 0 if selftest(args, scratch) else 1
        constraints = eco_constraints(args, args.config, scratch) if args.revision == "eco" else None
        failed = run(args, args.def_file, args.settings, args.chains, constraints)
    print(f"\nTarget check: {'FAIL' if failed else 'PASS'}" + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
