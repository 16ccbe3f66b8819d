#!/usr/bin/env python3
"""Connectivity and stubs of routed nets"""

import argparse
import json
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "eco"))

from held_route import Design, DefError, Technology, read_names, strip_comment, TOKEN  # noqa: E402

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# DEF orientations as linear maps of (x, y), before the shift that puts
# the turned outline's lower left corner on the placement point
ORIENT_MAPS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


# Cell and macro pins from the LEF files

class Library:
    def __init__(self, units):
        self.units = units
        self.macros = {}

    def read(self, path):
        words = []
        with open(path, encoding="latin-1") as lef_file:
            for line in lef_file:
                words += TOKEN.findall(strip_comment(line))
        position = 0
        while position < len(words):
            if words[position] == "PROPERTYDEFINITIONS":
                while not (words[position] == "END" and words[position + 1] == "PROPERTYDEFINITIONS"):
                    position += 1
                position += 2
            elif words[position] == "MACRO":
                position = self._macro(words, position + 1)
            else:
                position += 1

    def _macro(self, words, position):
        name = words[position]
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        position += 1
        while not (words[position] == "END" and words[position + 1] == name):
            word = words[position]
            if word == "SIZE":
                macro["size"] = (self._value(words[position + 1]), self._value(words[position + 3]))
                position += 5
            elif word == "ORIGIN":
                macro["origin"] = (self._value(words[position + 1]), self._value(words[position + 2]))
                position += 4
            elif word == "PIN":
                position = self._pin(words, position + 1, macro)
            elif word == "OBS":
                while words[position] != "END":
                    position += 1
                position += 1
            else:
                position += 1
        self.macros[name] = macro
        return position + 2

    def _pin(self, words, position, macro):
        name = words[position]
        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
        position += 1
        layer = None
        while not (words[position] == "END" and words[position + 1] == name):
            word = words[position]
            if word == "DIRECTION":
                pin["direction"] = words[position + 1]
                position += 2
            elif word == "USE":
                pin["use"] = words[position + 1]
                position += 2
            elif word == "LAYER":
                layer = words[position + 1]
                position += 2
            elif word == "RECT":
                if words[position + 1] == "MASK":
                    position += 2
                values = [self._value(value) for value in words[position + 1:position + 5]]
                pin["rects"].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                             max(values[0], values[2]), max(values[1], values[3]))))
                position += 5
            elif word in ("POLYGON", "VIA"):
                raise DefError(f"pin {name}: LEF {word} in a pin port is not handled")
            else:
                position += 1
        macro["pins"][name] = pin
        return position + 2

    def _value(self, text):
        return round(float(text) * self.units)


def transform_rect(rect, orient, shift):
    mapping = ORIENT_MAPS[orient]
    corners = [mapping(rect[0], rect[1]), mapping(rect[2], rect[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs) + shift[0], min(ys) + shift[1], max(xs) + shift[0], max(ys) + shift[1])


def placed_pin_rects(macro, pin, place, orient):
    """Pin shapes of a placed cell in DEF units."""
    width, height = macro["size"]
    origin = macro["origin"]
    outline = transform_rect((0, 0, width, height), orient, (0, 0))
    shift = (place[0] - outline[0], place[1] - outline[1])
    rects = []
    for layer, rect in macro["pins"][pin]["rects"]:
        moved = (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
        rects.append((layer, transform_rect(moved, orient, shift)))
    return rects


# Via shapes from the technology LEF and the DEF's VIAS section

def lef_via_shapes(path, units):
    shapes = {}
    words = []
    with open(path, encoding="latin-1") as lef_file:
        for line in lef_file:
            words += TOKEN.findall(strip_comment(line))
    position = 0
    while position < len(words):
        if words[position] == "VIA" and position + 1 < len(words) and words[position + 1] != "LAYER":
            name = words[position + 1]
            rects = []
            layer = None
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                if words[position] == "LAYER":
                    layer = words[position + 1]
                    position += 2
                elif words[position] == "RECT":
                    values = [round(float(value) * units) for value in words[position + 1:position + 5]]
                    rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3]))))
                    position += 5
                else:
                    position += 1
            shapes[name] = rects
        position += 1
    return shapes


def def_via_shapes(name, text):
    """Shapes of a DEF via, given by rectangles or by a via rule's cut array."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if "VIARULE" not in words:
        rects = []
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                if words[index + 2] == "+" and words[index + 3] == "MASK":
                    index += 3
                values = [int(value) for value in words[index + 3:index + 5] + words[index + 7:index + 9]]
                rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3]))))
        return rects

    def numbers(keyword, count, default=None):
        if keyword not in words:
            if default is None:
                raise DefError(f"via {name} has no {keyword}")
            return default
        index = words.index(keyword)
        return [int(value) for value in words[index + 1:index + 1 + count]]

    if "PATTERN" in words:
        raise DefError(f"via {name} uses a cut PATTERN, which is not handled")
    cut_width, cut_height = numbers("CUTSIZE", 2)
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    space_x, space_y = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2, [1, 1])
    origin = numbers("ORIGIN", 2, [0, 0])
    offset = numbers("OFFSET", 4, [0, 0, 0, 0])
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    left, low = -array_width // 2 + origin[0], -array_height // 2 + origin[1]
    rects = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_width + space_x)
            y = low + row * (cut_height + space_y)
            rects.append((cut, (x, y, x + cut_width, y + cut_height)))
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                               (top, enclosure[2:4], offset[2:4])):
        rects.append((layer, (left - enclose_x + shift_x, low - enclose_y + shift_y,
                              left + array_width + enclose_x + shift_x, low + array_height + enclose_y + shift_y)))
    return rects


# Layout: the DEF with the shapes of its components' pins and its ports

class Layout:
    def __init__(self, def_path, tech_lef, lefs):
        technology = Technology()
        technology.read(tech_lef)
        technology.check()
        self.technology = technology
        started = time.time()
        self.design = Design(def_path, technology)
        units = self.design.units
        self.library = Library(units)
        for path in lefs:
            self.library.read(path)
        self.lef_vias = lef_via_shapes(tech_lef, units)
        self.via_cache = {}
        self.components = None
        self.ports = None
        print(f"  read in {time.time() - started:.0f} s")

    def via(self, name):
        if name not in self.via_cache:
            if name in self.design.vias:
                rects = def_via_shapes(name, self.design.vias[name][1])
            elif name in self.lef_vias:
                rects = self.lef_vias[name]
            else:
                raise DefError(f"via {name} is defined neither in the DEF nor in the technology LEF")
            _, metals = self.design.via_layers(name)
            cut = [layer for layer, _ in rects if layer not in metals]
            self.via_cache[name] = (rects, metals, cut[0] if cut else None)
        return self.via_cache[name]

    def read_components(self, names):
        """Master, place and orientation of the named components."""
        text = self.design.text
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise DefError("the DEF has no COMPONENTS section")
        found = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(1), re.M):
            if match.group(1) not in names:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            if not place:
                raise DefError(f"component {match.group(1)} is not placed")
            found[match.group(1)] = (match.group(2), (int(place.group(1)), int(place.group(2))), place.group(3))
        return found

    def read_ports(self):
        """Shapes and direction of every port of the PINS section."""
        text = self.design.text
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
        ports = {}
        if not section:
            return ports
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
            words = match.group(2).replace("(", " ( ").replace(")", " ) ").split()
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            ports_of_pin = [[]]
            places = [None]
            index = 0
            while index < len(words):
                word = words[index]
                if word == "PORT":
                    if ports_of_pin[-1] or places[-1]:
                        ports_of_pin.append([])
                        places.append(None)
                    index += 1
                elif word == "LAYER":
                    layer = words[index + 1]
                    index += 2
                    while words[index] != "(":
                        index += 2
                    values = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
                    ports_of_pin[-1].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                     max(values[0], values[2]), max(values[1], values[3]))))
                    index += 8
                elif word in ("PLACED", "FIXED", "COVER"):
                    places[-1] = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
                    index += 6
                elif word in ("POLYGON", "VIA"):
                    raise DefError(f"port {match.group(1)}: {word} in a port is not handled")
                else:
                    index += 1
            rects = []
            for port_rects, place in zip(ports_of_pin, places):
                if port_rects and place is None:
                    raise DefError(f"port {match.group(1)} is not placed")
                for layer, rect in port_rects:
                    rects.append((layer, transform_rect(rect, place[1], place[0])))
            ports[match.group(1)] = (direction, rects)
        return ports


# Shapes of one net: wire segments, patches, vias and pins

class Element:
    def __init__(self, kind, rects, **details):
        self.kind = kind
        self.rects = rects
        self.__dict__.update(details)


def net_elements(layout, name):
    design = layout.design
    if name not in design.nets:
        raise DefError(f"net {name} is not in the NETS section")
    net = design.statement(name)
    elements = []

    # Pins of cells and ports
    for words in net.pins:
        instance, pin = words[1], words[2]
        if instance == "PIN":
            if pin not in layout.ports:
                raise DefError(f"net {name}: port {pin} is not in the PINS section")
            direction, rects = layout.ports[pin]
            elements.append(Element("pin", rects, label=f"port {pin}", driver=direction == "INPUT"))
            continue
        if instance not in layout.components:
            raise DefError(f"net {name}: component {instance} is not in the COMPONENTS section")
        master, place, orient = layout.components[instance]
        macro = layout.library.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            raise DefError(f"net {name}: {master} has no pin {pin} in the LEF files")
        rects = placed_pin_rects(macro, pin, place, orient)
        elements.append(Element("pin", rects, label=f"{instance}/{pin}", instance=instance, pin=pin,
                                driver=macro["pins"][pin]["direction"] == "OUTPUT"))

    # Regular wiring
    rule = net.rule()
    for words in net.wiring_words():
        walk_wiring(layout, net, words, rule, elements)
    return elements


def wire_width(layout, net, layer, rule):
    design = layout.design
    if rule is not None and layer in design.rules[rule]:
        width, extension = design.rules[rule][layer]
    else:
        width, extension = design.default_width(layer), None
    return width, width // 2 if extension is None else extension


def walk_wiring(layout, net, words, net_rule, elements):
    position = 2
    while position < len(words):
        layer = words[position]
        position += 1
        rule = net_rule
        while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
            if words[position] == "STYLE":
                raise DefError(f"{net.where()}: wire STYLE is not handled")
            if words[position] == "TAPER":
                rule = None
                position += 1
            else:
                rule = words[position + 1]
                position += 2
        current = None
        while position < len(words) and words[position] != "NEW":
            word = words[position]
            if word == "MASK":
                position += 2
            elif word == "(":
                point, position = read_point(net, words, position, current)
                if current is not None:
                    elements.append(segment(layout, net, layer, rule, current, point))
                current = point
            elif word == "RECT":
                x, y = current[0], current[1]
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
                elements.append(Element("patch", [(layer, (min(x + dx1, x + dx2), min(y + dy1, y + dy2),
                                                           max(x + dx1, x + dx2), max(y + dy1, y + dy2)))]))
                position += 7
            elif word == "VIRTUAL":
                point, position = read_point(net, words, position + 1, current)
                current = (point[0], point[1], None)
            elif word == "TAPER":
                rule = None
                position += 1
            else:
                if current is None:
                    raise DefError(f"{net.where()}: via {word} before any point")
                if position + 1 < len(words) and words[position + 1] in ORIENTS:
                    if words[position + 1] != "N":
                        raise DefError(f"{net.where()}: via {word} is turned, which is not handled")
                    position += 1
                rects, metals, cut = layout.via(word)
                placed = [(via_layer, (rect[0] + current[0], rect[1] + current[1], rect[2] + current[0],
                                       rect[3] + current[1])) for via_layer, rect in rects]
                elements.append(Element("via", placed, name=word, point=current[:2], metals=metals, cut=cut))
                if layer not in metals:
                    raise DefError(f"{net.where()}: via {word} does not touch layer {layer}")
                layer = metals[1] if metals[0] == layer else metals[0]
                current = (current[0], current[1], None)
                position += 1
        position += 1


def read_point(net, words, position, previous):
    close = words.index(")", position)
    values = words[position + 1:close]
    coordinates = []
    for index, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"{net.where()}: '*' in a first point")
            coordinates.append(previous[index])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), close + 1


def segment(layout, net, layer, rule, start, end):
    width, extension = wire_width(layout, net, layer, rule)
    half = width // 2
    start_extension = extension if start[2] is None else start[2]
    end_extension = extension if end[2] is None else end[2]
    (x1, y1, _), (x2, y2, _) = start, end
    if (x1, y1) == (x2, y2):
        rect = (x1 - half, y1 - half, x1 + half, y1 + half)
    elif y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        rect = (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
    elif x1 == x2:
        if y1 > y2:
            y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
        rect = (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
    else:
        raise DefError(f"{net.where()}: diagonal segment {(x1, y1)} to {(x2, y2)} is not handled")
    return Element("wire", [(layer, rect)], layer=layer, ends=((x1, y1), (x2, y2)))


# Geometric connectivity: shapes on one layer that overlap or share an
# edge are joined, and each via joins its two metal shapes. Shapes that
# meet only at a corner stay apart.

def touching(first, second):
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    return overlap_x >= 0 and overlap_y >= 0 and (overlap_x > 0 or overlap_y > 0)


class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def touching_pairs(elements, cut_layers):
    by_layer = {}
    for index, element in enumerate(elements):
        for layer, rect in element.rects:
            if layer not in cut_layers:
                by_layer.setdefault(layer, []).append((rect, index))
    pairs = set()
    for shapes in by_layer.values():
        shapes.sort()
        active = []
        for rect, index in shapes:
            active = [item for item in active if item[0][2] >= rect[0]]
            for other, other_index in active:
                if other_index != index and touching(rect, other):
                    pairs.add((min(index, other_index), max(index, other_index)))
            active.append((rect, index))
    return pairs


def bounding_box(elements, members):
    rects = [rect for index in members for _, rect in elements[index].rects]
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def um(value, units):
    return f"{value / units:.3f}"


# Stubs: a graph of points on each layer, with wire pieces between them
# and vias across layers. Points that no pin holds are pruned while they
# end a branch, and what is pruned leads to no pin.

def stub_graph(elements, pins):
    nodes = {}
    terminals = set()
    edges = []

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
        return nodes[key]

    wires = [element for element in elements if element.kind == "wire"]
    vias = [element for element in elements if element.kind == "via"]
    points_by_layer = {}
    for wire in wires:
        for end in wire.ends:
            points_by_layer.setdefault(wire.layer, set()).add(end)
    for via in vias:
        for metal in via.metals:
            points_by_layer.setdefault(metal, set()).add(via.point)
        edges.append(("via", via.cut, node((via.metals[0],) + via.point), node((via.metals[1],) + via.point), 0))

    # Pins hold the via points over them, and the wire that runs onto them
    for pin in pins:
        for pin_layer, pin_rect in pin.rects:
            for via in vias:
                for via_layer, via_rect in via.rects:
                    if via_layer == pin_layer and touching(via_rect, pin_rect):
                        terminals.add(node((pin_layer,) + via.point))
            for wire in wires:
                wire_rect = wire.rects[0][1]
                if wire.layer != pin_layer or not touching(wire_rect, pin_rect):
                    continue
                overlap = (max(wire_rect[0], pin_rect[0]), max(wire_rect[1], pin_rect[1]),
                           min(wire_rect[2], pin_rect[2]), min(wire_rect[3], pin_rect[3]))
                for corner in ((overlap[0], overlap[1]), (overlap[2], overlap[3])):
                    point = project(wire, corner)
                    points_by_layer[wire.layer].add(point)
                    terminals.add(node((wire.layer,) + point))

    # Split each wire at every point that lies on it, and tie a point off
    # its centre line to the centre line
    for wire in wires:
        rect = wire.rects[0][1]
        stops = set(wire.ends)
        for point in points_by_layer.get(wire.layer, ()):
            if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]:
                on_line = project(wire, point)
                stops.add(on_line)
                if on_line != point:
                    edges.append(("link", wire.layer, node((wire.layer,) + on_line), node((wire.layer,) + point), 0))
        ordered = sorted(stops)
        for first, second in zip(ordered, ordered[1:]):
            length = abs(second[0] - first[0]) + abs(second[1] - first[1])
            edges.append(("wire", wire.layer, node((wire.layer,) + first), node((wire.layer,) + second), length))
    return nodes, terminals, edges


def project(wire, point):
    (x1, y1), (x2, y2) = wire.ends
    if y1 == y2:
        return (min(max(point[0], min(x1, x2)), max(x1, x2)), y1)
    return (x1, min(max(point[1], min(y1, y2)), max(y1, y2)))


def prune(nodes, terminals, edges):
    """Return the indices of the edges that lead to no terminal."""
    incident = {index: [] for index in range(len(nodes))}
    for index, (_, _, first, second, _) in enumerate(edges):
        incident[first].append(index)
        incident[second].append(index)
    removed = set()
    degree = {key: len(value) for key, value in incident.items()}
    queue = [key for key, count in degree.items() if count <= 1 and key not in terminals]
    while queue:
        key = queue.pop()
        for index in incident[key]:
            if index in removed:
                continue
            removed.add(index)
            _, _, first, second, _ = edges[index]
            other = second if first == key else first
            degree[key] -= 1
            degree[other] -= 1
            if degree[other] <= 1 and other not in terminals:
                queue.append(other)
    return removed


def branches(edges, removed, kept_nodes):
    """Group the pruned edges into branches, each hanging from one kept point or from none."""
    groups = Groups(len(edges))
    at_node = {}
    for index in removed:
        _, _, first, second, _ = edges[index]
        for key in (first, second):
            if key in kept_nodes:
                continue
            if key in at_node:
                groups.join(at_node[key], index)
            else:
                at_node[key] = index
    found = {}
    for index in removed:
        kind, layer, _, _, value = edges[index]
        branch = found.setdefault(groups.find(index), {"length": {}, "vias": 0})
        if kind == "wire":
            branch["length"][layer] = branch["length"].get(layer, 0) + value
        elif kind == "via":
            branch["vias"] += 1
    return list(found.values())


# One net's result

def check_net(layout, name, min_stub):
    units = layout.design.units
    elements = net_elements(layout, name)
    pins = [element for element in elements if element.kind == "pin"]
    wiring = [index for index, element in enumerate(elements) if element.kind != "pin"]
    cut_layers = {element.cut for element in elements if element.kind == "via"}
    groups = Groups(len(elements))
    for first, second in touching_pairs(elements, cut_layers):
        groups.join(first, second)
    result = {"name": name, "pins": len(pins), "problems": [], "notes": []}

    # Trace from the driver
    drivers = [index for index, element in enumerate(elements) if element.kind == "pin" and element.driver]
    if not drivers:
        result["problems"].append("no driver (no LEF OUTPUT pin and no input port)")
    else:
        if len(drivers) > 1:
            result["notes"].append(f"{len(drivers)} drivers, traced from {elements[drivers[0]].label}")
        root = groups.find(drivers[0])
        if len(pins) > 1 and not wiring:
            result["problems"].append("no wiring")
        for index, element in enumerate(elements):
            if element.kind == "pin" and groups.find(index) != root:
                result["problems"].append(f"pin {element.label} not reached from {elements[drivers[0]].label}")
        pieces = {}
        for index in wiring:
            group = groups.find(index)
            if group != root:
                pieces.setdefault(group, []).append(index)
        for members in sorted(pieces.values(), key=lambda items: bounding_box(elements, items)):
            layers = sorted({layer for index in members for layer, _ in elements[index].rects},
                            key=lambda layer: layout.technology.order.index(layer)
                            if layer in layout.technology.order else 99)
            box = bounding_box(elements, members)
            result["problems"].append(
                f"floating piece of {len(members)} shapes on {' '.join(layers)}, box ({um(box[0], units)}, "
                f"{um(box[1], units)}) to ({um(box[2], units)}, {um(box[3], units)}) um")

    # Wire length and stubs
    nodes, terminals, edges = stub_graph(elements, pins)
    removed = prune(nodes, terminals, edges)
    kept_nodes = set()
    for index, (_, _, first, second, _) in enumerate(edges):
        if index not in removed:
            kept_nodes.update((first, second))
    length = {}
    for kind, layer, _, _, value in edges:
        if kind == "wire":
            length[layer] = length.get(layer, 0) + value
    stub_length = {}
    stubs = 0
    stub_vias = 0
    short_ends = 0
    for branch in branches(edges, removed, kept_nodes):
        if not branch["vias"] and sum(branch["length"].values()) < min_stub * units:
            short_ends += 1
            continue
        stubs += 1
        stub_vias += branch["vias"]
        for layer, value in branch["length"].items():
            stub_length[layer] = stub_length.get(layer, 0) + value
    result.update(length=length, stub_length=stub_length, stub_vias=stub_vias, stub_branches=stubs,
                  short_ends=short_ends)
    return result


def read_capacitance(path):
    """Capacitance per um of each routing layer, from the platform's RC settings."""
    values = {}
    with open(path) as rc_file:
        for line in rc_file:
            found = re.match(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+(\S+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    if not values:
        raise DefError(f"{path} sets no layer capacitance")
    return values


def clock_frequency(design_path):
    with open(design_path) as design_file:
        clocks = json.load(design_file)["clocks"]
    for clock in clocks:
        if clock["port"] == "clk":
            return 1.0 / float(clock["period_ns"])
    raise DefError(f"{design_path} has no clock on port clk")


# Report

def check(args, def_path, quiet=False):
    """Return (failed net names, results); raise DefError when the check can't run."""
    names = read_names(args.nets)
    with open(args.settings) as settings_file:
        settings = json.load(settings_file)
    tech_lef = settings["TECH_LEF"]
    lefs = [settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    capacitance = read_capacitance(args.rc)
    frequency = clock_frequency(args.design)

    layout = Layout(def_path, tech_lef, lefs)
    missing = [name for name in names if name not in layout.design.nets]
    if missing:
        raise DefError(f"{len(missing)} listed nets are not in {def_path}, first {missing[0]}")
    members = set()
    for name in names:
        for words in layout.design.statement(name).pins:
            if words[1] != "PIN":
                members.add(words[1])
    layout.components = layout.read_components(members)
    layout.ports = layout.read_ports()
    units = layout.design.units

    results = [check_net(layout, name, args.min_stub_um) for name in names]
    failed = [result["name"] for result in results if result["problems"]]
    if quiet:
        return failed, results

    order = [layer for layer in layout.technology.order if layout.technology.routing(layer)]
    print(f"\nConnectivity of {len(names)} nets of {args.nets} in {def_path}")
    print(f"{'net':32} {'pins':>4} {'result':6} {'wire um':>9} {'stubs':>5} {'stub um':>8} {'stub vias':>9}"
          f" {'stub fF':>8} {'stub uW':>8}  stub um by layer")
    totals = {"stub_length": {}, "stubs": 0, "short_ends": 0, "vias": 0, "wire": 0}
    toggle_energy = 0.5 * args.toggle_rate * args.supply ** 2 * frequency * 1e9
    for result in results:
        stub_um = {layer: value / units for layer, value in result["stub_length"].items()}
        stub_ff = sum(value * capacitance.get(layer, 0.0) for layer, value in stub_um.items())
        wire_um = sum(result["length"].values()) / units
        by_layer = " ".join(f"{layer} {stub_um[layer]:.2f}" for layer in order if stub_um.get(layer))
        print(f"{result['name']:32} {result['pins']:>4} {'FAIL' if result['problems'] else 'pass':6} {wire_um:>9.2f} "
              f"{result['stub_branches']:>5} {sum(stub_um.values()):>8.2f} {result['stub_vias']:>9} {stub_ff:>8.3f} "
              f"{stub_ff * 1e-15 * toggle_energy * 1e6:>8.4f}  {by_layer}")
        for problem in result["problems"]:
            print(f"    FAIL {result['name']}: {problem}")
        for note in result["notes"]:
            print(f"    note {result['name']}: {note}")
        for layer, value in stub_um.items():
            totals["stub_length"][layer] = totals["stub_length"].get(layer, 0.0) + value
        totals["stubs"] += result["stub_branches"]
        totals["short_ends"] += result["short_ends"]
        totals["vias"] += result["stub_vias"]
        totals["wire"] += wire_um

    stub_um = totals["stub_length"]
    stub_ff = sum(value * capacitance.get(layer, 0.0) for layer, value in stub_um.items())
    power_uw = stub_ff * 1e-15 * toggle_energy * 1e6
    print(f"\nStubs of the {len(names)} nets: {totals['stubs']} branches, {sum(stub_um.values()):.2f} um of wire, "
          f"{totals['vias']} vias")
    print(f"{'layer':6} {'stub um':>8} {'fF/um':>8} {'fF':>8}")
    for layer in order:
        if stub_um.get(layer):
            print(f"{layer:6} {stub_um[layer]:>8.2f} {capacitance.get(layer, 0.0):>8.5f} "
                  f"{stub_um[layer] * capacitance.get(layer, 0.0):>8.3f}")
    print(f"{'total':6} {sum(stub_um.values()):>8.2f} {'':>8} {stub_ff:>8.3f}")
    if totals["short_ends"]:
        print(f"Not counted as stubs: {totals['short_ends']} dead wire ends without a via and shorter than "
              f"{args.min_stub_um} um")
    print(f"Capacitance per um from {args.rc} (set_layer_rc, fF/um): "
          + ", ".join(f"{layer} {capacitance[layer]:g}" for layer in order if layer in capacitance))
    print(f"Switching power of the stubs: P = 0.5 * a * C * V^2 * f = 0.5 * {args.toggle_rate:g} * {stub_ff:.3f} fF * "
          f"({args.supply:g} V)^2 * {frequency:g} GHz = {power_uw:.4f} uW")
    print(f"  a is the toggles per clk cycle of every listed net (the timer's default activity, an assumption),")
    print(f"  V the kit's nominal supply, f the clk frequency of {args.design}. Wire capacitance only: vias,")
    print(f"  coupling and the pins' own capacitance are left out, and lengths follow the wire centre lines.")
    print(f"Wire of the {len(names)} nets: {totals['wire']:.2f} um")
    return failed, results


def run_check(args, def_path):
    try:
        failed, _ = check(args, def_path)
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"net_connectivity: FAIL, the check can't run: {error}")
        return 2
    if failed:
        print(f"net_connectivity: FAIL, {len(failed)} nets have a floating piece or an unreached pin: "
              f"{' '.join(failed)}")
        return 1
    print("net_connectivity: PASS, every shape and pin of every listed net is reached from its driver")
    return 0


# Self-test: copies of the DEF with one via of a listed net removed, and
# with one load pin cut off as the ECO cuts a net

def via_statement(statement, via, point):
    pattern = rf"\n\s*NEW \S+ \( {point[0]} {point[1]} \) {re.escape(via)}(?=\s*\n|\s+;)"
    return re.search(pattern, statement)


def load_layout(args, def_path):
    with open(args.settings) as settings_file:
        settings = json.load(settings_file)
    layout = Layout(def_path, settings["TECH_LEF"], [settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split())
    layout.ports = layout.read_ports()
    return layout


def broken_copies(layout, names):
    """Yield (title, expected failure, DEF text, net, what was changed) for each self-test case."""
    design = layout.design
    text = design.text
    ordered = sorted(names, key=lambda name: -len(design.statement(name).pins))
    members = {words[1] for name in ordered[:1] for words in design.statement(name).pins if words[1] != "PIN"}
    layout.components = layout.read_components(members)
    net = ordered[0]
    start, end = design.nets[net]
    statement = text[start:end]
    elements = net_elements(layout, net)
    vias = [element for element in elements if element.kind == "via"]
    loads = [element for element in elements if element.kind == "pin" and not element.driver
             and hasattr(element, "instance")]

    # A via between two wiring layers
    middle = None
    for via in vias:
        found = via_statement(statement, via.name, via.point)
        if via.cut in ("V2", "V3") and found:
            middle = (via, found)
            break
    if middle:
        via, found = middle
        yield ("a via between two wiring layers removed", True,
               text[:start + found.start()] + text[start + found.end():], net,
               f"{via.name} at ({via.point[0]}, {via.point[1]})")
    else:
        yield ("a via between two wiring layers removed", True, None, net, "no V2 or V3 via to remove")

    # The V1 via on a load pin, then the same pin cut off with it
    landing = None
    for via in vias:
        found = via_statement(statement, via.name, via.point)
        if via.cut != "V1" or not found:
            continue
        for load in loads:
            if any(layer == via_layer and touching(rect, via_rect) for layer, rect in load.rects
                   for via_layer, via_rect in via.rects):
                landing = (via, found, load)
                break
        if landing:
            break
    if not landing:
        yield ("the V1 via on a load pin removed", True, None, net, "no V1 via on a load pin")
        return
    via, found, load = landing
    cut = text[:start + found.start()] + text[start + found.end():]
    yield ("the V1 via on a load pin removed", True, cut, net,
           f"{via.name} at ({via.point[0]}, {via.point[1]}) on {load.label}")
    member = re.search(rf"\(\s*{re.escape(load.instance)}\s+{re.escape(load.pin)}\s*\)", statement)
    yield ("a load pin cut off with its V1 via, as the ECO cuts a net", False,
           cut[:start + member.start()] + cut[start + member.end():], net, f"{load.label} and the via under it")


def selftest(args):
    os.makedirs(args.work, exist_ok=True)
    print(f"Self-test: the unchanged DEF {args.def_file} first")
    code = run_check(args, args.def_file)
    if code != 0:
        print("net_connectivity: SELFTEST FAIL, the unchanged DEF does not pass")
        return 1
    names = read_names(args.nets)
    try:
        layout = load_layout(args, args.def_file)
        cases = list(broken_copies(layout, names))
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"net_connectivity: SELFTEST FAIL, the broken copies can't be made: {error}")
        return 1
    failures = 0
    path = os.path.join(args.work, "broken.def")
    for title, should_fail, text, net, change in cases:
        expected = f"{net} to fail" if should_fail else f"{net} to pass with a stub"
        print(f"\nSelf-test: {title} ({change}), expecting {expected}")
        if text is None:
            print(f"SELFTEST FAIL {title}: the broken copy can't be made")
            failures += 1
            continue
        with open(path, "w", encoding="latin-1", newline="") as def_file:
            def_file.write(text)
        try:
            failed, results = check(args, path, quiet=True)
        except (DefError, OSError, KeyError, ValueError, IndexError) as error:
            print(f"SELFTEST FAIL {title}: the check can't run on the copy ({error})")
            failures += 1
            continue
        for result in results:
            for problem in result["problems"]:
                print(f"  FAIL {result['name']}: {problem}")
        result = next(result for result in results if result["name"] == net)
        stub_um = sum(result["stub_length"].values()) / layout.design.units
        print(f"  {net}: {result['stub_branches']} stubs, {stub_um:.3f} um, {result['stub_vias']} vias")
        if should_fail and net not in failed:
            print(f"SELFTEST FAIL {title}: the check passes net {net}")
            failures += 1
        elif not should_fail and (failed or not result["stub_branches"]):
            print(f"SELFTEST FAIL {title}: expected a pass with a stub on {net}")
            failures += 1
        else:
            print(f"SELFTEST pass {title}")
    if os.path.exists(path):
        os.remove(path)
    if failures:
        print(f"net_connectivity: SELFTEST FAIL, {failures} of {len(cases)} cases went wrong")
        return 1
    print(f"net_connectivity: SELFTEST PASS, {len(cases)} of {len(cases)} cases as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--nets", required=True, help="file listing the nets to check, one a line")
    parser.add_argument("--settings", required=True, help="flow settings (JSON) with TECH_LEF, SC_LEF and ADDITIONAL_LEFS")
    parser.add_argument("--rc", required=True, help="the platform's RC settings (setRC.tcl)")
    parser.add_argument("--design", required=True, help="design description with the clk period")
    parser.add_argument("--toggle-rate", type=float, default=0.1, help="toggles per clk cycle of each net")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--min-stub-um", type=float, default=0.1,
                        help="a dead end without a via and shorter than this is a wire end, not a stub")
    parser.add_argument("--selftest", action="store_true", help="run on broken copies of the DEF")
    parser.add_argument("--work", default="net_connectivity", help="folder for the self-test's copies")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    return run_check(args, args.def_file)


if __name__ == "__main__":
    sys.exit(main())
