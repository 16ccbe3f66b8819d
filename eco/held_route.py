#!/usr/bin/env python3
"""Held routing of a metal-only ECO"""

import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}

# Options that a held net keeps or drops as a special net; any other is
# refused. A held net's NONDEFAULTRULE is dropped because special nets
# have none, so new wires keep only the layer's own spacing to it.
KEPT_OPTIONS = {"USE", "SOURCE", "WEIGHT", "FIXEDBUMP", "ORIGINAL", "PATTERN"}
DROPPED_OPTIONS = {"XTALK", "ESTCAP", "FREQUENCY", "PROPERTY", "NONDEFAULTRULE"}
SPECIAL_OPTIONS = KEPT_OPTIONS | {"VOLTAGE", "WIDTH", "SPACING", "ESTCAP", "FREQUENCY", "PROPERTY", "STYLE"}

TOKEN = re.compile(r'"[^"]*"|\S+')
STATEMENT_END = re.compile(r"(?<=\s);(?=\s|\Z)")
RULE_VALUES = ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT", "WIREEXTENSION")


class DefError(Exception):
    pass


def tokens_of(text):
    if '"' in text:
        return TOKEN.findall(text)
    return text.split()


# Technology LEF: routing and cut layers, wire widths, via layers

class Technology:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}

    def read(self, path):
        words = []
        with open(path, encoding="latin-1") as lef_file:
            for line in lef_file:
                words += TOKEN.findall(strip_comment(line))
        position = 0
        while position < len(words):
            word = words[position]
            if word == "LAYER":
                position = self._layer(words, position + 1)
            elif word == "VIA":
                position = self._via(words, position + 1)
            elif word in ("MACRO", "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS",
                          "SPACING", "ARRAY", "BEGINEXT"):
                name = words[position + 1] if word not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else word
                position = skip_block(words, position + 1, name, path)
            elif word == "END" and words[position + 1] == "LIBRARY":
                break
            else:
                position = words.index(";", position) + 1

    def _layer(self, words, position):
        name = words[position]
        layer = self.layers.setdefault(name, {"type": None, "width": None, "wire_extension": None})
        if name not in self.order:
            self.order.append(name)
        position += 1
        while not (words[position] == "END" and words[position + 1] == name):
            end = words.index(";", position)
            statement = words[position:end]
            if statement[0] == "TYPE":
                layer["type"] = statement[1]
            elif statement[0] == "WIDTH" and len(statement) == 2:
                layer["width"] = float(statement[1])
            elif statement[0] == "WIREEXTENSION":
                layer["wire_extension"] = float(statement[1])
            position = end + 1
        return position + 2

    def _via(self, words, position):
        name = words[position]
        layers = []
        position += 1
        if words[position].upper() in ("DEFAULT", "GENERATED"):
            position += 1
        while not (words[position] == "END" and words[position + 1] == name):
            end = words.index(";", position)
            statement = words[position:end]
            if statement[0] == "LAYER":
                layers.append(statement[1])
            elif statement[0] == "LAYERS":
                layers += statement[1:4]
            position = end + 1
        self.vias[name] = layers
        return position + 2

    def routing(self, layer):
        return self.layers.get(layer, {}).get("type") == "ROUTING"

    def check(self):
        if not any(self.routing(name) for name in self.layers):
            raise DefError("the LEF files define no routing layer")
        for name, layer in self.layers.items():
            if layer["type"] == "ROUTING" and layer["wire_extension"] is not None:
                raise DefError(f"layer {name} has a LEF WIREEXTENSION, whose meaning at vias is not handled")


def strip_comment(line):
    quoted = False
    for index, character in enumerate(line):
        if character == '"':
            quoted = not quoted
        elif character == "#" and not quoted:
            return line[:index]
    return line


def skip_block(words, position, name, path):
    while position + 1 < len(words):
        if words[position] == "END" and words[position + 1] == name:
            return position + 2
        position += 1
    raise DefError(f"{path}: block {name} has no END")


# DEF sections, vias and rules

class Design:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        print(f"Reading {path}")
        with open(path, encoding="latin-1", newline="") as def_file:
            self.text = def_file.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", self.text, re.M)
        if not units:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))
        self.sections = {}
        for name in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
            heads = list(re.finditer(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", self.text, re.M))
            ends = list(re.finditer(rf"^[ \t]*END[ \t]+{name}\b", self.text, re.M))
            if len(heads) > 1 or len(heads) != len(ends):
                raise DefError(f"{path}: {name} section is not well formed")
            if heads:
                self.sections[name] = (heads[0].start(), heads[0].end(), ends[0].start(), int(heads[0].group(1)))
        if "NETS" not in self.sections:
            raise DefError(f"{path}: no NETS section")
        self.vias = self._read_vias()
        self.rules = self._read_rules()
        self.nets = self._statements("NETS")
        self.special_nets = self._statements("SPECIALNETS")
        print(f"  {len(self.nets)} nets, {len(self.special_nets)} special nets, {len(self.vias)} vias")

    def body(self, name):
        if name not in self.sections:
            return 0, ""
        start, body_start, end, _ = self.sections[name]
        return body_start, self.text[body_start:end]

    def _statements(self, name):
        offset, body = self.body(name)
        statements = {}
        if name not in self.sections:
            return statements
        if '"' in body:
            ends = [match.start() for match in TOKEN.finditer(body) if match.group() == ";"]
        else:
            ends = [match.start() for match in STATEMENT_END.finditer(body)]
        start = 0
        for end in ends:
            words = body[start:end].split(None, 2)
            if len(words) < 2 or words[0] != "-":
                raise DefError(f"{self.path}: {name} statement at offset {offset + start} does not start with '- name'")
            if words[1] in statements:
                raise DefError(f"{self.path}: net {words[1]} appears twice in {name}")
            statements[words[1]] = (offset + body.index("-", start), offset + end + 1)
            start = end + 1
        if body[start:].strip():
            raise DefError(f"{self.path}: {name} ends without ';'")
        declared = self.sections[name][3]
        if declared != len(statements):
            raise DefError(f"{self.path}: {name} declares {declared} nets and holds {len(statements)}")
        return statements

    def _read_vias(self):
        _, body = self.body("VIAS")
        vias = {}
        for text in re.findall(r"-\s.*?(?<=\s);", body, re.S):
            words = tokens_of(text)
            name = words[1]
            layers = []
            if "LAYERS" in words:
                index = words.index("LAYERS")
                layers = words[index + 1:index + 4]
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and words[index + 1] not in layers:
                    layers.append(words[index + 1])
            if "PATTERN" in words or "POLYGON" in words:
                raise DefError(f"{self.path}: via {name} uses PATTERN or POLYGON, which are not handled")
            vias[name] = (layers, " ".join(words))
        return vias

    def _read_rules(self):
        _, body = self.body("NONDEFAULTRULES")
        rules = {}
        for text in re.findall(r"-\s.*?(?<=\s);", body, re.S):
            words = tokens_of(text)
            layers = {}
            for index, word in enumerate(words):
                if word != "LAYER":
                    continue
                layer = words[index + 1]
                options = {}
                position = index + 2
                while position < len(words) and words[position] in RULE_VALUES:
                    options[words[position]] = int(words[position + 1])
                    position += 2
                if "WIDTH" not in options:
                    raise DefError(f"{self.path}: rule {words[1]} gives layer {layer} no WIDTH")
                extension = options.get("WIREEXT", options.get("WIREEXTENSION"))
                layers[layer] = (options["WIDTH"], extension)
            rules[words[1]] = layers
        return rules

    def via_layers(self, name):
        if name in self.vias:
            layers = self.vias[name][0]
        elif name in self.technology.vias:
            layers = self.technology.vias[name]
        else:
            raise DefError(f"{self.path}: via {name} is defined neither in the DEF nor in the LEF")
        metals = [layer for layer in layers if self.technology.routing(layer)]
        if len(metals) != 2:
            raise DefError(f"{self.path}: via {name} does not join two routing layers")
        return layers, metals

    def default_width(self, layer):
        width = self.technology.layers.get(layer, {}).get("width")
        if width is None or not self.technology.routing(layer):
            raise DefError(f"{self.path}: layer {layer} is no routing layer with a WIDTH in the LEF")
        return round(width * self.units)

    def statement(self, name, special=False):
        table = self.special_nets if special else self.nets
        start, end = table[name]
        return Net(self, self.text[start:end], special)


# One net statement, split into its name, pins, options and wiring

class Net:
    def __init__(self, design, text, special):
        self.design = design
        self.special = special
        self.words = tokens_of(text)
        if self.words[-1] != ";":
            raise DefError(f"net statement does not end with ';': {text[:80]}")
        self.name = self.words[1]
        self.pins = []
        self.options = []
        self.wiring = []
        self._split()

    def where(self):
        return f"{self.design.path}: net {self.name}"

    def _split(self):
        words = self.words
        position = 2
        while words[position] not in ("+", ";"):
            if words[position] == "MUSTJOIN":
                raise DefError(f"{self.where()}: MUSTJOIN is not handled")
            if words[position] != "(":
                raise DefError(f"{self.where()}: unexpected '{words[position]}' among the pins")
            close = words.index(")", position)
            self.pins.append(words[position:close + 1])
            position = close + 1
        while words[position] != ";":
            if words[position] != "+":
                raise DefError(f"{self.where()}: unexpected '{words[position]}'")
            keyword = words[position + 1]
            end = position + 2
            statuses = SPECIAL_STATUS if self.special else WIRE_STATUS
            if keyword in statuses or (self.special and keyword in ("RECT", "POLYGON", "VIA", "SHAPE", "MASK")):
                end = self._wiring_end(position)
                self.wiring.append((position, end))
            else:
                allowed = SPECIAL_OPTIONS if self.special else KEPT_OPTIONS | DROPPED_OPTIONS
                if keyword not in allowed:
                    raise DefError(f"{self.where()}: option + {keyword} is not handled")
                while words[end] not in ("+", ";"):
                    end += 1
                self.options.append((keyword, words[position:end]))
            position = end

    # A special path holds '+ SHAPE' and '+ STYLE' before its first point,
    # and a special shape '+ SHAPE' and '+ MASK' before its '+ RECT'
    def _wiring_end(self, position):
        words = self.words
        end = position + 2
        if self.special and words[position + 1] == "SHIELD":
            end += 1
        path_points = False
        any_points = False
        while True:
            word = words[end]
            if word == ";":
                return end
            if word == "(":
                path_points = any_points = True
            elif word == "NEW":
                path_points = False
            elif word == "+":
                following = words[end + 1]
                inside_path = following in ("SHAPE", "STYLE") and not path_points
                inside_shape = following in ("SHAPE", "MASK", "RECT", "POLYGON", "VIA") and not any_points
                if not self.special or not (inside_path or inside_shape):
                    return end
                end += 1
            end += 1

    def rule(self):
        for keyword, words in self.options:
            if keyword == "NONDEFAULTRULE":
                name = words[2]
                if name not in self.design.rules:
                    raise DefError(f"{self.where()}: rule {name} is not in NONDEFAULTRULES")
                return name
        return None

    def wiring_words(self):
        return [self.words[start:end] for start, end in self.wiring]

    def shapes(self):
        shapes = Shapes()
        for words in self.wiring_words():
            if self.special:
                self._special_shapes(words, shapes)
            else:
                self._regular_shapes(words, shapes)
        return shapes

    # Regular wiring: width and extension from the layer, the net's rule, TAPER or TAPERRULE
    def _regular_shapes(self, words, shapes):
        design = self.design
        net_rule = self.rule()
        position = 2
        while position < len(words):
            layer = words[position]
            position += 1
            rule = net_rule
            while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
                if words[position] == "STYLE":
                    raise DefError(f"{self.where()}: wire STYLE is not handled")
                if words[position] == "TAPER":
                    rule = None
                    position += 1
                else:
                    rule = words[position + 1]
                    if rule not in design.rules:
                        raise DefError(f"{self.where()}: TAPERRULE {rule} is not in NONDEFAULTRULES")
                    position += 2
            current = None
            mask = 0
            while position < len(words) and words[position] != "NEW":
                word = words[position]
                if word == "MASK":
                    mask = words[position + 1]
                    position += 2
                    continue
                if word == "(":
                    point, position = self._point(words, position, current)
                    if current is not None:
                        width, extension = self._width(layer, rule)
                        shapes.add_rect(layer, mask, self._segment(current, point, width, extension))
                    current = point
                elif word == "RECT":
                    if current is None or words[position + 1] != "(" or words[position + 6] != ")":
                        raise DefError(f"{self.where()}: RECT without a point before it or four values")
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
                    x, y = current[0], current[1]
                    shapes.add_rect(layer, mask, (min(x + dx1, x + dx2), min(y + dy1, y + dy2),
                                                  max(x + dx1, x + dx2), max(y + dy1, y + dy2)))
                    position += 7
                elif word == "VIRTUAL":
                    point, position = self._point(words, position + 1, current)
                    current = (point[0], point[1], None)
                elif word == "TAPER":
                    rule = None
                    position += 1
                elif word in ORIENTS:
                    raise DefError(f"{self.where()}: orientation {word} without a via")
                else:
                    if current is None:
                        raise DefError(f"{self.where()}: via {word} before any point")
                    orient = "N"
                    if position + 1 < len(words) and words[position + 1] in ORIENTS:
                        orient = words[position + 1]
                        position += 1
                    if orient != "N":
                        raise DefError(f"{self.where()}: via {word} is turned ({orient}), which is not handled")
                    layer = self._via(word, current, mask, layer, shapes)
                    current = (current[0], current[1], None)
                    position += 1
                mask = 0
            position += 1

    # Special wiring: given width, no extension unless a point gives one
    def _special_shapes(self, words, shapes):
        position = 0
        mask = 0
        while position < len(words) and words[position] == "+":
            keyword = words[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                position += 2
            elif keyword == "SHIELD":
                position += 3
            elif keyword == "SHAPE":
                position += 3
            elif keyword == "MASK":
                mask = words[position + 2]
                position += 3
            elif keyword == "RECT":
                layer = words[position + 2]
                first, after = self._point(words, position + 3, None)
                second, after = self._point(words, after, first)
                shapes.add_rect(layer, mask, (min(first[0], second[0]), min(first[1], second[1]),
                                              max(first[0], second[0]), max(first[1], second[1])))
                return
            elif keyword == "VIA":
                name = words[position + 2]
                position += 3
                if position < len(words) and words[position] in ORIENTS:
                    if words[position] != "N":
                        raise DefError(f"{self.where()}: via {name} is turned, which is not handled")
                    position += 1
                previous = None
                while position < len(words) and words[position] == "(":
                    point, position = self._point(words, position, previous)
                    shapes.add_via(name, point[0], point[1], mask)
                    previous = point
                return
            else:
                raise DefError(f"{self.where()}: special wiring + {keyword} is not handled")
        while position < len(words):
            layer = words[position]
            width = int(words[position + 1])
            if width % 2:
                raise DefError(f"{self.where()}: odd special wire width {width}")
            position += 2
            while position < len(words) and words[position] == "+":
                if words[position + 1] == "STYLE":
                    raise DefError(f"{self.where()}: wire STYLE is not handled")
                if words[position + 1] != "SHAPE":
                    raise DefError(f"{self.where()}: + {words[position + 1]} inside a special path")
                position += 3
            current = None
            mask = 0
            while position < len(words) and words[position] != "NEW":
                word = words[position]
                if word == "MASK":
                    mask = words[position + 1]
                    position += 2
                    continue
                if word == "(":
                    point, position = self._point(words, position, current)
                    if current is not None:
                        extension = (current[2] or 0, point[2] or 0)
                        if point[:2] == current[:2]:
                            raise DefError(f"{self.where()}: zero-length special segment at {point[:2]}")
                        shapes.add_rect(layer, mask, self._segment(current, point, width, extension))
                    current = point
                elif word in ORIENTS:
                    raise DefError(f"{self.where()}: orientation {word} in a special path is not handled")
                else:
                    if current is None:
                        raise DefError(f"{self.where()}: via {word} before any point")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if position + 1 < len(words) and words[position + 1] == "DO":
                        columns, rows = int(words[position + 2]), int(words[position + 4])
                        step_x, step_y = int(words[position + 6]), int(words[position + 7])
                        position += 7
                    for column in range(columns):
                        for row in range(rows):
                            point = (current[0] + column * step_x, current[1] + row * step_y, None)
                            self._via(word, point, mask, None, shapes)
                    layer = self._via_exit(word, layer)
                    current = (current[0], current[1], None)
                    position += 1
                mask = 0
            position += 1

    def _point(self, words, position, previous):
        if words[position] != "(":
            raise DefError(f"{self.where()}: expected '(' but found '{words[position]}'")
        close = words.index(")", position)
        values = words[position + 1:close]
        if len(values) not in (2, 3):
            raise DefError(f"{self.where()}: point ( {' '.join(values)} ) is not handled")
        coordinates = []
        for index, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise DefError(f"{self.where()}: '*' in a first point")
                coordinates.append(previous[index])
            else:
                coordinates.append(int(value))
        extension = int(values[2]) if len(values) == 3 else None
        return (coordinates[0], coordinates[1], extension), close + 1

    # Refuse a rule's WIREEXT, which the DEF reference applies at vias and
    # the router's reader ignores, so the two would give different wires
    def _width(self, layer, rule):
        if rule is not None and layer in self.design.rules[rule]:
            width, extension = self.design.rules[rule][layer]
        else:
            width, extension = self.design.default_width(layer), None
        if width % 2:
            raise DefError(f"{self.where()}: odd wire width {width} on {layer}")
        if extension is not None and extension != width // 2:
            raise DefError(f"{self.where()}: rule {rule} gives {layer} a wire extension, which is not handled")
        return width, width // 2

    def _segment(self, start, end, width, extension):
        if isinstance(extension, tuple):
            start_extension, end_extension = extension
        else:
            start_extension = extension if start[2] is None else start[2]
            end_extension = extension if end[2] is None else end[2]
        half = width // 2
        (x1, y1, _), (x2, y2, _) = start, end
        if (x1, y1) == (x2, y2):
            if start[2] is not None or end[2] is not None:
                raise DefError(f"{self.where()}: zero-length segment with an extension at {(x1, y1)}")
            return (x1 - half, y1 - half, x1 + half, y1 + half)
        if y1 == y2:
            if x1 > x2:
                x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
            return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
        if x1 == x2:
            if y1 > y2:
                y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
            return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
        raise DefError(f"{self.where()}: diagonal segment {(x1, y1)} to {(x2, y2)} is not handled")

    def _via(self, name, point, mask, layer, shapes):
        shapes.add_via(name, point[0], point[1], mask)
        if layer is None:
            return None
        return self._via_exit(name, layer)

    def _via_exit(self, name, layer):
        _, metals = self.design.via_layers(name)
        if layer not in metals:
            raise DefError(f"{self.where()}: via {name} does not touch layer {layer}")
        return metals[1] if metals[0] == layer else metals[0]


# Shapes of a net: rectangles by layer and mask, via instances

class Shapes:
    def __init__(self):
        self.rects = {}
        self.vias = []

    def add_rect(self, layer, mask, rect):
        if rect[0] >= rect[2] or rect[1] >= rect[3]:
            raise DefError(f"empty rectangle {rect} on {layer}")
        self.rects.setdefault((layer, str(mask)), []).append(rect)

    def add_via(self, name, x, y, mask):
        self.vias.append((name, x, y, str(mask)))


# Canonical form of the area that rectangles cover: vertical slabs, each
# with its merged spans, neighbours of equal spans joined
def union(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ordered = sorted(rects)
    active = []
    next_rect = 0
    slabs = []
    for left, right in zip(edges, edges[1:]):
        while next_rect < len(ordered) and ordered[next_rect][0] <= left:
            active.append(ordered[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        spans = []
        for _, y1, _, y2 in sorted(active, key=lambda rect: rect[1]):
            if spans and y1 <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], y2)
            else:
                spans.append([y1, y2])
        spans = tuple(tuple(span) for span in spans)
        if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
            slabs[-1][1] = right
        elif spans:
            slabs.append([left, right, spans])
    return tuple(tuple(slab) for slab in slabs)


def read_names(path):
    names = []
    with open(path) as list_file:
        for line in list_file:
            line = line.split("#", 1)[0].strip()
            if line:
                names.extend(line.split())
    if not names:
        raise DefError(f"{path} lists no net")
    if len(set(names)) != len(names):
        raise DefError(f"{path} lists a net twice")
    return names


def load(args, path):
    technology = Technology()
    for lef in args.lef:
        technology.read(lef)
    technology.check()
    return Design(path, technology)


# Special wiring of a regular net's shapes. A rectangle becomes a path of
# its even side's width with no extension, since the reader halves the
# width by a shift; one with two odd sides becomes two overlapping paths.

def special_paths(shapes, design, where):
    lines = []
    for (layer, mask), rects in sorted(shapes.rects.items()):
        mask_word = f"MASK {mask} " if mask != "0" else ""
        for x1, y1, x2, y2 in rects:
            width, height = x2 - x1, y2 - y1
            pieces = [(x1, y1, x2, y2)]
            if width % 2 and height % 2:
                if height == 1:
                    raise DefError(f"{where}: rectangle {(x1, y1, x2, y2)} on {layer} is one unit high and odd")
                pieces = [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
            for a1, b1, a2, b2 in pieces:
                width, height = a2 - a1, b2 - b1
                if height % 2 == 0 and (width % 2 or width >= height):
                    middle = (b1 + b2) // 2
                    lines.append(f"{layer} {height} ( {a1} {middle} 0 ) {mask_word}( {a2} {middle} 0 )")
                else:
                    middle = (a1 + a2) // 2
                    lines.append(f"{layer} {width} ( {middle} {b1} 0 ) {mask_word}( {middle} {b2} 0 )")
    for name, x, y, mask in shapes.vias:
        _, metals = design.via_layers(name)
        mask_word = f"MASK {mask} " if mask != "0" else ""
        lines.append(f"{metals[0]} 0 ( {x} {y} ) {mask_word}{name}")
    return lines


def hold(args):
    design = load(args, args.def_file)
    listed = read_names(args.nets)
    for name in listed:
        if name not in design.nets:
            raise DefError(f"listed net {name} is not in the NETS section of {args.def_file}")
    listed_set = set(listed)

    held = []
    dropped = {}
    kept_nets = []
    print(f"Holding {len(design.nets) - len(listed)} nets as special nets")
    for count, name in enumerate(design.nets, 1):
        net = design.statement(name)
        if name in listed_set:
            text = " ".join(net.words[:2 + sum(len(pin) for pin in net.pins)])
            for keyword, words in net.options:
                text += " " + " ".join(words)
            kept_nets.append(f"    {text} ;\n")
            continue
        where = net.where()
        header = ["    -", name] + [" ".join(pin) for pin in net.pins]
        for keyword, words in net.options:
            if keyword in KEPT_OPTIONS:
                header.append(" ".join(words))
            else:
                dropped[keyword] = dropped.get(keyword, 0) + 1
        lines = [" ".join(header)]
        for words in net.wiring_words():
            status = "ROUTED" if words[1] == "NOSHIELD" else words[1]
            shapes = Shapes()
            net._regular_shapes(words, shapes)
            paths = special_paths(shapes, design, where)
            if paths:
                lines.append(f"      + {status} " + "\n      NEW ".join(paths))
        held.append("\n".join(lines) + " ;\n")
        if count % 20000 == 0:
            print(f"  {count} nets read")

    # Write the scratch DEF: special nets extended, nets cut to the list
    text = design.text
    special_count = len(design.special_nets) + len(held)
    nets_start, _, nets_end, _ = design.sections["NETS"]
    pieces = []
    if "SPECIALNETS" in design.sections:
        start, body, end, _ = design.sections["SPECIALNETS"]
        pieces += [text[:start], f"SPECIALNETS {special_count} ;", text[body:end]]
        pieces += held
        pieces.append(text[end:nets_start])
    else:
        pieces += [text[:nets_start], f"SPECIALNETS {special_count} ;\n"] + held + ["END SPECIALNETS\n"]
    pieces += [f"NETS {len(listed)} ;\n"] + kept_nets + [text[nets_end:]]
    with open(args.out, "w", encoding="latin-1", newline="") as out_file:
        out_file.write("".join(pieces))
    for keyword, count in sorted(dropped.items()):
        print(f"  dropped + {keyword} from {count} held nets")
    print(f"Wrote {args.out}: {len(listed)} nets to route, {special_count} special nets")
    return 0


# Copy the routing of the listed nets from the router's DEF into the patched DEF

def splice(args):
    patched = load(args, args.def_file)
    routed = Design(args.routed, patched.technology)
    listed = read_names(args.nets)
    text = patched.text
    edits = []
    used_vias = set()
    for name in listed:
        if name not in patched.nets:
            raise DefError(f"listed net {name} is not in the NETS section of {args.def_file}")
        if name not in routed.nets:
            raise DefError(f"listed net {name} is not in the NETS section of {args.routed}")
        target = patched.statement(name)
        source = routed.statement(name)
        if sorted(map(tuple, target.pins)) != sorted(map(tuple, source.pins)):
            raise DefError(f"net {name} joins other pins in {args.routed} than in {args.def_file}")
        source_text = routed.text[slice(*routed.nets[name])]
        wiring = source_wiring(source, source_text)
        if not wiring and len(source.pins) > 1:
            raise DefError(f"net {name} has no routing in {args.routed}")
        used_vias.update(via[0] for via in source.shapes().vias)
        for words in source.wiring_words():
            for index, word in enumerate(words[:-1]):
                if word == "TAPERRULE" and words[index + 1] not in patched.rules:
                    raise DefError(f"net {name} uses rule {words[index + 1]}, which {args.def_file} lacks")
        start, end = patched.nets[name]
        edits += wiring_edits(target, text[start:end], start, wiring)

    # Add the router's vias that the patched DEF lacks
    new_vias = []
    for name in sorted(used_vias):
        if name in routed.vias:
            if name in patched.vias:
                if patched.vias[name][1] != routed.vias[name][1]:
                    raise DefError(f"via {name} is defined differently in {args.routed} and {args.def_file}")
            else:
                definition = re.search(rf"^\s*-\s+{re.escape(name)}\s.*?(?<=\s);", routed.body("VIAS")[1], re.M | re.S)
                new_vias.append("    " + definition.group().strip() + "\n")
        elif name not in patched.vias and name not in patched.technology.vias:
            raise DefError(f"via {name} is defined nowhere")
    if new_vias:
        if "VIAS" in patched.sections:
            start, body, end, count = patched.sections["VIAS"]
            edits.append((start, body, f"VIAS {count + len(new_vias)} ;"))
            edits.append((end, end, "".join(new_vias)))
        else:
            anchor = re.search(r"^[ \t]*(NONDEFAULTRULES|REGIONS|COMPONENTMASKSHIFT|COMPONENTS)\b", text, re.M)
            section = f"VIAS {len(new_vias)} ;\n" + "".join(new_vias) + "END VIAS\n"
            edits.append((anchor.start(), anchor.start(), section))

    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            raise DefError("overlapping edits")
        pieces += [text[position:start], replacement]
        position = end
    pieces.append(text[position:])
    with open(args.out, "w", encoding="latin-1", newline="") as out_file:
        out_file.write("".join(pieces))
    print(f"Wrote {args.out}: routing of {len(listed)} nets from {args.routed}, {len(new_vias)} vias added")
    return 0


def token_spans(text):
    return [(match.start(), match.end()) for match in TOKEN.finditer(text)]


def source_wiring(net, text):
    spans = token_spans(text)
    return [text[spans[start][0]:spans[end - 1][1]] for start, end in net.wiring]


# Replace the first wiring statement, drop the others, or add one before ';'
def wiring_edits(net, text, offset, wiring):
    spans = token_spans(text)
    replacement = "\n      ".join(wiring)
    if not net.wiring:
        end = spans[-2][1]
        return [(offset + end, offset + end, "\n      " + replacement)] if replacement else []
    edits = []
    for index, (start, end) in enumerate(net.wiring):
        edits.append((offset + spans[start][0], offset + spans[end - 1][1], replacement if index == 0 else ""))
    return edits


# Nets whose wiring differs, and the layers of the difference

def compare(args):
    first = load(args, args.first)
    second = Design(args.second, first.technology)
    listed = set(read_names(args.nets)) if args.nets else set()
    for name in set(first.vias) & set(second.vias):
        if first.vias[name][1] != second.vias[name][1]:
            raise DefError(f"via {name} is defined differently in {args.first} and {args.second}")
    names = sorted(set(first.nets) | set(first.special_nets) | set(second.nets) | set(second.special_nets))
    differing = {}
    print(f"Comparing the wiring of {len(names)} nets")
    for name in names:
        texts = [net_text(first, name), net_text(second, name)]
        if texts[0] is not None and texts[1] is not None and texts[0][1] == texts[1][1]:
            continue
        shapes = [net_shapes(first, name), net_shapes(second, name)]
        layers = differing_layers(shapes[0], shapes[1], (first, second))
        if layers:
            differing[name] = layers

    order = {name: index for index, name in enumerate(first.technology.order)}
    changed = set()
    unexpected = []
    print(f"{'net':40} {'listed':6} layers")
    for name, layers in sorted(differing.items()):
        ordered = sorted(layers, key=lambda layer: order.get(layer, len(order)))
        flag = "yes" if name in listed else "NO"
        print(f"{name:40} {flag:6} {' '.join(ordered)}")
        changed |= layers
        if name not in listed:
            unexpected.append(name)
    for name in sorted(listed - set(differing)):
        found = any(name in table for table in (first.nets, first.special_nets, second.nets, second.special_nets))
        print(f"{name:40} {'yes':6} {'unchanged' if found else 'in neither DEF'}")
    technology = first.technology
    mask_layers = [layer for layer in technology.order if technology.layers[layer]["type"] in ("ROUTING", "CUT")]
    print(f"Changed layers: {' '.join(layer for layer in mask_layers if layer in changed) or 'none'}")
    print(f"Unchanged layers: {' '.join(layer for layer in mask_layers if layer not in changed)}")
    if unexpected:
        print(f"FAIL: {len(unexpected)} nets outside the list differ, first {unexpected[0]}")
        return 1
    print(f"PASS: {len(differing)} nets differ, all of them listed")
    return 0


def net_text(design, name):
    for special, table in ((False, design.nets), (True, design.special_nets)):
        if name in table:
            start, end = table[name]
            return special, " ".join(design.text[start:end].split())
    return None


def net_shapes(design, name):
    if name in design.nets:
        return design.statement(name).shapes()
    if name in design.special_nets:
        return design.statement(name, special=True).shapes()
    return Shapes()


# A via that differs counts on its cut layer and both metal layers
def differing_layers(first, second, designs):
    layers = set()
    for key in set(first.rects) | set(second.rects):
        rects = [sorted(first.rects.get(key, [])), sorted(second.rects.get(key, []))]
        if rects[0] != rects[1] and union(rects[0]) != union(rects[1]):
            layers.add(key[0])
    for name, _, _, _ in set(first.vias) ^ set(second.vias):
        design = designs[0] if name in designs[0].vias or name in designs[0].technology.vias else designs[1]
        layers.update(design.via_layers(name)[0])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF with the routing and cut layers and vias; may be repeated")
    modes = parser.add_subparsers(dest="mode", required=True)

    hold_mode = modes.add_parser("hold", help="write the router's scratch DEF, every unlisted net held as special")
    hold_mode.add_argument("def_file", metavar="DEF", help="patched DEF, connections already changed")
    hold_mode.add_argument("--nets", required=True, help="file listing the nets to route, one a line")
    hold_mode.add_argument("--out", required=True, help="scratch DEF to write")

    splice_mode = modes.add_parser("splice", help="copy the listed nets' routing from the router's DEF")
    splice_mode.add_argument("def_file", metavar="DEF", help="patched DEF")
    splice_mode.add_argument("routed", metavar="ROUTED", help="DEF written by the router from the scratch DEF")
    splice_mode.add_argument("--nets", required=True, help="file listing the routed nets")
    splice_mode.add_argument("--out", required=True, help="DEF to write")

    compare_mode = modes.add_parser("compare", help="list the nets whose wiring differs, and on which layers")
    compare_mode.add_argument("first", metavar="DEF")
    compare_mode.add_argument("second", metavar="DEF")
    compare_mode.add_argument("--nets", help="file listing the nets that may differ; any other difference fails")

    args = parser.parse_args()
    try:
        return {"hold": hold, "splice": splice, "compare": compare}[args.mode](args)
    except (DefError, ValueError, IndexError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
