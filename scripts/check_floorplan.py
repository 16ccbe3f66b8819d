#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# Targets of the specification
ASPECT_RATIO = 2.0
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
PLACED_GROWTH_ALLOWANCE_PCT = 10.0
TOP_SIGNAL_LAYER = "M7"
SCAN_CHAINS = 8
OWN_CHAIN_CLOCKS = ["hclk"]
SLVT_MAX_PCT = 28.0
SCAN_ENABLE_MAX_FANOUT = 128

# Floorplan of the plan
MACRO_ORIENT = {
    "fakeram7_256x32": "FN",
    "fakeram7_64x28": "FN",
}
LANE_ROLES = {"history_buffer": "history RAM", "input_buffer": "input buffer"}
LANE_ORIENT = {"history_buffer": "N", "input_buffer": "FN"}

# Parts: the DDR5-4800 speed grade keeps the base outline with larger
# input buffers, so its utilization is only reported
LANE_MASTERS = {
    "base": {"history_buffer": "fakeregfile_128x64", "input_buffer": "fakeregfile_64x64"},
    "ddr4800": {"history_buffer": "fakeregfile_128x64", "input_buffer": "fakeregfile_128x64"},
}
UTILIZATION_TARGET_PARTS = ["base"]
NORTH_WEST_PORTS = ["cmd_*", "free_*"]
NORTH_MIDDLE_PORTS = ["clk", "rst_n"]
NORTH_EAST_PORTS = ["cpl_*", "remap_*"]
WEST_PORTS = ["hclk", "hreset_n", "ahb_*"]
EAST_UPPER_PORTS = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
SOUTH_PORTS = ["rd_*", "wr_*"]
PORT_ORDER_TABLE = "Controller port order"

# Pin sides of the ECO revision
ECO_EAST_LOWER_PORTS = ["remap_*"]
ECO_PIN_MAP_TABLE = "ECO revision pin map"

LANE_PATTERN = re.compile(r"lane\\?(?:\[|_)([0-9]+)")

# Single-input cells that repair may put on scan paths
BUFFER_MASTERS = ("BUF", "HB")
INVERTER_MASTERS = ("INV", "CKINVDC")

# Utilization counts every standard cell but fill, decap and taps, so tie
# cells count, the spare islands' among them
UNCOUNTED_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# Flow settings that the layout views do not record, read from the flow's
# own files
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_SETTINGS = [os.path.join(ROOT, "flow", "part_{part}.mk"), os.path.join(ROOT, "flow", "config.mk")]
SPARE_SETTINGS = ["SPARE_PITCH", "SPARE_PREFIX", "SPARE_CELLS", "SPARE_TIE_LOW", "SPARE_TIE_HIGH", "SPARE_CLOCK_PORT"]


def unescape(name):
    return name.replace("\\", "")


def lane_role(name):
    for role in LANE_ROLES:
        if role in name:
            return role
    return None


def matches(name, patterns):
    for pattern in patterns:
        if pattern.endswith("*") and name.startswith(pattern[:-1]):
            return True
        if name == pattern:
            return True
    return False


def flow_settings(names, part, recorded=None):
    """Values of flow settings, from the views' record where it has them, else from the flow's make files.

    The part's file is read first and config.mk after it, as config.mk
    includes it at its top, so that ?= keeps the part's value.
    """
    values = {}
    for path in (template.format(part=part) for template in FLOW_SETTINGS):
        with open(path) as make_file:
            text = re.sub(r"\\\n", " ", make_file.read())
        for line in text.splitlines():
            found = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*([?:]?)=\s*(.*?)\s*$", line)
            if not found or found.group(1) not in names:
                continue
            name, kind, value = found.groups()
            if kind == "?" and name in values:
                continue
            values[name] = " ".join(value.split("#")[0].split())
    for name in names:
        if recorded and name in recorded:
            values[name] = recorded[name]
        if name not in values:
            files = ", ".join(os.path.relpath(template.format(part=part), ROOT) for template in FLOW_SETTINGS)
            raise ValueError(f"no flow setting {name} in {files}")
        if "$" in values[name]:
            raise ValueError(f"the flow setting {name} = {values[name]} needs make to be read")
    return values


def spare_plan(settings):
    """The spare cells' name pattern and the master of each kind, from the flow settings."""
    kinds = {}
    for entry in settings["SPARE_CELLS"].split():
        kind, _, master = entry.partition(":")
        kinds[kind] = master
    kinds["tie_low"] = settings["SPARE_TIE_LOW"]
    kinds["tie_high"] = settings["SPARE_TIE_HIGH"]
    pattern = re.compile(rf"^{re.escape(settings['SPARE_PREFIX'])}(\d+)_(\w+)$")
    return pattern, kinds


def spare_islands(names_masters, settings):
    """Group spare cells by island; return the islands, as {index: {kind: (name, master)}}, and problems."""
    pattern, kinds = spare_plan(settings)
    islands = {}
    problems = []
    for name, master in names_masters:
        found = pattern.match(name)
        if not found:
            continue
        island, kind = found.groups()
        if kind not in kinds:
            problems.append(f"{name} is of no spare kind of the settings")
            continue
        if master != kinds[kind]:
            problems.append(f"{name} is {master}, not the settings' {kinds[kind]}")
        cells = islands.setdefault(island, {})
        if kind in cells:
            problems.append(f"island {island} has two cells of kind {kind}")
        cells[kind] = (name, master)
    for island, cells in sorted(islands.items()):
        missing = [kind for kind in kinds if kind not in cells]
        if missing:
            problems.append(f"island {island} has no {', '.join(missing)}")
    return islands, problems


# Library views

def read_lefs(paths):
    cells = {}
    layers = []
    spacing = {}
    grid = None
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        found = re.search(r"MANUFACTURINGGRID\s+([0-9.]+)", text)
        if found:
            grid = float(found.group(1))
        for found in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING(.*?)^END\s+\1", text, re.M | re.S):
            layers.append(found.group(1))
            rule = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", found.group(2), re.M)
            spacing[found.group(1)] = float(rule.group(1)) if rule else 0.0
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = found.group(1), found.group(2)
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(\s+[A-Z]+)?", body)
            cell = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": (kind.group(1) + (kind.group(2) or "")).strip(),
                "pin": None,
                "obstructions": [],
                "directions": dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body, re.M)),
            }
            blocked = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
            if blocked:
                layer = None
                for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)",
                                         blocked.group(1)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        cell["obstructions"].append((layer,) + tuple(float(v) for v in token.group(2, 3, 4, 5)))
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                    continue
                shape = re.search(
                    r"LAYER\s+(\S+)\s*;\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)",
                    pin.group(2))
                if shape:
                    cell["pin"] = (shape.group(1),) + tuple(float(v) for v in shape.group(2, 3, 4, 5))
                    break
            cells[name] = cell
    return cells, layers, spacing, grid


# Placed design

def read_def(path):
    design = {"rows": [], "tracks": {}, "components": {}, "pins": {}, "nets": {},
              "wire_layers": set(), "connections": {}}
    with open(path) as def_file:
        text = def_file.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + count * step))
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, _, step, layer = track.groups()
        design["tracks"][(layer, axis)] = (int(start), int(step))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for comp in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = comp.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for pin in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);\s*$", section, re.M | re.S):
        name, rest = pin.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][unescape(name)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        name, rest = unescape(net.group(1)), net.group(2)
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        design["nets"][name] = members
        for member in members:
            design["connections"][member] = name
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            design["wire_layers"].add(layer)
    return design


def read_port_table(path, title):
    order = []
    section = None
    previous = ""
    with open(path) as doc:
        for line in doc:
            line = line.rstrip("\n")
            if re.match(r"^[-=~^]{3,}$", line) and re.search(r"[A-Za-z]", previous):
                section = previous.strip()
            previous = line
            if section != title:
                continue
            row = re.match(r"^\s*(\d+)\s+([a-z_]+)(\[(\d+):(\d+)\])?\s+(in|out)\s*$", line)
            if not row:
                continue
            signal = row.group(2)
            if row.group(3):
                high, low = int(row.group(4)), int(row.group(5))
                order.extend(f"{signal}[{bit}]" for bit in range(low, high + 1))
            else:
                order.append(signal)
    return order


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, clock, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), clock, instance))
    return {chain: sorted(members) for chain, members in chains.items()}


# The checks

class Checker:
    def __init__(self, args):
        self.args = args
        self.failures = {}
        self.passed = []
        with open(args.settings) as settings_file:
            self.settings = json.load(settings_file)
        lefs = [self.settings["TECH_LEF"], self.settings["SC_LEF"]] + self.settings["ADDITIONAL_LEFS"].split()
        self.cells, self.layers, self.spacing, self.grid = read_lefs(lefs)
        self.design = read_def(args.def_file)
        self.units = self.design["units"]
        core = [float(v) for v in self.settings["CORE_AREA"].split()]
        self.core = tuple(round(v * self.units) for v in core)
        self.macros = {name: comp for name, comp in self.design["components"].items()
                       if self.cells.get(comp["master"], {}).get("class") == "BLOCK"}

    def report(self, check, problems, figure="", judged=True):
        if not judged:
            print(f"info {check}: {figure}, reported, no target")
            return
        if problems:
            self.failures[check] = problems
            print(f"FAIL {check}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
            if self.args.verbose:
                for problem in problems[1:]:
                    print(f"     {check}: {problem}")
        else:
            self.passed.append(check)
            print(f"pass {check}" + (f": {figure}" if figure else ""))

    def box(self, name):
        comp = self.design["components"][name]
        cell = self.cells[comp["master"]]
        width = round(cell["width"] * self.units)
        height = round(cell["height"] * self.units)
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)

    def obstructions(self, name):
        comp = self.design["components"][name]
        cell = self.cells[comp["master"]]
        width = cell["width"] * self.units
        height = cell["height"] * self.units
        shapes = []
        for layer, x0, y0, x1, y1 in cell["obstructions"]:
            x0, y0, x1, y1 = (v * self.units for v in (x0, y0, x1, y1))
            if comp["orient"] in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if comp["orient"] in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            shapes.append((layer, comp["x"] + x0, comp["y"] + y0, comp["x"] + x1, comp["y"] + y1))
        return shapes

    def blockage_gaps(self, first, second):
        gaps = {}
        for layer, ax0, ay0, ax1, ay1 in self.obstructions(first):
            for other, bx0, by0, bx1, by1 in self.obstructions(second):
                if other != layer:
                    continue
                dx = max(bx0 - ax1, ax0 - bx1, 0)
                dy = max(by0 - ay1, ay0 - by1, 0)
                gap = round((dx * dx + dy * dy) ** 0.5)
                gaps[layer] = min(gap, gaps.get(layer, gap))
        return sorted(gaps.items())

    def check_outline(self):
        x0, y0, x1, y1 = self.design["die"]
        ratio = (x1 - x0) / (y1 - y0)
        problems = []
        if abs(ratio - ASPECT_RATIO) > 0.005:
            problems.append(f"outline is {ratio:.3f}:1, not {ASPECT_RATIO}:1")
        self.report("aspect", problems, f"{(x1 - x0) / self.units:.2f} x {(y1 - y0) / self.units:.2f} um")

    def check_utilization(self):
        cell_area = 0.0
        tie_area = 0.0
        slvt = 0
        standard = 0
        for comp in self.design["components"].values():
            cell = self.cells.get(comp["master"])
            if cell is None:
                continue
            if cell["class"] == "BLOCK":
                cell_area += cell["width"] * cell["height"]
            elif cell["class"].startswith("CORE") and cell["class"] not in UNCOUNTED_CLASSES:
                cell_area += cell["width"] * cell["height"]
                if cell["class"] != "CORE":
                    tie_area += cell["width"] * cell["height"]
                    continue
                standard += 1
                if comp["master"].endswith("_SL"):
                    slvt += 1
        cx0, cy0, cx1, cy1 = self.core
        core_area = (cx1 - cx0) * (cy1 - cy0) / self.units ** 2
        utilization = 100 * cell_area / core_area
        spare_area = self.spare_area()
        figure = (f"{utilization:.2f}% of {core_area:.0f} um2, spare cells {100 * spare_area / core_area:.2f}%, "
                  f"tie cells {100 * tie_area / core_area:.2f}%")
        if self.args.part in UTILIZATION_TARGET_PARTS:
            if self.args.stage == "final":
                low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
            else:
                # Before repair the cells must already fit under the routed
                # ceiling. The spare islands are fixed cells that take 0.3
                # points of it from the start, so the bound is the ceiling
                # and not the target.
                low = UTILIZATION_PCT - PLACED_GROWTH_ALLOWANCE_PCT
                high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
            problems = []
            if not low <= utilization <= high:
                problems.append(f"utilization {figure}, outside {low:.0f} to {high:.0f}% at this stage")
            self.report("utilization", problems, figure)
        else:
            self.report("utilization", [], figure, judged=False)
        share = 100 * slvt / max(standard, 1)
        problems = [f"{share:.1f}% of cells are SLVT"] if share > SLVT_MAX_PCT else []
        self.report("slvt_share", problems, f"{share:.1f}% of {standard} cells")

    def spare_settings(self):
        if not hasattr(self, "spares"):
            self.spares = flow_settings(SPARE_SETTINGS, self.args.part, self.settings)
        return self.spares

    def spare_area(self):
        """Area of the spare cells, or 0 where the settings can't be read (check_spares then fails)."""
        try:
            pattern, _ = spare_plan(self.spare_settings())
        except (OSError, ValueError, KeyError):
            return 0.0
        return sum(self.cells[comp["master"]]["width"] * self.cells[comp["master"]]["height"]
                   for name, comp in self.design["components"].items()
                   if pattern.match(name) and comp["master"] in self.cells)

    def check_spares(self):
        try:
            settings = self.spare_settings()
            pitch = float(settings["SPARE_PITCH"])
            _, kinds = spare_plan(settings)
        except (OSError, ValueError, KeyError) as error:
            self.report("spares", [f"the spare settings can't be read: {error}"])
            return
        components = self.design["components"]
        islands, problems = spare_islands(((name, comp["master"]) for name, comp in components.items()), settings)

        # Ask for one island for each pitch square of rows, which keeps every
        # point of the rows within about half a pitch of an island. The base's
        # rows give 69, and the denser grid over the register unit adds more.
        height = self.cells[kinds["tie_low"]]["height"] if kinds["tie_low"] in self.cells else 0.0
        row_area = sum((x1 - x0) / self.units * height for x0, _, x1 in self.design["rows"])
        minimum = int(row_area / pitch ** 2)
        names = [name for cells in islands.values() for name, _ in cells.values()]
        unplaced = [name for name in names if components[name]["status"] == "UNPLACED"]
        if unplaced:
            problems.append(f"{len(unplaced)} spare cells are not placed, such as {unplaced[0]}")
        if not islands:
            problems.insert(0, "the layout has no spare cells")
        elif len(islands) < minimum:
            problems.insert(0, f"{len(islands)} spare islands, fewer than the {minimum} that "
                               f"{row_area:.0f} um2 of rows need at a pitch of {pitch:g} um")
        area = sum(self.cells[master]["width"] * self.cells[master]["height"]
                   for cells in islands.values() for _, master in cells.values() if master in self.cells)
        counts = {kind: sum(1 for cells in islands.values() if kind in cells) for kind in kinds}
        self.report("spares", problems, f"{len(islands)} islands (at least {minimum}), {len(names)} cells, {area:.1f} um2")
        self.report("spare_kinds", [], ", ".join(f"{kind} {count}" for kind, count in counts.items()), judged=False)

    def check_macros(self):
        problems = []
        cx0, cy0, cx1, cy1 = self.core
        grid = round(self.grid * self.units) if self.grid else 1
        boxes = {name: self.box(name) for name in self.macros}
        for name, comp in self.macros.items():
            x0, y0, x1, y1 = boxes[name]
            if comp["status"] not in ("FIXED", "FIRM"):
                problems.append(f"{name} is {comp['status']}, not fixed")
            if x0 < cx0 or y0 < cy0 or x1 > cx1 or y1 > cy1:
                problems.append(f"{name} lies outside the core")
            if comp["x"] % grid or comp["y"] % grid:
                problems.append(f"{name} is off the manufacturing grid")
            cell = self.cells[comp["master"]]
            if cell["pin"]:
                layer, px0, py0, px1, py1 = cell["pin"]
                pin_x = (px0 + px1) / 2 * self.units
                pin_y = (py0 + py1) / 2 * self.units
                if comp["orient"] in ("FN", "S"):
                    pin_x = cell["width"] * self.units - pin_x
                if comp["orient"] in ("FS", "S"):
                    pin_y = cell["height"] * self.units - pin_y
                for axis, position in (("Y", comp["y"] + pin_y), ("X", comp["x"] + pin_x)):
                    track_layer = layer if axis == "Y" else self.layers[self.layers.index(layer) + 1]
                    start, step = self.design["tracks"].get((track_layer, axis), (0, 1))
                    if round(position - start) % step:
                        problems.append(f"{name} pins are off the {track_layer} tracks")
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    problems.append(f"{first} overlaps {second}")
                    continue
                for layer, gap in self.blockage_gaps(first, second):
                    limit = round(self.spacing.get(layer, 0.0) * self.units)
                    if 0 < gap < limit:
                        problems.append(f"{first} and {second} block {layer} {gap / self.units * 1000:.0f} nm apart, "
                                        f"under its spacing of {limit / self.units * 1000:.0f} nm")
        self.report("macro_legality", problems, f"{len(self.macros)} macros")

    def check_macro_plan(self):
        problems = []
        lane_macros = {role: {} for role in LANE_ROLES}
        masters = LANE_MASTERS[self.args.part]

        # Tell the lane macros apart by instance name, since both are
        # 128x64 in the DDR5-4800 part
        for name, comp in self.macros.items():
            role = lane_role(name)
            expected = LANE_ORIENT[role] if role else MACRO_ORIENT.get(comp["master"])
            if expected is None:
                problems.append(f"{name} ({comp['master']}) has no place in the floorplan")
                continue
            if comp["orient"] != expected:
                problems.append(f"{name} is placed {comp['orient']}, not {expected}")
            if role is None:
                continue
            if comp["master"] != masters[role]:
                problems.append(f"{name} is {comp['master']}, not the {self.args.part} part's "
                                f"{LANE_ROLES[role]} {masters[role]}")
            lane = LANE_PATTERN.search(name)
            if not lane:
                problems.append(f"{name} has no lane index")
                continue
            if int(lane.group(1)) in lane_macros[role]:
                problems.append(f"lane {lane.group(1)} has two {LANE_ROLES[role]}s")
            lane_macros[role][int(lane.group(1))] = name
        history = lane_macros["history_buffer"]
        inputs = lane_macros["input_buffer"]
        if sorted(history) != sorted(inputs) or sorted(history) != list(range(len(history))):
            problems.append(f"lanes of history RAMs {sorted(history)} and input buffers {sorted(inputs)} differ")
        lanes = sorted(history)
        previous_east = None
        for lane in lanes:
            if lane not in inputs:
                continue
            h, i = self.box(history[lane]), self.box(inputs[lane])
            if not 0 <= i[0] - h[2] <= 0.1 * self.units:
                problems.append(f"lane {lane} history RAM and input buffer are not back to back")
            if previous_east is not None and h[0] <= previous_east:
                problems.append(f"lane {lane} does not stand east of lane {lane - 1}")
            previous_east = i[2]
        for name, comp in self.macros.items():
            box = self.box(name)
            if comp["master"] == "fakeram7_256x32":
                if box[0] - self.core[0] > 0.1 * self.units:
                    problems.append(f"free-frame cache {name} is not flush with the west edge")
                if lanes and box[2] >= self.box(history[lanes[0]])[0]:
                    problems.append(f"free-frame cache {name} is not west of the lanes")
            if comp["master"] == "fakeram7_64x28" and lanes:
                top = max(self.box(table[lane])[3] for table in (history, inputs) for lane in lanes if lane in table)
                if box[1] < top:
                    problems.append(f"reclaim queue {name} is not in the band north of the lanes")
        self.report("macro_plan", problems, f"{len(lanes)} lanes")

    def check_keepouts(self):
        problems = []
        halo_x = round(float(self.settings["MACRO_ROWS_HALO_X"]) * self.units)
        halo_y = round(float(self.settings["MACRO_ROWS_HALO_Y"]) * self.units)
        minimum = float(self.settings["MIN_ROW_PIECE"]) * self.units
        halos = {name: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
                 for name, b in ((name, self.box(name)) for name in self.macros)}
        for x0, y, x1 in self.design["rows"]:
            for name, h in halos.items():
                if h[1] < y + 1 and y < h[3] and x0 < h[2] and h[0] < x1:
                    problems.append(f"a row at y {y / self.units} runs into the keep-out of {name}")
        # Global placement is not legal yet, so cells are held to the
        # keep-outs only from detailed placement on
        inside = 0
        for name, comp in self.design["components"].items():
            cell = self.cells.get(comp["master"])
            if self.args.stage == "global" or cell is None or cell["class"] != "CORE" or comp["x"] is None:
                continue
            x = comp["x"] + cell["width"] * self.units / 2
            y = comp["y"] + cell["height"] * self.units / 2
            for h in halos.values():
                if h[0] < x < h[2] and h[1] < y < h[3]:
                    inside += 1
        if inside:
            problems.append(f"{inside} cells stand in macro keep-outs")
        for name, h in halos.items():
            blocked = sorted((o[0], o[2]) for o in halos.values() if o[1] < h[3] and h[1] < o[3])
            merged = []
            for start, end in blocked:
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            for index, (start, end) in enumerate(merged):
                if not start <= h[0] < end:
                    continue
                west = merged[index - 1][1] if index > 0 else self.core[0]
                east = merged[index + 1][0] if index + 1 < len(merged) else self.core[2]
                for gap in (start - west, east - end):
                    if 0 < gap < minimum:
                        problems.append(f"rows of {gap / self.units:.2f} um beside {name}, under {minimum / self.units} um")
        self.report("keepouts", problems)

    def check_pins(self):
        problems = []
        x0, y0, x1, y1 = self.design["die"]
        pins = self.design["pins"]
        horizontal = self.settings["PIN_LAYER_HORIZONTAL"]
        vertical = self.settings["PIN_LAYER_VERTICAL"]

        def edge(pin):
            if pin["x"] is None:
                return None
            distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
            return min(distances, key=distances.get)

        # The ECO revision moves the remap port to the lower half of the
        # east edge and leaves every other port on its base side
        eco = self.args.revision == "eco"
        lower_east = ECO_EAST_LOWER_PORTS if eco else []
        sides = {"south": SOUTH_PORTS, "west": WEST_PORTS, "east": lower_east + EAST_UPPER_PORTS,
                 "north": NORTH_WEST_PORTS + NORTH_MIDDLE_PORTS + NORTH_EAST_PORTS}
        for name, pin in pins.items():
            wanted = [side for side, patterns in sides.items() if matches(name, patterns)]
            if not wanted:
                problems.append(f"port {name} belongs to no edge")
                continue
            side = edge(pin)
            if side != wanted[0]:
                problems.append(f"port {name} is on the {side} edge, not the {wanted[0]}")
            layer = vertical if wanted[0] in ("north", "south") else horizontal
            if pin["layer"] != layer:
                problems.append(f"port {name} is on {pin['layer']}, not {layer}")
            if wanted[0] == "east" and side == "east":
                lower = pin["y"] < (y0 + y1) / 2
                if matches(name, lower_east) and not lower:
                    problems.append(f"port {name} is in the upper half of the east edge")
                elif not matches(name, lower_east) and lower:
                    problems.append(f"port {name} is in the lower half of the east edge")
        if eco:
            pin_map = read_port_table(self.settings["INTERFACE_DOC"], ECO_PIN_MAP_TABLE)
            moved = sorted(name for name in pins if matches(name, lower_east))
            east = sorted(((-pin["y"], name) for name, pin in pins.items()
                           if matches(name, lower_east) and edge(pin) == "east"))
            placed_map = [name for _, name in east]
            if not pin_map:
                problems.append("no ECO pin map in the interface specification")
            elif sorted(pin_map) != moved:
                problems.append(f"the ECO pin map names {len(pin_map)} ports, the layout has {len(moved)} remap ports")
            elif placed_map != pin_map:
                first = next((i for i, (a, b) in enumerate(zip(placed_map, pin_map)) if a != b),
                             min(len(pin_map), len(placed_map)))
                problems.append(f"east pins leave the ECO pin map's order at position {first + 1}")
        order = read_port_table(self.settings["INTERFACE_DOC"], PORT_ORDER_TABLE)
        south = sorted((pin["x"], name) for name, pin in pins.items()
                       if matches(name, SOUTH_PORTS) and pin["x"] is not None)
        placed_order = [name for _, name in south]
        if not order:
            problems.append("no controller port order in the interface specification")
        elif placed_order != order:
            first = next((i for i, (a, b) in enumerate(zip(placed_order, order)) if a != b), min(len(order), len(placed_order)))
            problems.append(f"south pins leave the controller's order at position {first + 1}")
        north = {name: pin["x"] for name, pin in pins.items() if edge(pin) == "north"}
        west_group = [x for name, x in north.items() if matches(name, NORTH_WEST_PORTS)]
        middle = [x for name, x in north.items() if matches(name, NORTH_MIDDLE_PORTS)]
        east_group = [x for name, x in north.items() if matches(name, NORTH_EAST_PORTS)]
        if middle and any(abs(x - (x0 + x1) / 2) > 0.05 * (x1 - x0) for x in middle):
            problems.append("clock and reset are not in the middle of the north edge")
        if west_group and middle and max(west_group) > min(middle):
            problems.append("command and free-frame pins are not west of the clock")
        if east_group and middle and min(east_group) < max(middle):
            problems.append("completion and remap pins are not east of the clock")
        remap = [x for name, x in north.items() if name.startswith("remap_")]
        cpl = [x for name, x in north.items() if name.startswith("cpl_")]
        if remap and cpl and min(remap) < max(cpl):
            problems.append("remap pins are not at the east end of the north edge")
        figure = f"{len(pins)} ports, {len(order)} in the controller's order"
        if eco:
            figure += f", {len(pin_map)} in the ECO pin map"
        self.report("pins", problems, figure)

    def check_layers(self):
        problems = []
        top = TOP_SIGNAL_LAYER
        if self.settings["MAX_ROUTING_LAYER"] != top:
            problems.append(f"routing stops at {self.settings['MAX_ROUTING_LAYER']}, not {top}")
        limit = self.layers.index(top)
        for layer in self.design["wire_layers"]:
            if layer in self.layers and self.layers.index(layer) > limit:
                problems.append(f"signal wires on {layer}")
        for name, pin in self.design["pins"].items():
            if pin["layer"] in self.layers and self.layers.index(pin["layer"]) > limit:
                problems.append(f"port {name} on {pin['layer']}")
        self.report("layers", problems, f"signals on M1 to {top}")

    def check_chains(self):
        problems = []
        chains = read_chains(self.args.chains)
        if len(chains) != SCAN_CHAINS or sorted(chains) != list(range(SCAN_CHAINS)):
            problems.append(f"{len(chains)} chains, not {SCAN_CHAINS}")
        if int(self.settings["SCAN_CHAIN_COUNT"]) != SCAN_CHAINS:
            problems.append(f"the flow stitches {self.settings['SCAN_CHAIN_COUNT']} chains")
        flops = {name for name, comp in self.design["components"].items() if comp["master"].startswith("SDFH")}
        listed = [instance for members in chains.values() for _, _, instance in members]
        if len(listed) != len(set(listed)):
            problems.append("a flop stands in two places of the chains")
        missing = flops - set(listed)
        extra = set(listed) - flops
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        if extra:
            problems.append(f"{len(extra)} chain members are no scan flops, such as {sorted(extra)[0]}")
        connections = self.design["connections"]
        nets = self.design["nets"]
        for chain, members in sorted(chains.items()):
            clocks = {clock for _, clock, _ in members}
            if len(clocks) != 1:
                problems.append(f"chain {chain} mixes the clocks {sorted(clocks)}")
            if [position for position, _, _ in members] != list(range(len(members))):
                problems.append(f"chain {chain} has gaps in its positions")
            previous = f"scan_in[{chain}]"
            for _, _, instance in members:
                net = connections.get((instance, "SI"))
                if net is None or not self.drives(previous, net):
                    problems.append(f"chain {chain}: {instance}/SI is not fed from {previous}")
                    break
                previous = (instance, "QN")
            else:
                out = f"scan_out[{chain}]"
                if not self.drives(previous, self.port_net(out)):
                    problems.append(f"chain {chain} does not end at {out}")
        for clock in OWN_CHAIN_CLOCKS:
            holding = [chain for chain, members in chains.items() if any(c == clock for _, c, _ in members)]
            if len(holding) > 1:
                problems.append(f"{clock} flops are spread over chains {holding}")
        self.report("chains", problems, f"{len(chains)} chains, {len(listed)} flops")

        problems = []
        fanout = 0
        for flop in flops:
            net = connections.get((flop, "SE"))
            source, largest = self.trace_to_port(net)
            fanout = max(fanout, largest)
            if source != "scan_en":
                problems.append(f"{flop}/SE is not driven from scan_en")
                break
        if self.args.stage != "global" and fanout > SCAN_ENABLE_MAX_FANOUT:
            problems.append(f"a scan_en net drives {fanout} pins, so it has no buffer tree")
        self.report("scan_enable", problems, f"largest fanout {fanout}")

    def port_net(self, port):
        for name, members in self.design["nets"].items():
            if ("PIN", port) in members:
                return name
        return None

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if pin not in ("scan_out",) and not pin.startswith("scan_out"):
                    return ("PIN", pin)
            elif pin in ("Y", "QN", "Q", "H", "L"):
                return (inst, pin)
        return None

    def drives(self, source, net):
        # Follow buffers and pairs of inverters back towards the source,
        # since repair may share or add them on scan paths
        inverted = False
        for _ in range(32):
            if net is None:
                return False
            driver = self.driver(net)
            if driver is None:
                return False
            if driver == source or (driver[0] == "PIN" and driver[1] == source):
                return not inverted
            comp = self.design["components"].get(driver[0])
            if comp is None or not comp["master"].startswith(BUFFER_MASTERS + INVERTER_MASTERS):
                return False
            if comp["master"].startswith(INVERTER_MASTERS):
                inverted = not inverted
            net = self.design["connections"].get((driver[0], "A"))
        return False

    def trace_to_port(self, net):
        largest = 0
        inverted = False
        for _ in range(32):
            if net is None:
                return None, largest
            largest = max(largest, len(self.design["nets"][net]) - 1)
            driver = self.driver(net)
            if driver is None:
                return None, largest
            if driver[0] == "PIN":
                return (None if inverted else driver[1]), largest
            comp = self.design["components"][driver[0]]
            if not comp["master"].startswith(BUFFER_MASTERS + INVERTER_MASTERS):
                return None, largest
            if comp["master"].startswith(INVERTER_MASTERS):
                inverted = not inverted
            net = self.design["connections"].get((driver[0], "A"))
        return None, largest

    def run(self):
        revision = " with the ECO revision's pin sides" if self.args.revision == "eco" else ""
        print(f"Checking {self.args.def_file} of the {self.args.part} part at the {self.args.stage} stage{revision}")
        self.check_outline()
        self.check_utilization()
        self.check_spares()
        self.check_macros()
        self.check_macro_plan()
        self.check_keepouts()
        self.check_pins()
        self.check_layers()
        self.check_chains()
        return self.failures


# Mutation test: each broken copy must fail the check that guards it

def lane_macro(def_text, role, lane=0):
    """Match of the placed lane macro of a role, by instance name."""
    for found in re.finditer(rf"^\s*-\s+(\S*{role}\S*)\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;",
                             def_text, re.M):
        index = LANE_PATTERN.search(unescape(found.group(1)))
        if index and int(index.group(1)) == lane:
            return found
    raise ValueError(f"the DEF has no fixed {LANE_ROLES[role]} of lane {lane}")


def replace_place(def_text, found, master=None, x=None, y=None, orient=None):
    name = found.group(1)
    master = master or found.group(2)
    x = found.group(3) if x is None else x
    y = found.group(4) if y is None else y
    orient = orient or found.group(5)
    line = f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;"
    return def_text[:found.start()] + line + def_text[found.end():]


def flip_macro(def_text, settings, chains):
    history = lane_macro(def_text, "history_buffer")
    return replace_place(def_text, history, orient="FN"), settings, chains


def swap_south_pins(def_text, settings, chains):
    places = {}
    for name in ("rd_req_valid", "rd_req_ready"):
        found = re.search(rf"- {name} \+ NET[^;]*?(?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", def_text)
        places[name] = found
    first, second = places["rd_req_valid"], places["rd_req_ready"]
    if first.start() > second.start():
        first, second = second, first
    return (def_text[:first.start(1)] + second.group(1) + def_text[first.end(1):second.start(1)]
            + first.group(1) + def_text[second.end(1):]), settings, chains


def drop_chain_member(def_text, settings, chains):
    lines = chains.splitlines(keepends=True)
    body = [i for i, line in enumerate(lines) if not line.startswith("#")]
    del lines[body[len(body) // 2]]
    return def_text, settings, "".join(lines)


def overlap_macros(def_text, settings, chains):
    history = lane_macro(def_text, "history_buffer")
    return replace_place(def_text, history, x=int(history.group(3)) + 4000), settings, chains


def narrow_macro_gap(def_text, settings, chains):
    # The history RAM is 8.36 um wide in every part
    history = lane_macro(def_text, "history_buffer")
    buffer = lane_macro(def_text, "input_buffer")
    return replace_place(def_text, buffer, x=int(history.group(3)) + 8360 + 8), settings, chains


def other_input_buffer(def_text, settings, chains):
    buffer = lane_macro(def_text, "input_buffer")
    other = next(masters["input_buffer"] for masters in LANE_MASTERS.values()
                 if masters["input_buffer"] != buffer.group(2))
    return replace_place(def_text, buffer, master=other), settings, chains


def raise_top_layer(def_text, settings, chains):
    changed = dict(settings)
    changed["MAX_ROUTING_LAYER"] = "M8"
    return def_text, changed, chains


def shrink_outline(def_text, settings, chains):
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                  lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) * 9 // 10} {m.group(2)} )", def_text), settings, chains


def pin_place(def_text, name):
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    return re.search(rf"^\s*-\s+(?:{re.escape(name)}|{escaped})\s+\+\s+NET[^;]*?(?:PLACED|FIXED|COVER)\s+"
                     rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M)


def move_pin(def_text, name, move):
    found = pin_place(def_text, name)
    x, y = move(int(found.group(1)), int(found.group(2)))
    return def_text[:found.start(1)] + f"{x} {y}" + def_text[found.end(2):]


def die_size(def_text):
    found = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", def_text)
    return int(found.group(1)), int(found.group(2))


def remap_pin_north(def_text, settings, chains):
    width, height = die_size(def_text)
    return move_pin(def_text, "remap_data[5]", lambda x, y: (width * 3 // 4, height - 42)), settings, chains


def remap_pin_upper_east(def_text, settings, chains):
    _, height = die_size(def_text)
    return move_pin(def_text, "remap_data[5]", lambda x, y: (x, y + height // 2)), settings, chains


def swap_remap_pins(def_text, settings, chains):
    first = int(pin_place(def_text, "remap_data[0]").group(2))
    second = int(pin_place(def_text, "remap_data[1]").group(2))
    def_text = move_pin(def_text, "remap_data[0]", lambda x, y: (x, second))
    return move_pin(def_text, "remap_data[1]", lambda x, y: (x, first)), settings, chains


def spare_components(def_text, settings, keep):
    """Remove the spare cells for which keep(island, kind) is false from the COMPONENTS section."""
    spare = flow_settings(SPARE_SETTINGS, "base", settings)
    pattern, _ = spare_plan(spare)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.M | re.S)

    def drop(found):
        spare_name = pattern.match(unescape(found.group(1)))
        if spare_name and not keep(int(spare_name.group(1)), spare_name.group(2)):
            return ""
        return found.group(0)
    body, count = re.subn(r"^\s*-\s+(\S+)\s+\S+.*?;\s*\n", drop, section.group(1), flags=re.M | re.S)
    if body == section.group(1):
        raise ValueError("the DEF has no spare cells to remove")
    return def_text[:section.start(1)] + body + def_text[section.end(1):]


def no_spares(def_text, settings, chains):
    return spare_components(def_text, settings, lambda island, kind: False), settings, chains


def half_the_islands(def_text, settings, chains):
    return spare_components(def_text, settings, lambda island, kind: island % 2 == 0), settings, chains


def island_without_flop(def_text, settings, chains):
    return spare_components(def_text, settings, lambda island, kind: island != 0 or kind != "flop"), settings, chains


def other_spare_master(def_text, settings, chains):
    spare = flow_settings(SPARE_SETTINGS, "base", settings)
    pattern, kinds = spare_plan(spare)
    name = f"{spare['SPARE_PREFIX']}000_nand2"
    found = re.search(rf"^(\s*-\s+{re.escape(name)}\s+){re.escape(kinds['nand2'])}(\s)", def_text, re.M)
    if not found:
        raise ValueError(f"the DEF has no {name}")
    return def_text[:found.start()] + found.group(1) + "NAND2x2_ASAP7_75t_L" + def_text[found.end() - 1:], settings, chains


MUTATIONS = [
    ("every spare cell removed", no_spares, "spares"),
    ("every second spare island removed", half_the_islands, "spares"),
    ("the flop of island 0 removed", island_without_flop, "spares"),
    ("a spare NAND of another master", other_spare_master, "spares"),
    ("a history RAM flipped", flip_macro, "macro_plan"),
    ("an input buffer of the other part's master", other_input_buffer, "macro_plan"),
    ("a history RAM moved onto its input buffer", overlap_macros, "macro_legality"),
    ("an input buffer 8 nm from its history RAM", narrow_macro_gap, "macro_legality"),
    ("two south pins swapped", swap_south_pins, "pins"),
    ("a flop left out of the chains", drop_chain_member, "chains"),
    ("signals allowed on M8", raise_top_layer, "layers"),
    ("outline no longer 2:1", shrink_outline, "aspect"),
]

ECO_MUTATIONS = [
    ("a remap pin back on the north edge", remap_pin_north, "pins"),
    ("a remap pin in the upper half of the east edge", remap_pin_upper_east, "pins"),
    ("two remap pins swapped", swap_remap_pins, "pins"),
]


def selftest(args):
    print("Self-test: the unchanged inputs first")
    baseline = Checker(args).run()
    with open(args.def_file) as f:
        def_text = f.read()
    with open(args.settings) as f:
        settings = json.load(f)
    with open(args.chains) as f:
        chains = f.read()
    mutations = MUTATIONS + (ECO_MUTATIONS if args.revision == "eco" else [])
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for title, mutate, guard in mutations:
            print(f"\nSelf-test: {title}, expecting {guard} to fail")
            if guard in baseline:
                print(f"SELFTEST FAIL {title}: {guard} fails on the unchanged inputs already")
                failed += 1
                continue
            try:
                new_def, new_settings, new_chains = mutate(def_text, settings, chains)
            except (ValueError, AttributeError, KeyError) as error:
                print(f"SELFTEST FAIL {title}: no broken copy could be made ({error})")
                failed += 1
                continue
            mutated = argparse.Namespace(**vars(args))
            mutated.def_file = os.path.join(scratch, "mutated.def")
            mutated.settings = os.path.join(scratch, "mutated.json")
            mutated.chains = os.path.join(scratch, "mutated_chains.txt")
            with open(mutated.def_file, "w") as f:
                f.write(new_def)
            with open(mutated.settings, "w") as f:
                json.dump(new_settings, f)
            with open(mutated.chains, "w") as f:
                f.write(new_chains)
            if guard in Checker(mutated).run():
                print(f"SELFTEST pass {title}")
            else:
                print(f"SELFTEST FAIL {title}: {guard} did not fail")
                failed += 1
    print(f"\nSelf-test: {len(mutations) - failed} of {len(mutations)} broken copies caught")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings written beside the DEF")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--stage", choices=["global", "placed", "final"], default="global")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco expects the remap pins in the lower half of the east edge, in the ECO pin map's order")
    parser.add_argument("--part", choices=sorted(LANE_MASTERS), default="base",
                        help="ddr4800 expects 128x64 input buffers and reports utilization without a target")
    parser.add_argument("--verbose", action="store_true", help="list every problem found")
    parser.add_argument("--selftest", action="store_true", help="check that broken copies of the inputs fail")
    args = parser.parse_args()
    for path in (args.def_file, args.settings, args.chains):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    if args.selftest:
        return 0 if selftest(args) else 1
    failures = Checker(args).run()
    print(f"Floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} checks failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
