#!/usr/bin/env python3
# Clock net spacing check

import argparse
import math
import re
import sys
import time
import traceback

JUDGED_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_KEYS = ("USE", "SOURCE", "WEIGHT", "XTALK", "FREQUENCY", "ESTCAP", "ORIGINAL", "PATTERN",
            "FIXEDBUMP", "SHIELDNET", "PROPERTY")
GRID_MICRONS = 1.0


class CheckError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def progress(message):
    print(f"clock spacing: {message}", flush=True)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the {what} {path}: {error.strerror}") from None


def to_int(token, where):
    try:
        return int(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is no integer") from None


def to_float(token, where):
    try:
        return float(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is no number") from None


def lef_statements(tokens, position, name):
    """Statements of a LEF block up to its 'END name', each as its list of words"""
    statements = []
    words = []
    while position < len(tokens):
        if not words and tokens[position] == "END" and position + 1 < len(tokens) and tokens[position + 1] == name:
            return statements, position + 2
        if tokens[position] == ";":
            statements.append(words)
            words = []
        else:
            words.append(tokens[position])
        position += 1
    raise CheckError(f"the LEF block {name} has no END")


def read_lef(path, dbu):
    """Routing layer widths and spacings, and fixed via shapes, in DEF units"""
    text = read_text(path, "tech LEF")

    # Drop comments and quoted property strings, which hold rule words of their own
    text = "\n".join(line.split("#", 1)[0] for line in re.sub(r'"[^"]*"', '""', text).splitlines())
    tokens = text.split()

    layers = {}
    vias = {}
    position = 0
    while position < len(tokens):
        keyword = tokens[position]

        # Take the first width and spacing of a routing layer
        if keyword == "LAYER":
            name = tokens[position + 1]
            statements, position = lef_statements(tokens, position + 2, name)
            first = {}
            for words in statements:
                if words and words[0] in ("TYPE", "WIDTH", "SPACING") and len(words) > 1:
                    first.setdefault(words[0], words[1])
            if first.get("TYPE") != "ROUTING":
                continue
            if "WIDTH" not in first or (name in JUDGED_LAYERS and "SPACING" not in first):
                raise CheckError(f"{path}: routing layer {name} gives no WIDTH or SPACING")
            layers[name] = {"width": round(to_float(first["WIDTH"], name) * dbu),
                            "spacing": round(to_float(first.get("SPACING", "0"), name) * dbu)}

        # Collect the rectangles of a fixed via
        elif keyword == "VIA":
            name = tokens[position + 1]
            position += 2
            if tokens[position].upper() == "DEFAULT":
                position += 1
            statements, position = lef_statements(tokens, position, name)
            shapes = {}
            current = None
            for words in statements:
                if words[0] == "LAYER":
                    current = words[1]
                    shapes.setdefault(current, [])
                elif words[0] == "RECT":
                    values = words[3:] if len(words) > 2 and words[1] == "MASK" else words[1:]
                    if current is None or len(values) != 4:
                        raise CheckError(f"{path}: unparsed rectangle in via {name}")
                    box = [round(to_float(value, name) * dbu) for value in values]
                    shapes[current].append((min(box[0], box[2]), min(box[1], box[3]),
                                            max(box[0], box[2]), max(box[1], box[3])))
                elif words[0] in ("POLYGON", "VIARULE", "CUTSIZE", "ROWCOL", "ORIGIN", "OFFSET"):
                    shapes = CheckError(f"{path}: via {name} uses {words[0]}, which this check does not read")
                    break
            vias[name] = shapes

        # Skip other blocks and statements
        elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            _, position = lef_statements(tokens, position + 2, tokens[position + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            _, position = lef_statements(tokens, position + 1, keyword)
        elif keyword == "END":
            position += 2
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1

    missing = [name for name in JUDGED_LAYERS if name not in layers]
    if missing:
        raise CheckError(f"{path} defines no routing layer {' '.join(missing)}")
    return layers, vias


def def_section(text, name, required):
    match = re.search(rf"^{name} (\d+) ;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        if required or re.search(rf"^{name}\b", text, re.M):
            raise CheckError(f"the DEF has no complete {name} section")
        return []
    count = int(match.group(1))
    entries = []
    lines = []
    for line in match.group(2).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        lines.append(stripped)
        if stripped.endswith(";"):
            tokens = " ".join(lines).split()
            if tokens[0] != "-":
                raise CheckError(f"an unparsed {name} entry: {' '.join(tokens[:8])}")
            entries.append(tokens)
            lines = []
    if lines:
        raise CheckError(f"an unterminated {name} entry: {' '.join(lines)[:80]}")
    if len(entries) != count:
        raise CheckError(f"{name} announces {count} entries and holds {len(entries)}")
    return entries


def read_def_vias(entries):
    vias = {}
    for tokens in entries:
        name = tokens[1]
        fields = {}
        rects = {}
        position = 2
        while position < len(tokens) and tokens[position] != ";":
            if tokens[position] != "+":
                raise CheckError(f"via {name}: unparsed token '{tokens[position]}'")
            key = tokens[position + 1]
            position += 2
            if key == "RECT":
                layer = tokens[position]
                position += 1
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    position += 3
                if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] != "(" \
                        or tokens[position + 7] != ")":
                    raise CheckError(f"via {name}: unparsed RECT on {layer}")
                x1, y1 = (to_int(value, f"via {name}") for value in tokens[position + 1:position + 3])
                x2, y2 = (to_int(value, f"via {name}") for value in tokens[position + 5:position + 7])
                rects.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                position += 8
                continue
            values = []
            while position < len(tokens) and tokens[position] not in ("+", ";"):
                values.append(tokens[position])
                position += 1
            fields[key] = values
        if "POLYGON" in fields:
            raise CheckError(f"via {name} has a POLYGON, which this check does not read")
        if "VIARULE" in fields:
            rects = generated_via(name, fields)
        elif fields:
            raise CheckError(f"via {name}: unparsed fields {' '.join(sorted(fields))}")
        if not rects:
            raise CheckError(f"via {name} has no shape")
        vias[name] = rects
    return vias


def generated_via(name, fields):
    """Metal of a via from a via rule: the cut array grown by its enclosures"""
    where = f"via {name}"
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise CheckError(f"{where} has a VIARULE but no {key}")
    unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "ORIGIN", "OFFSET", "PATTERN"}
    if unknown:
        raise CheckError(f"{where}: unparsed fields {' '.join(sorted(unknown))}")
    cut_width, cut_height = (to_int(value, where) for value in fields["CUTSIZE"])
    space_x, space_y = (to_int(value, where) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (to_int(value, where) for value in fields["ENCLOSURE"])
    rows, columns = (to_int(value, where) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (to_int(value, where) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [to_int(value, where) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    bottom, _, top = fields["LAYERS"]
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    rects = {}
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                     (top, top_x, top_y, offsets[2], offsets[3])):
        center_x, center_y = origin_x + shift_x, origin_y + shift_y
        rects[layer] = [(center_x - width / 2 - grow_x, center_y - height / 2 - grow_y,
                         center_x + width / 2 + grow_x, center_y + height / 2 + grow_y)]
    return rects


def read_rules(entries):
    rules = {}
    for tokens in entries:
        name = tokens[1]
        rule = {}
        position = 2
        while position < len(tokens) and tokens[position] != ";":
            if tokens[position] != "+":
                raise CheckError(f"rule {name}: unparsed token '{tokens[position]}'")
            key = tokens[position + 1]
            position += 2
            values = []
            while tokens[position] not in ("+", ";"):
                values.append(tokens[position])
                position += 1
            if key == "LAYER":
                pairs = dict(zip(values[1::2], values[2::2]))
                if len(values) % 2 != 1 or "WIDTH" not in pairs or set(pairs) - {"WIDTH", "DIAGWIDTH", "SPACING",
                                                                                  "WIREEXT"}:
                    raise CheckError(f"rule {name}: unparsed layer entry '{' '.join(values)}'")
                rule[values[0]] = {key.lower(): to_int(value, f"rule {name}") for key, value in pairs.items()}
            elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise CheckError(f"rule {name}: unparsed field {key}")
        rules[name] = rule
    return rules


class Layout:
    """Metal shapes of a DEF on the judged layers"""

    def __init__(self, layers, vias):
        self.layers = layers
        self.vias = vias
        self.names = []
        self.rules = {}
        self.shapes = {layer: [] for layer in JUDGED_LAYERS}
        self.power = {layer: [] for layer in JUDGED_LAYERS}
        self.power_nets = {}
        self.left_out = {}

    def add(self, layer, box, net, tapered):
        if layer in self.shapes:
            self.shapes[layer].append((box[0], box[1], box[2], box[3], net, tapered))
        else:
            self.left_out[layer] = self.left_out.get(layer, 0) + 1

    def add_power(self, layer, box, name):
        if name not in self.power_nets:
            self.power_nets[name] = len(self.names)
            self.names.append(name)
        if layer in self.power:
            self.power[layer].append((box[0], box[1], box[2], box[3], self.power_nets[name]))

    def via_shapes(self, name, where):
        shapes = self.vias.get(name)
        if shapes is None:
            raise CheckError(f"{where}: unknown via {name}")
        if isinstance(shapes, CheckError):
            raise shapes
        return shapes


def segment_box(first, second, half_width, where):
    """Rectangle of a wire between two points, each with its own extension"""
    (x1, y1, extension1), (x2, y2, extension2) = first, second
    if y1 == y2:
        if x1 > x2:
            (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
        return (x1 - extension1, y1 - half_width, x2 + extension2, y2 + half_width)
    if x1 == x2:
        if y1 > y2:
            (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
        return (x1 - half_width, y1 - extension1, x2 + half_width, y2 + extension2)
    raise CheckError(f"{where}: a diagonal wire from ({x1} {y1}) to ({x2} {y2})")


def read_point(tokens, position, last, where):
    """One '( x y [ext] )' point, '*' taken from the last point"""
    end = position + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[position + 1:end]
    if end == len(tokens) or len(values) not in (2, 3):
        raise CheckError(f"{where}: unparsed point ( {' '.join(values)} )")
    if "*" in values[:2] and last is None:
        raise CheckError(f"{where}: a '*' coordinate without a point before it")
    x = last[0] if values[0] == "*" else to_int(values[0], where)
    y = last[1] if values[1] == "*" else to_int(values[1], where)
    extension = to_int(values[2], where) if len(values) == 3 else None
    return (x, y, extension), end + 1


def regular_wiring(layout, tokens, position, net, rule, where):
    """Shapes of a NETS entry's wiring, from the layer name after ROUTED up to the next '+'"""
    while position < len(tokens) and tokens[position] not in ("+", ";"):
        layer = tokens[position]
        if layer not in layout.layers:
            raise CheckError(f"{where}: unknown layer '{layer}'")
        position += 1
        tapered = False
        if tokens[position] == "TAPER":
            tapered = True
            position += 1
        if tokens[position] in ("TAPERRULE", "STYLE"):
            raise CheckError(f"{where}: {tokens[position]} in a regular route")
        last = None
        drawn = 0
        while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
            token = tokens[position]

            # Wire from the last point
            if token == "(":
                layer_rule = rule.get(layer, {}) if rule and not tapered else {}
                width = layer_rule.get("width", layout.layers[layer]["width"])
                default_extension = layer_rule.get("wireext", width / 2)
                point, position = read_point(tokens, position, last, where)
                if point[2] is None:
                    point = (point[0], point[1], default_extension)
                if last is not None:
                    layout.add(layer, segment_box(last, point, width / 2, where), net, tapered)
                    drawn += 1
                last = point

            # Patch relative to the last point
            elif token == "RECT":
                if last is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise CheckError(f"{where}: unparsed RECT")
                left, bottom, right, top = (to_int(value, where) for value in tokens[position + 2:position + 6])
                layout.add(layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top), net, tapered)
                drawn += 1
                position += 7

            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "(", ")"):
                raise CheckError(f"{where}: unparsed wiring token '{token}'")

            # Via at the last point, after which the wire goes on in its other metal layer
            else:
                if last is None:
                    raise CheckError(f"{where}: via {token} without a point")
                if position + 1 < len(tokens) and tokens[position + 1] in ORIENTATIONS:
                    raise CheckError(f"{where}: an oriented via {token} {tokens[position + 1]}")
                shapes = layout.via_shapes(token, where)
                metals = [name for name in shapes if name in layout.layers]
                if layer not in metals or len(metals) != 2:
                    raise CheckError(f"{where}: via {token} does not land on {layer}")
                for via_layer in metals:
                    for left, bottom, right, top in shapes[via_layer]:
                        layout.add(via_layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top),
                                   net, tapered)
                layer = metals[1] if metals[0] == layer else metals[0]
                drawn += 1
                position += 1
        if drawn == 0:
            raise CheckError(f"{where}: a route on {layer} without a wire, via or patch")
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
    return position


def read_nets(layout, entries, rules):
    named = {}
    for tokens in entries:
        name = tokens[1]
        if name in named:
            raise CheckError(f"net {name} twice in NETS")
        named[name] = len(layout.names)
        layout.names.append(name)
        try:
            read_net(layout, tokens, named[name], rules)
        except IndexError:
            raise CheckError(f"net {name}: the entry ends where more words were expected") from None
    return named


def read_net(layout, tokens, net, rules):
    where = f"net {tokens[1]}"
    position = 2

    # Skip the connections
    while position < len(tokens) and tokens[position] == "(":
        while position < len(tokens) and tokens[position] != ")":
            position += 1
        position += 1

    # Read the rule first, which sets the wire widths
    rule_name = None
    for index in range(position, len(tokens) - 2):
        if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            rule_name = tokens[index + 2]
    rule = None
    if rule_name is not None:
        if rule_name not in rules:
            raise CheckError(f"{where} names the rule {rule_name}, which the DEF does not define")
        rule = rules[rule_name]
        layout.rules[net] = rule_name

    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise CheckError(f"{where}: unparsed token '{tokens[position]}'")
        key = tokens[position + 1]
        position += 2
        if key in WIRING_KEYS:
            position = regular_wiring(layout, tokens, position, net, rule, where)
        elif key == "NONDEFAULTRULE" or key in NET_KEYS:
            if key == "PROPERTY" and any('"' in token for token in tokens[position:position + 3]):
                raise CheckError(f"{where}: a quoted property, which this check does not read")
            while position < len(tokens) and tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise CheckError(f"{where}: unparsed field '+ {key}'")


def special_wiring(layout, tokens, name):
    """Shapes of a SPECIALNETS entry, special wires ending flush unless given an extension"""
    where = f"special net {name}"
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        while tokens[position] != ")":
            position += 1
        position += 1
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] != "+":
            raise CheckError(f"{where}: unparsed token '{tokens[position]}'")
        key = tokens[position + 1]
        position += 2
        if key == "RECT":
            layer = tokens[position]
            if tokens[position + 1] != "(" or tokens[position + 4] != ")" or tokens[position + 5] != "(" \
                    or tokens[position + 8] != ")":
                raise CheckError(f"{where}: unparsed RECT")
            values = [to_int(tokens[position + offset], where) for offset in (2, 3, 6, 7)]
            layout.add_power(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])), name)
            position += 9
        elif key in WIRING_KEYS or key == "SHIELD":
            if key == "SHIELD":
                position += 1
            while True:
                layer = tokens[position]
                width = to_int(tokens[position + 1], where)
                position += 2
                while tokens[position] == "+":
                    if tokens[position + 1] != "SHAPE":
                        raise CheckError(f"{where}: unparsed wiring field '+ {tokens[position + 1]}'")
                    position += 3
                last = None
                while tokens[position] not in ("NEW", "+", ";"):
                    token = tokens[position]
                    if token == "(":
                        point, position = read_point(tokens, position, last, where)
                        if point[2] is None:
                            point = (point[0], point[1], 0)
                        if last is not None:
                            layout.add_power(layer, segment_box(last, point, width / 2, where), name)
                        last = point
                    elif token in ("MASK", "STYLE", "DO", ")"):
                        raise CheckError(f"{where}: unparsed wiring token '{token}'")
                    else:
                        if last is None:
                            raise CheckError(f"{where}: via {token} without a point")
                        if tokens[position + 1] in ("DO",) + ORIENTATIONS:
                            raise CheckError(f"{where}: a via array or oriented via {token}")
                        for via_layer, boxes in layout.via_shapes(token, where).items():
                            for left, bottom, right, top in boxes:
                                layout.add_power(via_layer, (last[0] + left, last[1] + bottom,
                                                             last[0] + right, last[1] + top), name)
                        position += 1
                if tokens[position] != "NEW":
                    break
                position += 1
        elif key in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"):
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise CheckError(f"{where}: unparsed field '+ {key}'")


def transform(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def read_pins(layout, entries, nets, special):
    """Top-level pin shapes, added to their nets"""
    counted = 0
    for tokens in entries:
        name = tokens[1]
        where = f"pin {name}"
        net_name = None
        ports = [[]]
        placements = [None]
        position = 2
        while position < len(tokens) and tokens[position] != ";":
            if tokens[position] != "+":
                raise CheckError(f"{where}: unparsed token '{tokens[position]}'")
            key = tokens[position + 1]
            position += 2
            if key == "NET":
                net_name = tokens[position]
                position += 1
            elif key == "PORT":
                if ports[-1] or placements[-1]:
                    ports.append([])
                    placements.append(None)
            elif key == "LAYER":
                layer = tokens[position]
                position += 1
                while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] != "(" \
                        or tokens[position + 7] != ")":
                    raise CheckError(f"{where}: unparsed LAYER shape")
                values = [to_int(tokens[position + offset], where) for offset in (1, 2, 5, 6)]
                ports[-1].append((layer, values))
                position += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] not in ORIENTATIONS:
                    raise CheckError(f"{where}: unparsed placement")
                placements[-1] = (to_int(tokens[position + 1], where), to_int(tokens[position + 2], where),
                                  tokens[position + 4])
                position += 5
            elif key in ("POLYGON", "VIA"):
                raise CheckError(f"{where}: a pin {key}, which this check does not read")
            elif key in ("SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                         "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINDIFFAREA",
                         "ANTENNAPINPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
                         "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"):
                while tokens[position] not in ("+", ";"):
                    position += 1
            else:
                raise CheckError(f"{where}: unparsed field '+ {key}'")

        # Place each port's shapes
        for shapes, placement in zip(ports, placements):
            if not shapes:
                continue
            if placement is None:
                raise CheckError(f"{where} has shapes but no placement")
            origin_x, origin_y, orientation = placement
            for layer, (x1, y1, x2, y2) in shapes:
                first = transform(x1, y1, orientation)
                second = transform(x2, y2, orientation)
                box = (origin_x + min(first[0], second[0]), origin_y + min(first[1], second[1]),
                       origin_x + max(first[0], second[0]), origin_y + max(first[1], second[1]))
                if net_name in nets:
                    layout.add(layer, box, nets[net_name], False)
                elif net_name in special:
                    layout.add_power(layer, box, net_name)
                else:
                    raise CheckError(f"{where} belongs to the net {net_name}, which the DEF does not hold")
                counted += 1
    return counted


def gap(first, second):
    """Edge-to-edge gaps in x and y, zero where the two overlap in that axis"""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx, dy


def gap_center(first, second):
    return ((max(first[0], second[0]) + min(first[2], second[2])) / 2,
            (max(first[1], second[1]) + min(first[3], second[3])) / 2)


def build_grid(shapes, cell, reach):
    grid = {}
    for index, shape in enumerate(shapes):
        for column in range(math.floor((shape[0] - reach) / cell), math.floor((shape[2] + reach) / cell) + 1):
            for row in range(math.floor((shape[1] - reach) / cell), math.floor((shape[3] + reach) / cell) + 1):
                grid.setdefault((column, row), []).append(index)
    return grid


def candidates(grid, shape, cell):
    found = set()
    for column in range(math.floor(shape[0] / cell), math.floor(shape[2] / cell) + 1):
        for row in range(math.floor(shape[1] / cell), math.floor(shape[3] / cell) + 1):
            found.update(grid.get((column, row), ()))
    return found


def check_layer(layout, layer, rules, dbu, judge_tapered):
    """Violations, closest distances and power tallies of the rule nets on one layer"""
    shapes = layout.shapes[layer]
    rule_nets = layout.rules
    spacing = {net: rules[rule][layer]["spacing"] for net, rule in rule_nets.items()
               if "spacing" in rules[rule].get(layer, {})}
    ruled = [index for index, shape in enumerate(shapes) if shape[4] in rule_nets]
    for index in ruled:
        if shapes[index][4] not in spacing:
            raise CheckError(f"rule {rule_nets[shapes[index][4]]} of net {layout.names[shapes[index][4]]} "
                             f"gives no spacing on {layer}")
    result = {"pairs": [], "closest": {}, "power": {}, "tapered_near": {}}
    if not ruled:
        return result
    reach = max(spacing.values())
    cell = GRID_MICRONS * dbu
    ruled_shapes = [shapes[index] for index in ruled]
    grid = build_grid(ruled_shapes, cell, reach)

    # Measure every other signal shape against the rule shapes near it
    for other in shapes:
        other_net = other[4]
        other_ruled = other_net in spacing
        for index in candidates(grid, other, cell):
            shape = ruled_shapes[index]
            net = shape[4]
            if net == other_net or (other_ruled and other_net > net):
                continue
            dx, dy = gap(shape, other)
            distance = math.hypot(dx, dy)
            shape_judged = not shape[5] or judge_tapered
            other_judged = other_ruled and (not other[5] or judge_tapered)
            limits = []
            if shape_judged:
                limits.append(spacing[net])
            if other_judged:
                limits.append(spacing[other_net])
            for owner, neighbour, judged in ((net, other_net, shape_judged), (other_net, net, other_judged)):
                if judged and distance < result["closest"].get(owner, (math.inf,))[0]:
                    result["closest"][owner] = (distance, neighbour)
            short = dx == 0 and dy == 0
            if short or (limits and distance < max(limits)):
                result["pairs"].append((net, other_net, distance, max(limits) if limits else spacing[net],
                                        gap_center(shape, other)))
            elif distance < max(spacing[net], spacing.get(other_net, 0)):
                result["tapered_near"][net] = result["tapered_near"].get(net, 0) + 1

    # Tally power shapes inside the rule, which fail only where they touch
    for other in layout.power[layer]:
        for index in candidates(grid, other, cell):
            shape = ruled_shapes[index]
            dx, dy = gap(shape, other)
            if dx == 0 and dy == 0:
                result["pairs"].append((shape[4], other[4], 0.0, spacing[shape[4]], gap_center(shape, other)))
            elif math.hypot(dx, dy) < spacing[shape[4]]:
                result["power"][shape[4]] = result["power"].get(shape[4], 0) + 1
    return result


def cluster(pairs, reach):
    """Merge shape pairs of the same two nets on a layer whose gaps lie within reach of each other"""
    groups = {}
    for net, other_net, distance, limit, center in pairs:
        groups.setdefault((net, other_net), []).append((distance, limit, center))
    merged = []
    for (net, other_net), items in groups.items():
        items.sort(key=lambda item: (item[2][0], item[2][1]))
        clusters = []
        for distance, limit, center in items:
            for found in clusters:
                if any(abs(center[0] - point[0]) <= reach and abs(center[1] - point[1]) <= reach
                       for point in found["centers"]):
                    found["centers"].append(center)
                    if distance < found["distance"]:
                        found["distance"], found["center"] = distance, center
                    found["limit"] = max(found["limit"], limit)
                    break
            else:
                clusters.append({"centers": [center], "distance": distance, "center": center, "limit": limit})
        for found in clusters:
            merged.append((net, other_net, found["distance"], found["limit"], found["center"]))
    return merged


def main():
    parser = argparse.ArgumentParser(description="Check the spacing of non-default rule nets to other signal nets")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="tech LEF")
    parser.add_argument("--report", help="file for the summary and the violations")
    parser.add_argument("--tapered", action="store_true",
                        help="judge tapered wires and vias against the rule too, not only against shorts")
    arguments = parser.parse_args()
    started = time.time()
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        # Read the DEF's units and sections
        reading = f"reading {arguments.def_file}"
        progress(reading)
        text = read_text(arguments.def_file, "DEF")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CheckError("the DEF gives no UNITS DISTANCE MICRONS")
        dbu = int(units.group(1))
        via_entries = def_section(text, "VIAS", False)
        rule_entries = def_section(text, "NONDEFAULTRULES", False)
        pin_entries = def_section(text, "PINS", False)
        special_entries = def_section(text, "SPECIALNETS", False)
        net_entries = def_section(text, "NETS", True)
        del text

        # Read the tech LEF and the vias of both files
        reading = f"reading {arguments.lef}"
        progress(reading)
        layers, lef_vias = read_lef(arguments.lef, dbu)
        def_vias = read_def_vias(via_entries)
        vias = dict(lef_vias)
        vias.update(def_vias)
        rules = read_rules(rule_entries)
        progress(f"{len(layers)} routing layers, {len(lef_vias)} LEF vias, {len(def_vias)} DEF vias, "
                 f"{len(rules)} non-default rules ({' '.join(sorted(rules)) or 'none'})")

        # Turn wiring into shapes
        reading = "reading the DEF's wiring and pins"
        layout = Layout(layers, vias)
        nets = read_nets(layout, net_entries, rules)
        special = set()
        for tokens in special_entries:
            # Judge power and ground alone as special wiring
            # A special net of another use would carry signal shapes that this
            # check does not hold to the rule.
            uses = [tokens[index + 2] for index in range(len(tokens) - 2)
                    if tokens[index] == "+" and tokens[index + 1] == "USE"]
            if uses != ["POWER"] and uses != ["GROUND"]:
                raise CheckError(f"special net {tokens[1]} has use {' '.join(uses) or 'none'}, "
                                 f"not POWER or GROUND, which the check does not judge")
            special_wiring(layout, tokens, tokens[1])
            special.add(tokens[1])
        pin_shapes = read_pins(layout, pin_entries, nets, special)
        shape_count = sum(len(shapes) for shapes in layout.shapes.values())
        power_count = sum(len(shapes) for shapes in layout.power.values())
        progress(f"{len(nets)} nets with {shape_count} shapes on {JUDGED_LAYERS[0]} to {JUDGED_LAYERS[-1]}, "
                 f"{pin_shapes} top-level pin shapes, {len(special)} special nets with {power_count} shapes")
        if not layout.rules:
            raise CheckError("no net of the DEF carries a non-default rule, so there is no clock net to check")
        progress(f"{len(layout.rules)} nets carry a non-default rule")

        # Measure each layer
        results = {}
        for layer in JUDGED_LAYERS:
            layer_started = time.time()
            results[layer] = check_layer(layout, layer, rules, dbu, arguments.tapered)
            progress(f"{layer}: {len(results[layer]['pairs'])} shape pairs inside the rule "
                     f"({time.time() - layer_started:.1f} s)")
    except (CheckError, IndexError) as error:
        if isinstance(error, IndexError):
            error = f"an entry ends where more words were expected, while {reading}"
        print(f"clock spacing: FAIL cannot check: {error}", flush=True)
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write(f"clock spacing: FAIL cannot check: {error}\n")
        return 2

    # Summary per rule net and layer
    scale = 1000 / dbu
    violations = []
    for layer in JUDGED_LAYERS:
        violations.extend((layer,) + item for item in cluster(results[layer]["pairs"], GRID_MICRONS * dbu))
    counts = {}
    for layer in JUDGED_LAYERS:
        for shape in layout.shapes[layer]:
            if shape[4] in layout.rules:
                count = counts.setdefault((shape[4], layer), [0, 0])
                count[0] += 1
                count[1] += shape[5]
    say("")
    say("Rule nets by layer, with distances in nm. Closest is the nearest judged shape of another signal net,")
    say("and taper and power count the shape pairs inside the rule that are not judged.")
    say(f"{'net':44} {'layer':5} {'rule':>4} {'shapes':>6} {'tapered':>7} {'closest':>7} {'neighbour':44} "
        f"{'violations':>10} {'taper':>5} {'power':>5}")
    tapered_near = 0
    power_near = 0
    for net in sorted(layout.rules, key=lambda net: layout.names[net]):
        rule = rules[layout.rules[net]]
        for layer in JUDGED_LAYERS:
            if (net, layer) not in counts:
                continue
            own, tapered = counts[(net, layer)]
            limit = rule[layer]["spacing"]
            closest = results[layer]["closest"].get(net)
            if closest:
                closest_text, neighbour = f"{closest[0] * scale:.1f}", layout.names[closest[1]]
            else:
                closest_text, neighbour = (f">{limit * scale:.0f}" if own > tapered or arguments.tapered else "-"), "-"
            count = sum(1 for item in violations if item[0] == layer and net in (item[1], item[2]))
            near_taper = results[layer]["tapered_near"].get(net, 0)
            near_power = results[layer]["power"].get(net, 0)
            tapered_near += near_taper
            power_near += near_power
            say(f"{layout.names[net]:44} {layer:5} {limit * scale:4.0f} {own:6} {tapered:7} {closest_text:>7} "
                f"{neighbour:44} {count:10} {near_taper:5} {near_power:5}")

    # Violations
    say("")
    say("Violations (a distance of 0.0 is a short)")
    say("net_a net_b layer distance_nm rule_nm x_um y_um")
    for layer, net, other_net, distance, limit, (x, y) in sorted(
            violations, key=lambda item: (layout.names[item[1]], item[0], item[3])):
        say(f"{layout.names[net]} {layout.names[other_net]} {layer} {distance * scale:.1f} {limit * scale:.0f} "
            f"{x / dbu:.3f} {y / dbu:.3f}")
    if not violations:
        say("(none)")

    # Notes on what is not judged
    say("")
    left_out = ", ".join(f"{count} on {layer}" for layer, count in sorted(layout.left_out.items()))
    say(f"Not judged: shapes off {JUDGED_LAYERS[0]} to {JUDGED_LAYERS[-1]} ({left_out or 'none'}), "
        "where M1 holds the cells' own pins and their access")
    say(f"Not judged: spacing to the special nets' power shapes, {power_near} pairs with a rule net's shape "
        "inside the rule, though a short to them fails")
    if arguments.tapered:
        say("Judged: tapered wires and vias of rule nets, against the rule like the rest (--tapered)")
    else:
        say(f"Not judged: tapered wires and vias of rule nets, which keep the default rule near pins "
            f"({tapered_near} shape pairs inside the rule), though a short to them fails")
    pairs = len({(item[1], item[2]) for item in violations})
    elapsed = time.time() - started
    if violations:
        verdict = (f"clock spacing: FAIL {plural(len(violations), 'violation')} between "
                   f"{plural(pairs, 'net pair')}, {len(layout.rules)} rule nets checked ({elapsed:.0f} s)")
    else:
        verdict = (f"clock spacing: PASS {len(layout.rules)} rule nets on {JUDGED_LAYERS[0]} to {JUDGED_LAYERS[-1]}, "
                   f"no spacing below the rule and no short ({elapsed:.0f} s)")

    # Write the report before the verdict, which stays the last line
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines + [verdict]) + "\n")
        progress(f"wrote {arguments.report}")
    print(verdict, flush=True)
    return 1 if violations else 0


if __name__ == "__main__":
    # Turn a crash into a failed check with its traceback
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("clock spacing: FAIL cannot check: the check crashed", flush=True)
        sys.exit(2)
