#!/usr/bin/env python3
# Picture of a metal-only change

import argparse
import math
import re
import sys
from pathlib import Path

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("FAIL: change picture: the klayout module is missing; run with $PYTHON_EXE")

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_picture import statements  # noqa: E402

BACKGROUND = 0xffffff
INK = 0x202020
CELL_FRAME = 0xd0d0d0
PIN_CELL_FILL = 0xe2e2e2
PIN_CELL_FRAME = 0x707070
SPARE_FILL = 0xffd21f
SPARE_FRAME = 0x000000
PIN_SHAPE = 0x505050
CLOCK_COLOR = 0x17becf
VIA_COLOR = 0x000000
LEADER_COLOR = 0x404040
LABEL_FRAME = 0xb0b0b0
LAYER_COLORS = {"M1": 0x7f7f7f, "M2": 0x1f4fd8, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0xd62728,
                "M6": 0x9c3fd6, "M7": 0x8c564b, "M8": 0xe377c2, "M9": 0x000000}

# Picture sizes in pixels
LEFT_MARGIN = 46
BOTTOM_MARGIN = 34
TOP_MARGIN = 14
LEGEND_GAP = 22
LEGEND_WIDTH = 320
RIGHT_MARGIN = 10
WIRE_PEN = 3
CLOCK_PEN = 1
LABEL_TEXT = 10
SPARE_TEXT = 13
LEGEND_TEXT = 13
TITLE_TEXT = 16
TICK_TEXT = 11
TEXT_LEAD = 0.5
TEXT_HEIGHT = 1.3
LABEL_PAD = 2
OVERSAMPLING = 2
LABEL_GAP = 4
WIRE_PENALTY = 12
CELL_PENALTY = 6

DEFAULT_REACH_UM = 30.0
DEFAULT_MARGIN_UM = 2.0
GROUP_FRAME_UM = 0.15
CLUSTER_UM = 1.5
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
BLOCKS = ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS",
          "SPACING")
VIEW_SETTINGS = {"background-color": f"#{BACKGROUND:06x}", "grid-visible": "false", "text-font": "2",
                 "apply-text-trans": "true", "text-visible": "true", "text-color": "auto",
                 "text-lazy-rendering": "false", "default-text-size": "1"}
SPARE_GROUP = re.compile(r"spare_g(\d+)_")
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def fail(message):
    sys.exit(f"FAIL: change picture: {message}")


def progress(message):
    print(f"change picture: {message}", flush=True)


def read_lefs(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        block = None
        name = None
        pin = None
        port_layer = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                head = words[0]
                if block is None:
                    if head in BLOCKS:
                        block = head
                        name = words[1] if len(words) > 1 and head not in ("UNITS", "PROPERTYDEFINITIONS",
                                                                            "SPACING") else head
                        if head == "LAYER":
                            layers[name] = {"type": None, "width": None, "order": len(layers)}
                        elif head == "VIA":
                            vias[name] = {"layers": [], "cuts": []}
                        elif head == "MACRO":
                            macros[name] = {"class": "", "size": None, "pins": {}}
                    continue
                if head == "END" and len(words) == 2 and words[1] == name and pin is None:
                    block = name = None
                    continue
                if block == "LAYER":
                    if head == "TYPE" and len(words) >= 2:
                        layers[name]["type"] = words[1]
                    elif head == "WIDTH" and len(words) == 3 and words[2] == ";" and layers[name]["width"] is None:
                        layers[name]["width"] = float(words[1])
                elif block == "VIA":
                    if head == "LAYER" and len(words) >= 2:
                        port_layer = words[1]
                        vias[name]["layers"].append(port_layer)
                    elif head == "RECT" and len(words) >= 5:
                        vias[name]["cuts"].append((port_layer, db.DBox(*(float(value) for value in words[1:5]))))
                elif block == "MACRO":
                    macro = macros[name]
                    if pin is None and head == "CLASS":
                        macro["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif pin is None and head == "SIZE" and len(words) >= 4:
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif pin is None and head == "PIN" and len(words) == 2:
                        pin = words[1]
                        macro["pins"][pin] = []
                    elif pin is None and head == "OBS":
                        pin = ""
                    elif pin and head == "END" and len(words) == 2 and words[1] == pin:
                        pin = None
                    elif pin == "" and head == "END" and len(words) == 1:
                        pin = None
                    elif pin and head == "LAYER" and len(words) >= 2:
                        port_layer = words[1]
                    elif pin and head == "RECT" and len(words) >= 5:
                        try:
                            values = [float(value) for value in words[1:5]]
                        except ValueError:
                            fail(f"{path}:{number}: cannot read {line.strip()[:60]}")
                        macro["pins"][pin].append((port_layer, db.DBox(*values)))
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if missing:
        fail(f"LEF macros without a SIZE: {', '.join(missing[:5])}")
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    if not routing or any(layers[name]["width"] is None for name in routing):
        fail("the LEFs give no routing layers or a routing layer without a WIDTH; the tech LEF must come first")
    return layers, vias, macros


def read_def_vias(path, where, text, scale, layers, vias):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        fail(f"{path}:{where}: cannot read {text[:60]}")
    name = match.group(1)
    via = {"layers": [], "cuts": []}
    for layer, numbers in re.findall(r"\+\s*RECT\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", text):
        values = [int(value) / scale for value in re.findall(r"-?\d+", numbers)]
        via["layers"].append(layer)
        via["cuts"].append((layer, db.DBox(*values)))
    generated = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
    if generated:
        cut_size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", text)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", text)
        array = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
        if not cut_size:
            fail(f"{path}:{where}: via {name} has LAYERS and no CUTSIZE")
        cut_x, cut_y = (int(value) / scale for value in cut_size.groups())
        space_x, space_y = (int(value) / scale for value in spacing.groups()) if spacing else (0.0, 0.0)
        rows, columns = (int(value) for value in array.groups()) if array else (1, 1)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        via["layers"] = list(generated.groups())
        via["cuts"].append((generated.group(2), db.DBox(-width / 2, -height / 2, width / 2, height / 2)))
    if not via["cuts"]:
        fail(f"{path}:{where}: cannot read via {name}")
    vias[name] = via


def route_shapes(path, where, text, scale, layers, vias, widths):
    # Walk the regular wiring: a layer, then points, vias and patches, and
    # NEW for each further piece.
    tokens = re.findall(r"[()]|[^\s()]+", text)
    wires = []
    cuts = []
    position = 0
    routing = False
    layer = None
    point = None
    taper = False

    def number(token, previous):
        if token == "*":
            if previous is None:
                fail(f"{path}:{where}: '*' without a point before it")
            return previous
        try:
            return int(token) / scale
        except ValueError:
            fail(f"{path}:{where}: cannot read '{token}' in a route")

    def take_layer(name):
        if name not in layers or layers[name]["type"] != "ROUTING":
            fail(f"{path}:{where}: no routing layer {name}")
        return name

    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            position += 2
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer = take_layer(tokens[position])
                position += 1
                point = None
                taper = False
            continue
        if not routing:
            position += 1
            continue
        if token == "NEW":
            layer = take_layer(tokens[position + 1])
            position += 2
            point = None
            taper = False
        elif token == "TAPER":
            taper = True
            position += 1
        elif token == "VIRTUAL":
            point = None
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "RECT":
            if point is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                fail(f"{path}:{where}: cannot read a RECT in a route")
            values = [int(value) / scale for value in tokens[position + 2:position + 6]]
            wires.append((layer, db.DBox(point.x + values[0], point.y + values[1],
                                         point.x + values[2], point.y + values[3])))
            position += 7
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                fail(f"{path}:{where}: cannot read a point in a route")
            here = db.DPoint(number(values[0], point.x if point else None),
                             number(values[1], point.y if point else None))
            if point is not None:
                width = layers[layer]["width"] if taper else widths.get(layer, layers[layer]["width"])
                wires.append((layer, segment(point, here, width)))
            point = here
            position = close + 1
        elif token == ";":
            break
        else:
            name = token
            if name not in vias:
                fail(f"{path}:{where}: no via {name}")
            if point is None:
                fail(f"{path}:{where}: via {name} without a point")
            for cut_layer, box in vias[name]["cuts"]:
                if layers.get(cut_layer, {}).get("type") == "CUT":
                    cuts.append(box.moved(db.DVector(point.x, point.y)))
            metals = [item for item in vias[name]["layers"] if layers.get(item, {}).get("type") == "ROUTING"]
            others = [item for item in metals if item != layer]
            if others:
                layer = others[0]
            position += 1
            if position < len(tokens) and tokens[position] in ORIENTATIONS:
                position += 1
    return wires, cuts


def segment(start, end, width):
    # Extend each end by half the width, as a DEF wire without an extension
    # value does.
    half = width / 2
    return db.DBox(min(start.x, end.x) - half, min(start.y, end.y) - half,
                   max(start.x, end.x) + half, max(start.y, end.y) + half)


def read_def(path, macros, layers, vias, wanted):
    scale = None
    die = None
    design = None
    components = {}
    nets = {}
    clocks = []
    rule_widths = {}
    complete = False
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    clock_use = re.compile(r"\+\s*USE\s+CLOCK\b")
    rule_use = re.compile(r"\+\s*NONDEFAULTRULE\s+(\S+)")
    with open(path, errors="replace") as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) > 1:
                design = words[1]
            elif keyword == "UNITS":
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line.strip())
                if not match:
                    fail(f"{path}:{number}: cannot read {line.strip()[:60]}")
                scale = int(match.group(1))
            elif keyword == "DIEAREA":
                points = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                if len(points) < 4:
                    fail(f"{path}:{number}: cannot read {line.strip()[:60]}")
                die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS"):
                if scale is None:
                    fail(f"{path}:{number}: {keyword} before UNITS")
                for where, text in statements(path, lines, "END " + keyword):
                    if keyword == "VIAS":
                        read_def_vias(path, where, text, scale, layers, vias)
                    elif keyword == "NONDEFAULTRULES":
                        rule = re.match(r"-\s+(\S+)", text).group(1)
                        rule_widths[rule] = {layer: int(width) / scale for layer, width
                                             in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)}
                    elif keyword == "COMPONENTS":
                        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                        spot = placement.search(text)
                        if not match or not spot:
                            fail(f"{path}:{where}: cannot read a placed component in {text[:60]}")
                        if match.group(2) not in macros:
                            fail(f"{path}:{where}: no LEF macro {match.group(2)} for {match.group(1)}")
                        if spot.group(4) not in ORIENTATIONS:
                            fail(f"{path}:{where}: unknown orientation {spot.group(4)}")
                        components[match.group(1)] = (match.group(2), int(spot.group(2)) / scale,
                                                      int(spot.group(3)) / scale, spot.group(4))
                    else:
                        match = re.match(r"-\s+(\S+)", text)
                        if not match:
                            fail(f"{path}:{where}: cannot read {text[:60]}")
                        name = match.group(1)
                        is_clock = bool(clock_use.search(text))
                        if name not in wanted and not is_clock:
                            continue
                        rule = rule_use.search(text)
                        if rule and rule.group(1) not in rule_widths:
                            fail(f"{path}:{where}: net {name} names an unknown rule {rule.group(1)}")
                        widths = rule_widths[rule.group(1)] if rule else {}
                        head = text.split("+", 1)[0]
                        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                        wires, cuts = route_shapes(path, where, text, scale, layers, vias, widths)
                        if name in wanted:
                            nets[name] = {"pins": pins, "wires": wires, "cuts": cuts}
                        if is_clock:
                            clocks.extend((name, box) for _, box in wires)
            elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                complete = True
    if scale is None or die is None or design is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA, so it is no DEF that can be read")
    if not complete:
        fail(f"{path} ends before END DESIGN")
    return design, die, components, nets, clocks


def placed(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    turn = db.DTrans(ORIENTATIONS[orient])
    box = turn * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(x - box.left, y - box.bottom)) * turn


def cell_box(component, macros):
    width, height = macros[component[0]]["size"]
    return placed(component, macros) * db.DBox(0, 0, width, height)


def gap(first, second):
    dx = max(first.left - second.right, second.left - first.right, 0.0)
    dy = max(first.bottom - second.top, second.bottom - first.top, 0.0)
    return math.hypot(dx, dy)


def cluster(boxes, reach):
    clusters = []
    for box in boxes:
        joined = [other for other in clusters if gap(box, other) <= reach]
        for other in joined:
            clusters.remove(other)
            box += other
        clusters.append(box)
    # Joining can bring two earlier clusters within reach of each other
    if len(clusters) < len(boxes):
        return cluster(clusters, reach)
    return clusters


def shown_name(name):
    return SYNTHESIS_SUFFIX.sub("", name.replace("\\", ""))


def new_view(layout):
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in VIEW_SETTINGS.items():
        view.set_config(key, value)
    view.max_hier()
    return view


def font_advances():
    # Measure the view's font, which is proportional: each character is
    # drawn ten times in a row and its advance taken from the row's extent.
    size = 20
    band = 32
    repeat = 10
    characters = [chr(code) for code in range(33, 127)]
    rows = [character * repeat for character in characters] + ["i" + " " * repeat + "i", "ii"]
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("font")
    shapes = top.shapes(layout.layer(1, 0))
    for position, text in enumerate(rows):
        label = db.DText(text, db.DTrans(db.DVector(4, 8 + band * position)))
        label.size = size
        shapes.insert(label)
    width = size * repeat * 2
    height = band * len(rows) + 8
    view = new_view(layout)
    properties = view.begin_layers()
    current = properties.current().dup()
    current.frame_color = current.fill_color = 0
    current.width = 0
    view.set_layer_properties(properties, current)
    image = view.get_pixels_with_options(width, height, 0, 1, 0, db.DBox(0, 0, width, height))
    extents = []
    for position in range(len(rows)):
        base = height - (8 + band * position)
        inked = [x for x in range(width) for y in range(max(base - band + 4, 0), min(base + 8, height))
                 if image.pixel(x, y) & 0xffffff != BACKGROUND]
        extents.append(max(inked) - min(inked) if inked else 0)
    advances = {character: extent / repeat / size for character, extent in zip(characters, extents)}
    advances[" "] = (extents[-2] - extents[-1]) / repeat / size
    if min(advances[character] for character in "0aW_") <= 0:
        fail("the font of the view drew no text")
    return advances


def tick_step(span):
    for step in (1, 2, 5, 10, 20, 50, 100):
        if span / step <= 8:
            return step
    return 200


def main():
    parser = argparse.ArgumentParser(description="Picture of the window of a final layout around a metal-only change")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", nargs="+", required=True, help="spare cells that the change uses")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um; by default the used spares and the nearby pins of the changed nets")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="width of the picture in pixels")
    args = parser.parse_args()

    # Read the changed nets
    for path in (args.nets, args.def_file):
        if not Path(path).is_file():
            fail(f"no file {path}")
    changed = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    if not changed:
        fail(f"{args.nets} names no net")
    progress(f"{len(changed)} changed nets from {args.nets}, {len(args.spares)} used spares")

    # Read the LEFs and the DEF
    layers, vias, macros = read_lefs(args.lefs)
    progress(f"{len(macros)} macros, {len(vias)} vias and "
             f"{sum(1 for layer in layers.values() if layer['type'] == 'ROUTING')} routing layers from "
             f"{len(args.lefs)} LEFs")
    design, die, components, nets, clocks = read_def(args.def_file, macros, layers, vias, set(changed))
    progress(f"{design}: {len(components)} components, {len(nets)} of the changed nets and "
             f"{len(clocks)} clock wire shapes of {len({name for name, _ in clocks})} clock nets read")
    missing_nets = [name for name in changed if name not in nets]
    missing_spares = [name for name in args.spares if name not in components]
    if missing_nets:
        fail(f"changed nets missing from {args.def_file}: {', '.join(missing_nets)}")
    if missing_spares:
        fail(f"used spares missing from {args.def_file}: {', '.join(missing_spares)}")
    unrouted = [name for name in changed if not nets[name]["wires"]]
    if unrouted:
        fail(f"changed nets without a wire: {', '.join(unrouted)}")
    for name in changed:
        for cell, _ in nets[name]["pins"]:
            if cell != "PIN" and cell not in components:
                fail(f"net {name} has a pin on {cell}, which is no component")

    # Take the window
    spare_boxes = {name: cell_box(components[name], macros) for name in args.spares}
    spare_pins = {name: set() for name in args.spares}
    pin_cells = {}
    ports = 0
    for name in changed:
        for cell, pin in nets[name]["pins"]:
            if cell == "PIN":
                ports += 1
            elif cell in spare_pins:
                spare_pins[cell].add(pin)
            else:
                pin_cells.setdefault(cell, set()).add(pin)
    idle = [name for name, pins in spare_pins.items() if not pins]
    if idle:
        fail(f"used spares on none of the changed nets: {', '.join(idle)}")
    if ports:
        progress(f"{ports} top-level pins on the changed nets are not drawn")
    if args.window:
        x0, y0, x1, y1 = args.window
        window = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        source = "from the arguments"
    else:
        window = db.DBox()
        for box in spare_boxes.values():
            window += box
        for cell in pin_cells:
            box = cell_box(components[cell], macros)
            if min(gap(box, spare) for spare in spare_boxes.values()) <= DEFAULT_REACH_UM:
                window += box
        window = window.enlarged(DEFAULT_MARGIN_UM, DEFAULT_MARGIN_UM)
        source = (f"around the used spares and the changed nets' pins within {DEFAULT_REACH_UM:.0f} um of them, "
                  f"with {DEFAULT_MARGIN_UM:.0f} um margin")
    window = window & die
    if window.empty() or window.width() <= 0 or window.height() <= 0:
        fail("the window lies outside the die")
    progress(f"window x {window.left:.2f} to {window.right:.2f} um, y {window.bottom:.2f} to {window.top:.2f} um "
             f"({source})")

    # Scale the picture to its width
    plot_pixels = args.width - LEFT_MARGIN - LEGEND_GAP - LEGEND_WIDTH - RIGHT_MARGIN
    if plot_pixels < 200:
        fail(f"a width of {args.width} pixels leaves no room for the window")
    um = window.width() / plot_pixels

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    styles = {}

    def layer(fill, frame=None, pen=1, filled=True):
        index = layout.layer(len(styles) + 1, 0)
        styles[index] = (fill, fill if frame is None else frame, pen, filled)
        return top.shapes(index)

    def add_text(shapes, text, x, y, pixels, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.size = pixels * um
        label.halign = halign
        label.valign = valign
        shapes.insert(label)

    advances = font_advances()

    def text_width(text, pixels):
        return (sum(advances.get(character, 1.0) for character in text) + TEXT_LEAD) * pixels * um

    # Draw the cell outlines
    outlines = layer(CELL_FRAME, pen=1, filled=False)
    in_window = 0
    for name, component in components.items():
        box = cell_box(component, macros)
        if box.overlaps(window) and name not in args.spares and name not in pin_cells:
            outlines.insert(box & window)
            in_window += 1
    progress(f"{in_window} cell outlines in the window")

    # Fill the cells on the changed nets and mark their pins
    pin_fill = layer(PIN_CELL_FILL, PIN_CELL_FRAME)
    pin_shapes = layer(PIN_SHAPE, pen=2)
    singles = []
    groups = {}
    for cell, pins in sorted(pin_cells.items()):
        box = cell_box(components[cell], macros)
        if not box.overlaps(window):
            continue
        pin_fill.insert(box & window)
        group = SPARE_GROUP.match(cell)
        if group:
            groups.setdefault(group.group(1), []).append(box)
        else:
            singles.append((cell, box))
        transform = placed(components[cell], macros)
        master = macros[components[cell][0]]
        for pin in pins:
            if pin not in master["pins"]:
                fail(f"no pin {pin} on {components[cell][0]} in the LEFs")
            for _, rect in master["pins"][pin]:
                pin_shapes.insert(transform * rect)
    clusters = []
    for number, boxes in sorted(groups.items()):
        for box in cluster(boxes, CLUSTER_UM):
            clusters.append((number, box))
    progress(f"{len(singles)} cells and {len(clusters)} clusters of other spares from {len(groups)} groups "
             "on the changed nets' pins in the window")

    # Fill the used spares
    spare_fill = layer(SPARE_FILL, SPARE_FRAME, pen=2)
    spares_in_window = []
    for name, box in sorted(spare_boxes.items()):
        if box.overlaps(window):
            spare_fill.insert(box & window)
            spares_in_window.append((name, box))
            master = macros[components[name][0]]
            transform = placed(components[name], macros)
            for pin in spare_pins[name]:
                for _, rect in master["pins"].get(pin, []):
                    pin_shapes.insert(transform * rect)
    progress(f"{len(spares_in_window)} of {len(spare_boxes)} used spares in the window")

    # Frame the other spare cells by group
    group_frames = layer(INK, pen=1)
    for number, box in clusters:
        box = box.enlarged(GROUP_FRAME_UM, GROUP_FRAME_UM)
        group_frames.insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                      db.DPoint(box.right, box.bottom), box.p1], um))

    # Draw the clock nets thin
    clock_shapes = layer(CLOCK_COLOR, pen=CLOCK_PEN)
    clock_count = 0
    clock_nets = set()
    for name, box in clocks:
        if box.overlaps(window):
            clock_shapes.insert(box & window)
            clock_nets.add(name)
            clock_count += 1
    progress(f"{clock_count} wire shapes of {len(clock_nets)} clock nets in the window")

    # Draw the changed nets' wires by layer, lowest first
    wire_layers = {}
    wire_boxes = []
    nets_in_window = []
    cut_shapes = []
    for name in changed:
        seen = False
        for metal, box in nets[name]["wires"]:
            if box.overlaps(window):
                wire_layers.setdefault(metal, []).append(box & window)
                wire_boxes.append(box)
                seen = True
        for box in nets[name]["cuts"]:
            if box.overlaps(window):
                cut_shapes.append(box)
        if seen:
            nets_in_window.append(name)
    if not wire_boxes:
        fail("the window holds no wire of the changed nets")
    metals = sorted(wire_layers, key=lambda item: layers[item]["order"])
    for metal in metals:
        shapes = layer(LAYER_COLORS.get(metal, INK), pen=WIRE_PEN)
        for box in wire_layers[metal]:
            shapes.insert(box)
    vias_drawn = layer(VIA_COLOR, pen=2)
    for box in cut_shapes:
        vias_drawn.insert(box)
    outside = [name for name in changed if name not in nets_in_window]
    progress(f"{len(nets_in_window)} changed nets with {len(wire_boxes)} wire shapes and {len(cut_shapes)} vias "
             f"in the window on {', '.join(metals)}; outside: {', '.join(outside) if outside else 'none'}")

    # Place the labels clear of each other and of the wires
    leaders = layer(LEADER_COLOR, pen=1)
    label_fill = layer(BACKGROUND, LABEL_FRAME, pen=1)
    label_text = layer(INK, pen=0)
    marked = [box for _, box in spares_in_window] + [box for _, box in singles] + [box for _, box in clusters]
    labels = []

    def place(text, box, pixels):
        width = text_width(text, pixels) + 2 * LABEL_PAD * um
        height = (TEXT_HEIGHT * pixels + 2 * LABEL_PAD) * um
        pitch = height + 2 * um
        reach = db.DBox(box.left - 3 * width, box.bottom - 30 * pitch, box.right + 3 * width, box.top + 30 * pitch)
        near_wires = [other for other in wire_boxes if other.overlaps(reach)]
        near_cells = [other for other in marked if other.overlaps(reach) and other != box]
        best = None
        for rows in range(-30, 31):
            y = box.center().y + rows * pitch - height / 2
            starts = [box.right + LABEL_GAP * um + step * width / 4 for step in range(9)]
            starts += [box.left - LABEL_GAP * um - width - step * width / 4 for step in range(9)]
            if rows:
                starts.append(box.center().x - width / 2)
            for x in starts:
                candidate = db.DBox(x, y, x + width, y + height)
                if not window.contains(candidate.p1) or not window.contains(candidate.p2):
                    continue
                if any(candidate.overlaps(other.enlarged(um, um)) for other in labels):
                    continue
                nearest = db.DPoint(min(max(box.center().x, candidate.left), candidate.right),
                                    min(max(box.center().y, candidate.bottom), candidate.top))
                cost = nearest.distance(box.center())
                cost += WIRE_PENALTY * pitch * sum(1 for other in near_wires if candidate.overlaps(other))
                cost += CELL_PENALTY * pitch * sum(1 for other in near_cells if candidate.overlaps(other))
                if best is None or cost < best[0]:
                    best = (cost, candidate, nearest)
        if best is None:
            fail(f"no room in the window for the label of {text}")
        _, candidate, nearest = best
        labels.append(candidate)
        label_fill.insert(candidate)
        add_text(label_text, text, candidate.left + LABEL_PAD * um, candidate.center().y, pixels,
                 valign=db.VAlign.VAlignCenter)
        if not candidate.enlarged(2 * um, 2 * um).overlaps(box):
            leaders.insert(db.DPath([nearest, box.center()], 0))

    for name, box in sorted(spares_in_window, key=lambda item: -item[1].center().y):
        place(shown_name(name), box, SPARE_TEXT)
    for number, box in sorted(clusters, key=lambda item: -item[1].center().y):
        place(f"spare_g{number}_*", box.enlarged(GROUP_FRAME_UM, GROUP_FRAME_UM), LABEL_TEXT)
    for name, box in sorted(singles, key=lambda item: -item[1].center().y):
        place(shown_name(name), box, LABEL_TEXT)
    progress(f"{len(labels)} labels placed")

    # Frame the window and mark its coordinates
    frame = layer(INK, pen=1)
    frame.insert(db.DPath([window.p1, db.DPoint(window.left, window.top), window.p2,
                           db.DPoint(window.right, window.bottom), window.p1], um))
    ticks = layer(INK, pen=0)
    step = tick_step(max(window.width(), window.height()))
    value = math.ceil(window.left / step) * step
    while value <= window.right + 1e-9:
        frame.insert(db.DBox(value - 0.5 * um, window.bottom - 6 * um, value + 0.5 * um, window.bottom))
        add_text(ticks, f"{value:g}", value, window.bottom - 8 * um, TICK_TEXT, db.HAlign.HAlignCenter,
                 db.VAlign.VAlignTop)
        value += step
    value = math.ceil(window.bottom / step) * step
    while value <= window.top + 1e-9:
        frame.insert(db.DBox(window.left - 6 * um, value - 0.5 * um, window.left, value + 0.5 * um))
        add_text(ticks, f"{value:g}", window.left - 8 * um, value, TICK_TEXT, db.HAlign.HAlignRight,
                 db.VAlign.VAlignCenter)
        value += step

    # Write the legend east of the window
    legend = layer(INK, pen=0)
    left = window.right + LEGEND_GAP * um
    line = LEGEND_TEXT * 1.8 * um
    swatch = LEGEND_TEXT * 1.1 * um
    row = window.top - TITLE_TEXT * um
    add_text(legend, design, left, row, TITLE_TEXT)
    row -= line
    add_text(legend, "changed nets and used spares", left, row, LEGEND_TEXT)
    row -= line
    add_text(legend, f"x {window.left:.2f} to {window.right:.2f} um", left, row, LEGEND_TEXT)
    row -= line * 0.9
    add_text(legend, f"y {window.bottom:.2f} to {window.top:.2f} um ", left, row, LEGEND_TEXT)
    row -= line * 1.5
    entries = [(LAYER_COLORS.get(metal, INK), None, "box", f"{metal} of the changed nets") for metal in metals]
    entries.append((VIA_COLOR, None, "via", "vias of the changed nets"))
    entries.append((CLOCK_COLOR, None, "line", f"clock nets ({len(clock_nets)})"))
    entries.append((SPARE_FILL, SPARE_FRAME, "box", f"used spares ({len(spares_in_window)})"))
    entries.append((PIN_CELL_FILL, PIN_CELL_FRAME, "box", "cells on the changed nets"))
    entries.append((PIN_SHAPE, None, "pin", "pins on the changed nets"))
    entries.append((INK, None, "frame", "other spares, by group"))
    entries.append((BACKGROUND, CELL_FRAME, "box", "other cells"))
    for fill, edge, kind, text in entries:
        shapes = layer(fill, edge, pen=1)
        middle = row + swatch / 2
        if kind == "line":
            shapes.insert(db.DBox(left, middle - 0.5 * um, left + swatch, middle + 0.5 * um))
        elif kind == "pin":
            shapes.insert(db.DBox(left + swatch / 2 - um, row, left + swatch / 2 + um, row + swatch))
        elif kind == "via":
            shapes.insert(db.DBox(left + swatch / 2 - 2 * um, middle - 2 * um, left + swatch / 2 + 2 * um,
                                  middle + 2 * um))
        elif kind == "frame":
            shapes.insert(db.DPath([db.DPoint(left, row), db.DPoint(left, row + swatch),
                                    db.DPoint(left + swatch, row + swatch), db.DPoint(left + swatch, row),
                                    db.DPoint(left, row)], um))
        else:
            shapes.insert(db.DBox(left, row, left + swatch, row + swatch))
        add_text(legend, text, left + swatch + 8 * um, middle, LEGEND_TEXT, valign=db.VAlign.VAlignCenter)
        row -= line

    # Note what the picture leaves out
    notes = [f"{len(nets_in_window)} of the {len(changed)} changed nets have wires in the window."]
    if outside:
        notes.append(f"Outside it: {', '.join(outside)}.")
    notes.append("Wire and clock widths are drawn wider than they are, so gaps look smaller than they are.")
    notes.append("Flop names are shown without the synthesis suffix ($_DFF_P_).")
    row -= line * 0.3
    note_text = LEGEND_TEXT * 0.85
    for note in notes:
        current = ""
        for word in note.split():
            if current and text_width(f"{current} {word}", note_text) > LEGEND_WIDTH * um:
                add_text(legend, current, left, row, note_text)
                row -= line * 0.75
                current = ""
            current = f"{current} {word}".strip()
        add_text(legend, current, left, row, note_text)
        row -= line * 1.05

    # Draw a scale bar
    bar = max(tick_step(window.width()) / 2, 1)
    row -= line * 0.5
    layer(INK).insert(db.DBox(left, row, left + bar, row + 3 * um))
    add_text(legend, f"{bar:g} um", left + bar + 8 * um, row + 1.5 * um, LEGEND_TEXT, valign=db.VAlign.VAlignCenter)

    # Render without grid or rulers
    bottom = min(window.bottom - BOTTOM_MARGIN * um, row - BOTTOM_MARGIN * um)
    view_box = db.DBox(window.left - LEFT_MARGIN * um, bottom,
                       window.right + (LEGEND_GAP + LEGEND_WIDTH + RIGHT_MARGIN) * um, window.top + TOP_MARGIN * um)
    height = round(view_box.height() / um)
    view = new_view(layout)
    properties = view.begin_layers()
    while not properties.at_end():
        current = properties.current().dup()
        index = layout.layer(current.source_layer, 0)
        fill, edge, pen, filled = styles[index]
        current.fill_color = fill
        current.frame_color = edge
        current.width = pen
        current.dither_pattern = 0 if filled else 1
        view.set_layer_properties(properties, current)
        properties.next()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, OVERSAMPLING, 0, view_box, False)
    written = Path(args.out)
    if not written.is_file() or written.stat().st_size == 0:
        fail(f"no picture written to {args.out}")
    progress(f"wrote {args.out} ({args.width} x {height} pixels, {written.stat().st_size // 1024} kB)")


if __name__ == "__main__":
    main()
