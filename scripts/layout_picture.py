#!/usr/bin/env python3
# Layout picture by unit

import argparse
import re
import sys
from pathlib import Path

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("FAIL: picture: the klayout module is missing; run with $PYTHON_EXE")

BACKGROUND = 0xffffff
INK = 0x202020
MACRO_FILL = 0xdcdcdc
UNIT_COLORS = [0xd62728, 0x9467bd, 0xe6b800, 0xff7f0e, 0x2ca02c, 0x8c564b, 0xe377c2, 0x17becf]
ARRAY_DARK = (0x08, 0x30, 0x6b)
ARRAY_LIGHT = (0x9e, 0xca, 0xe1)
TOP_COLOR = 0x606060
HOLD_COLOR = 0xc8b99a
BUFFER_COLOR = 0xa8a8a8
SPARE_COLOR = 0x000000
SPARE_FRAME_UM = 1.5
PIN_COLORS = [0x00897b, 0xf4511e, 0x3949ab, 0xc2185b, 0x7cb342, 0x6d4c41]
OTHER_PIN_COLOR = 0x808080

PIN_LENGTH = 4.0
PIN_WIDTH = 0.25
MARGIN = 3.0
LEGEND_GAP = 8.0
TEXT_ADVANCE = 0.9
LINE_PITCH = 1.5
TAG_SIZE = 2.6

HOLD_NAME = re.compile(r"hold\d+$")
BUFFER_NAME = re.compile(r"(rebuffer|input|output|load_slew|wire|max_cap|max_length|split|remap|place)\d+$"
                         r"|clk(buf|load|inv)_")
ARRAY_NAME = re.compile(r"(.+)\[(\d+)\]$")
SPARE_NAME = re.compile(r"spare_g(\d+)_")


def fail(message):
    sys.exit(f"FAIL: picture: {message}")


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if missing:
        fail(f"LEF macros without a SIZE: {', '.join(missing[:5])}")
    return macros


def statements(path, lines, end):
    # Join a section's lines into statements, because a writer may wrap one
    # over several lines.
    text = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                fail(f"{path}:{number}: statement not closed before {end}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)
            text = []
    fail(f"{path} ends before {end}")


def read_def(path, macros):
    units_per_um = None
    die = None
    design = None
    components = []
    pins = []
    complete = False
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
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
                units_per_um = int(match.group(1))
            elif keyword == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) < 4:
                    fail(f"{path}:{number}: cannot read {line.strip()[:60]}")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif keyword in ("COMPONENTS", "PINS"):
                if len(words) < 2 or not words[1].isdigit():
                    fail(f"{path}:{number}: cannot read {line.strip()[:60]}")
                declared = int(words[1])
                found = 0
                for where, text in statements(path, lines, "END " + keyword):
                    found += 1
                    match = re.match(r"-\s+(\S+)\s+(\S+)", text)
                    if not match:
                        fail(f"{path}:{where}: cannot read {text[:60]}")
                    spot = placement.search(text)
                    supply = re.search(r"\+\s*USE\s+(POWER|GROUND)", text)
                    if keyword == "COMPONENTS":
                        if not spot:
                            fail(f"{path}:{where}: component {match.group(1)} is not placed")
                        if match.group(2) not in macros:
                            fail(f"{path}:{where}: no LEF macro {match.group(2)} for {match.group(1)}")
                        components.append((match.group(1), match.group(2), int(spot.group(2)),
                                           int(spot.group(3)), spot.group(4)))
                    elif not supply:
                        if not spot:
                            fail(f"{path}:{where}: pin {match.group(1)} is not placed")
                        pins.append((match.group(1), int(spot.group(2)), int(spot.group(3))))
                if found != declared:
                    fail(f"{path}: {keyword} declares {declared} and holds {found}")
            elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                complete = True
    if units_per_um is None or die is None or design is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA, so it is no DEF that can be read")
    if not complete:
        fail(f"{path} ends before END DESIGN")
    return design, units_per_um, die, components, pins


def unit_of(name):
    # The netlist is flat, so the unit is the name up to the first hierarchy
    # separator that is not escaped.
    match = re.match(r"((?:\\.|[^./\\])+)[./]", name)
    if not match:
        return None
    return match.group(1).replace("\\", "")


def blend(index, count):
    share = index / max(count - 1, 1)
    red, green, blue = (round(dark + (light - dark) * share) for dark, light in zip(ARRAY_DARK, ARRAY_LIGHT))
    return (red << 16) | (green << 8) | blue


def group_cells(components, macros, min_unit_cells):
    cells = []
    hard = []
    for name, master, x, y, orient in components:
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            hard.append((name, master, x, y, orient))
        elif kind.startswith("CORE") and not kind.startswith(("CORE SPACER", "CORE WELLTAP")):
            cells.append((name, master, x, y, orient))
    counts = {}
    for name, *_ in cells:
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1

    # Gather arrays of units (gen_lane[0] to gen_lane[15]) into one family
    families = {}
    for unit, count in counts.items():
        match = ARRAY_NAME.match(unit or "")
        if match:
            families.setdefault(match.group(1), []).append((int(match.group(2)), unit, count))
    family_of = {}
    for base, members in families.items():
        if len(members) > 1 and sum(count for *_, count in members) >= min_unit_cells:
            for index, unit, _ in members:
                family_of[unit] = base

    # Take colors in name order, so that a unit keeps its color from one release to the next
    units = sorted(unit for unit, count in counts.items()
                   if unit and unit not in family_of and count >= min_unit_cells)
    groups = {}
    for position, base in enumerate(sorted(set(family_of.values()))):
        indices = sorted(index for index, *_ in families[base])
        label = f"{base}[{indices[0]}] to [{indices[-1]}]"
        groups[base] = {"label": label, "color": None, "ramp": indices, "cells": [], "rank": position}
    for position, unit in enumerate(units):
        groups[unit] = {"label": unit, "color": UNIT_COLORS[position % len(UNIT_COLORS)],
                        "cells": [], "rank": 10 + position}
    groups["top"] = {"label": f"top level and units under {min_unit_cells} cells", "color": TOP_COLOR,
                     "cells": [], "rank": 100}
    groups["hold"] = {"label": "hold buffers", "color": HOLD_COLOR, "cells": [], "rank": 101}
    groups["buffer"] = {"label": "repair, port and clock buffers", "color": BUFFER_COLOR, "cells": [],
                        "rank": 102}
    groups["spare"] = {"label": "spare cells, each group framed", "color": SPARE_COLOR, "cells": [], "rank": 103}

    for cell in cells:
        name = cell[0]
        unit = unit_of(name)
        if unit in family_of:
            groups[family_of[unit]]["cells"].append((int(ARRAY_NAME.match(unit).group(2)),) + cell)
        elif unit in groups:
            groups[unit]["cells"].append((None,) + cell)
        elif unit is None and SPARE_NAME.match(name):
            groups["spare"]["cells"].append((None,) + cell)
        elif unit is None and HOLD_NAME.match(name):
            groups["hold"]["cells"].append((None,) + cell)
        elif unit is None and BUFFER_NAME.match(name):
            groups["buffer"]["cells"].append((None,) + cell)
        else:
            groups["top"]["cells"].append((None,) + cell)
    ordered = sorted((group for group in groups.values() if group["cells"]), key=lambda group: group["rank"])
    return ordered, hard


def outline(master, x, y, orient, macros, units_per_um):
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units_per_um, y / units_per_um, x / units_per_um + width, y / units_per_um + height)


def add_text(shapes, text, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def wrap(name, columns):
    parts = re.findall(r"[^./]+[./]?", name)
    lines = [""]
    for part in parts:
        if lines[-1] and len(lines[-1]) + len(part) > columns:
            lines.append("")
        lines[-1] += part
    return lines


def wrap_words(text, columns):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > columns:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def main():
    parser = argparse.ArgumentParser(description="Picture of a final DEF: units, macros and pins, no routing")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--height", type=int, default=1200, help="height of the picture in pixels")
    parser.add_argument("--min-unit-cells", type=int, default=100,
                        help="smaller units are drawn with the top level")
    args = parser.parse_args()

    for path in [args.def_file] + args.lefs:
        if not Path(path).is_file():
            fail(f"no file {path}")
    if not 200 <= args.height <= 4000:
        fail(f"a height of {args.height} pixels is out of range")

    # Read the LEFs and the DEF
    macros = read_lefs(args.lefs)
    print(f"picture: {len(macros)} macros from {len(args.lefs)} LEFs", flush=True)
    design, units_per_um, die_units, components, pins = read_def(args.def_file, macros)
    print(f"picture: {design}: {len(components)} components and {len(pins)} signal pins", flush=True)
    groups, hard = group_cells(components, macros, args.min_unit_cells)
    if not groups:
        fail(f"{args.def_file} holds no standard cells to draw")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    die = db.DBox(*(value / units_per_um for value in die_units))
    styles = {}

    def layer(color, width=1, frame=None):
        index = layout.layer(len(styles) + 1, 0)
        styles[index] = (color, color if frame is None else frame, width)
        return top.shapes(index)

    # Give text a line width of 0, because any other width marks each text's
    # origin with a dot.

    # Draw the cells group by group
    centers = {}
    for group in groups:
        if group.get("ramp"):
            shades = {}
            for index in group["ramp"]:
                shades[index] = layer(blend(group["ramp"].index(index), len(group["ramp"])))
            for index, name, master, x, y, orient in group["cells"]:
                box = outline(master, x, y, orient, macros, units_per_um)
                shades[index].insert(box)
                centers.setdefault(index, []).append(box.center())
        else:
            shapes = layer(group["color"])
            for _, name, master, x, y, orient in group["cells"]:
                shapes.insert(outline(master, x, y, orient, macros, units_per_um))
        print(f"picture: {len(group['cells']):6d} cells of {group['label']}", flush=True)

    # Frame each spare group
    spare_groups = {}
    for group in groups:
        if group["label"].startswith("spare"):
            for _, name, master, x, y, orient in group["cells"]:
                box = outline(master, x, y, orient, macros, units_per_um)
                number = SPARE_NAME.match(name).group(1)
                spare_groups[number] = spare_groups[number] + box if number in spare_groups else box
    if spare_groups:
        frames = layer(SPARE_COLOR)
        for number, box in sorted(spare_groups.items()):
            box = box.enlarged(SPARE_FRAME_UM, SPARE_FRAME_UM)
            frames.insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                    db.DPoint(box.right, box.bottom), box.p1], 0.5))
        for group in groups:
            if group["label"].startswith("spare"):
                group["label"] = f"spare cells ({len(group['cells'])}), {len(spare_groups)} groups framed"
        print(f"picture: {len(spare_groups)} spare groups framed", flush=True)

    # Tag each member of an array at its median cell, moving a tag east past any it would cover
    tag_fill = layer(BACKGROUND, 1, INK)
    tag_text = layer(INK, 0)
    tags = []
    for index, points in sorted(centers.items()):
        x = sorted(point.x for point in points)[len(points) // 2]
        y = sorted(point.y for point in points)[len(points) // 2]
        width = len(str(index)) * TEXT_ADVANCE * TAG_SIZE + 1.2
        tag = db.DBox(x - width / 2, y - TAG_SIZE * 0.75, x + width / 2, y + TAG_SIZE * 0.75)
        while any(tag.enlarged(0.4, 0.4).overlaps(other) for other in tags):
            tag = tag.moved(tag.width() + 0.8, 0)
        tags.append(tag)
        tag_fill.insert(tag)
        add_text(tag_text, str(index), tag.center().x, tag.center().y, TAG_SIZE,
                 db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # Draw the macros with their whole names
    macro_shapes = layer(MACRO_FILL)
    macro_frames = layer(INK)
    names = layer(INK, 0)
    for name, master, x, y, orient in sorted(hard):
        box = outline(master, x, y, orient, macros, units_per_um)
        macro_shapes.insert(box)
        macro_frames.insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                      db.DPoint(box.right, box.bottom), box.p1], 0.3))
        shown = name.replace("\\", "")
        room = box.width() - 2.0
        longest = max(len(part) for part in re.findall(r"[^./]+[./]?", shown))
        size = min(2.5, room / (longest * TEXT_ADVANCE))
        lines = wrap(shown, int(room / (size * TEXT_ADVANCE)))
        first = box.center().y + (len(lines) - 1) * LINE_PITCH * size / 2
        for row, text in enumerate(lines):
            add_text(names, text, box.center().x, first - row * LINE_PITCH * size, size,
                     db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
    print(f"picture: {len(hard)} macros", flush=True)

    # Draw the pins as stubs outside the die, colored by interface on the west edge
    interfaces = {}
    pin_stubs = {}
    pins_by_edge = {}
    for name, x, y in pins:
        x, y = x / units_per_um, y / units_per_um
        gaps = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(gaps, key=gaps.get)
        pins_by_edge[edge] = pins_by_edge.get(edge, 0) + 1
        if edge == "west":
            prefix = re.split(r"[_\[]", name)[0]
            if prefix not in interfaces:
                interfaces[prefix] = {"color": PIN_COLORS[len(interfaces) % len(PIN_COLORS)], "count": 0,
                                      "top": y}
            interfaces[prefix]["count"] += 1
            interfaces[prefix]["top"] = max(interfaces[prefix]["top"], y)
            key = prefix
            stub = db.DBox(die.left - PIN_LENGTH, y - PIN_WIDTH / 2, die.left, y + PIN_WIDTH / 2)
        else:
            key = None
            if edge == "east":
                stub = db.DBox(die.right, y - PIN_WIDTH / 2, die.right + PIN_LENGTH, y + PIN_WIDTH / 2)
            elif edge == "south":
                stub = db.DBox(x - PIN_WIDTH / 2, die.bottom - PIN_LENGTH, x + PIN_WIDTH / 2, die.bottom)
            else:
                stub = db.DBox(x - PIN_WIDTH / 2, die.top, x + PIN_WIDTH / 2, die.top + PIN_LENGTH)
        color = interfaces[key]["color"] if key else OTHER_PIN_COLOR
        if key not in pin_stubs:
            pin_stubs[key] = layer(color)
        pin_stubs[key].insert(stub)
    print("picture: pins by edge: " + ", ".join(f"{count} {edge}" for edge, count in sorted(pins_by_edge.items())),
          flush=True)

    # Draw the die outline
    frame = layer(INK)
    corners = [db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top), db.DPoint(die.right, die.top),
               db.DPoint(die.right, die.bottom), db.DPoint(die.left, die.bottom)]
    frame.insert(db.DPath(corners, 0.4))

    # Write the legend east of the die
    text_size = 3.0
    swatch = 3.6
    step = 5.6
    left = die.right + PIN_LENGTH + LEGEND_GAP
    legend_text = layer(INK, 0)
    row = die.top - text_size
    add_text(legend_text, design, left, row, text_size * 1.3)
    row -= step
    add_text(legend_text, f"{die.width():.2f} x {die.height():.2f} um", left, row, text_size)
    row -= step * 1.6
    widest = 0
    entries = []
    for group in groups:
        if group.get("ramp"):
            entries.append((None, group, f"{group['label']}"))
        else:
            entries.append((group["color"], group, group["label"]))
    for master in sorted({master for _, master, *_ in hard}):
        entries.append((MACRO_FILL, None, f"{master} ({sum(1 for cell in hard if cell[1] == master)})"))
    for prefix, interface in sorted(interfaces.items(), key=lambda item: -item[1]["top"]):
        entries.append((interface["color"], None, f"{prefix}_* pins, west ({interface['count']})"))
    others = len(pins) - sum(interface["count"] for interface in interfaces.values())
    if others:
        entries.append((OTHER_PIN_COLOR, None, f"other pins ({others})"))
    for color, group, text in entries:
        if color is None:
            ramp = group["ramp"]
            part = swatch / len(ramp)
            for position in range(len(ramp)):
                layer(blend(position, len(ramp))).insert(
                    db.DBox(left + position * part, row, left + (position + 1) * part, row + swatch))
        else:
            shapes = layer(color)
            shapes.insert(db.DBox(left, row, left + swatch, row + swatch))
            if color == MACRO_FILL:
                macro_frames.insert(db.DPath([db.DPoint(left, row), db.DPoint(left, row + swatch),
                                              db.DPoint(left + swatch, row + swatch),
                                              db.DPoint(left + swatch, row), db.DPoint(left, row)], 0.3))
        add_text(legend_text, text, left + swatch + 1.5, row, text_size)
        widest = max(widest, swatch + 1.5 + len(text) * TEXT_ADVANCE * text_size)
        row -= step
    notes = [f"Routing is not drawn. Pins are drawn {PIN_LENGTH:.0f} um long outside the die."]
    if centers:
        notes.append("Array members are shaded from the first (dark) to the last (light), "
                     "and each is tagged with its index at its median cell.")
    row -= step * 0.4
    for note in notes:
        for line in wrap_words(note, int(widest / (TEXT_ADVANCE * text_size * 0.8))):
            add_text(legend_text, line, left, row, text_size * 0.8)
            row -= step * 0.8
        row -= step * 0.3

    # Draw a scale bar under the legend
    bar = 20.0
    row -= step
    layer(INK).insert(db.DBox(left, row, left + bar, row + 0.6))
    add_text(legend_text, f"{bar:.0f} um", left + bar + 1.5, row - 0.6, text_size)

    # Render without routing, grid or rulers
    view_box = db.DBox(die.left - PIN_LENGTH - MARGIN, min(die.bottom - PIN_LENGTH, row - 2.0) - MARGIN,
                       left + widest + MARGIN, die.top + MARGIN)
    width = round(args.height * view_box.width() / view_box.height())
    view = lay.LayoutView()
    view.show_layout(layout, False)
    settings = {"background-color": f"#{BACKGROUND:06x}", "grid-visible": "false", "text-font": "2",
                "apply-text-trans": "true", "text-visible": "true", "text-color": "auto",
                "text-lazy-rendering": "false", "default-text-size": "2"}
    for key, value in settings.items():
        view.set_config(key, value)
    view.max_hier()
    properties = view.begin_layers()
    while not properties.at_end():
        current = properties.current().dup()
        index = layout.layer(current.source_layer, 0)
        current.fill_color, current.frame_color, current.width = styles[index]
        current.dither_pattern = 0
        view.set_layer_properties(properties, current)
        properties.next()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(args.out, width, args.height, 0, 1, 0, view_box, False)
    written = Path(args.out)
    if not written.is_file() or written.stat().st_size == 0:
        fail(f"no picture written to {args.out}")
    print(f"picture: wrote {args.out} ({width} x {args.height} pixels, {written.stat().st_size // 1024} kB)")


if __name__ == "__main__":
    main()
