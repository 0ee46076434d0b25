#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
import collections
import re
import resource
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("layer comparison: FAIL, the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
STACK_TYPES = ("ROUTING", "CUT")
BELOW = "below"
METAL = "metal"
UNMAPPED = "unmapped"
TILE_UM = 10.0


class CompareError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CompareError(f"cannot read the {what} {path}: {error.strerror}")


def platform_file(platform, pattern, what):
    found = sorted(Path(platform).glob(pattern))
    if len(found) != 1:
        raise CompareError(f"expected one {what} ({pattern}) in {platform}, found {len(found)}")
    return found[0]


def read_layer_map(lyp_path, lyt_path):
    """Kit order, name and purpose of every GDS layer/datatype that the kit names"""
    layers = {}

    # read the layer properties in their own order
    text = read_text(lyp_path, "layer properties")
    if "<group-members>" in text:
        raise CompareError(f"{lyp_path}: grouped layer properties are not read by this script")
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)(@\d+)?\s*</source>", block)
        if not source:
            raise CompareError(f"{lyp_path}: unparsed layer source in '{' '.join(block.split())[:120]}'")
        number = (int(source.group(1)), int(source.group(2)))
        label = re.search(r"<name>(.*?)</name>", block, re.S)
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label.group(1) if label else "").split()
        purpose = ""
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words.pop().lower()
        if number not in layers:
            layers[number] = {"order": len(layers), "name": " ".join(words), "purpose": purpose}
    if not layers:
        raise CompareError(f"{lyp_path}: no layers found")

    # fill the gaps from the LEF/DEF reader's layer map
    text = read_text(lyt_path, "technology file")
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise CompareError(f"{lyt_path}: no layer map entries found")
    for name, layer, datatype in entries:
        base, _, suffix = name.partition(".")
        number = (int(layer), int(datatype))
        entry = layers.setdefault(number, {"order": len(layers), "name": "", "purpose": ""})
        if not entry["name"]:
            entry["name"] = base
            entry["purpose"] = suffix.lower() or entry["purpose"]
    return layers


def read_stack(lef_path, first_metal):
    """Routing and cut layers of the tech LEF from the first metal up, in order"""
    text = re.sub(r"#[^\n]*", "", read_text(lef_path, "tech LEF"))
    kinds = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        kinds.append((name, kind.group(1).upper() if kind else ""))
    names = [name for name, _ in kinds]
    if first_metal not in names:
        raise CompareError(f"{lef_path}: no layer {first_metal}")
    start = names.index(first_metal)
    if kinds[start][1] != "ROUTING":
        raise CompareError(f"{lef_path}: {first_metal} is not a routing layer")
    return [name for name, kind in kinds[start:] if kind in STACK_TYPES]


def resolve_first_metal(value, layers):
    match = re.fullmatch(r"(\d+)/(\d+)", value)
    if not match:
        return value
    number = (int(match.group(1)), int(match.group(2)))
    if number not in layers or not layers[number]["name"]:
        raise CompareError(f"first metal {value} is not in the kit's layer map")
    return layers[number]["name"]


def parse_extra(values):
    extras = {}
    for value in values:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", value)
        if not match:
            raise CompareError(f"--extra-layer '{value}' is not LAYER/DATATYPE=NAME")
        extras[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return extras


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise CompareError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    numbers = set()
    for info in layout.layer_infos():
        if info.layer < 0 or info.datatype < 0:
            raise CompareError(f"{path}: layer '{info}' has no GDS layer/datatype")
        numbers.add((info.layer, info.datatype))
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    return layout, top, numbers, others


def shapes_of(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return top.begin_shapes_rec(index)


def labels_of(layout, top, number):
    labels = collections.Counter()
    index = layout.find_layer(*number)
    if index is None:
        return labels
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        labels[(text.string, text.x, text.y)] += 1
        shapes.next()
    return labels


def compare_layer(before, after, number, threads):
    added = db.Region()
    removed = db.Region()

    # subtract both ways tile by tile
    tiles = db.TilingProcessor()
    tiles.input("a", shapes_of(before["layout"], before["top"], number))
    tiles.input("b", shapes_of(after["layout"], after["top"], number))
    tiles.output("added", added)
    tiles.output("removed", removed)
    tiles.dbu = before["layout"].dbu
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.threads = threads
    tiles.queue("_output(added, b - a); _output(removed, a - b)")
    tiles.execute(f"layer {number[0]}/{number[1]}")

    # rejoin the pieces cut at tile edges before counting
    added.merge()
    removed.merge()

    labels_before = labels_of(before["layout"], before["top"], number)
    labels_after = labels_of(after["layout"], after["top"], number)
    labels_added = labels_after - labels_before
    labels_removed = labels_before - labels_after

    extent = (added + removed).bbox()
    for _, x, y in list(labels_added) + list(labels_removed):
        extent += db.Point(x, y)
    area_scale = before["layout"].dbu ** 2
    return {
        "added": added.count(),
        "added_area": added.area() * area_scale,
        "removed": removed.count(),
        "removed_area": removed.area() * area_scale,
        "labels_added": sum(labels_added.values()),
        "labels_removed": sum(labels_removed.values()),
        "extent": extent.to_dtype(before["layout"].dbu),
    }


def format_table(rows, first_metal):
    header = ("layer", "name", "purpose", "class", "added", "added um2", "removed", "removed um2",
              "labels +", "labels -", "result")
    lines = [header]
    for row in rows:
        change = row["change"]
        lines.append((row["layer"], row["name"] or "-", row["purpose"] or "-",
                      {BELOW: f"below {first_metal}", METAL: f"{first_metal} up"}.get(row["class"], UNMAPPED),
                      str(change["added"]), f"{change['added_area']:.6f}",
                      str(change["removed"]), f"{change['removed_area']:.6f}",
                      str(change["labels_added"]), str(change["labels_removed"]), row["result"]))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]


def count(items, noun):
    return f"{len(items)} {noun}" + ("" if len(items) == 1 else "s")


def verdict_line(rows, stack, first_metal):
    base_changes = [row["layer"] for row in rows if row["class"] == BELOW and row["differs"]]
    unmapped = [row["layer"] for row in rows if row["class"] == UNMAPPED]
    if base_changes or unmapped:
        reasons = []
        if base_changes:
            reasons.append(f"{count(base_changes, 'layer')} below {first_metal} changed ({' '.join(base_changes)})")
        if unmapped:
            reasons.append(f"{count(unmapped, 'layer')} not in the kit's layer map ({' '.join(unmapped)})")
        return False, "layer comparison: FAIL, " + " and ".join(reasons)
    changed = {row["name"] for row in rows if row["class"] == METAL and row["differs"]}
    masks = [name for name in stack if name in changed]
    line = f"layer comparison: PASS, {len(masks)} masks differ from {first_metal} up"
    return True, line + (": " + " ".join(masks) if masks else "")


def run(args):
    started = time.monotonic()

    # read the kit's layer map and metal stack
    platform = Path(args.platform)
    if not platform.is_dir():
        raise CompareError(f"no platform folder {platform}")
    layers = read_layer_map(platform_file(platform, "KLayout/*.lyp", "layer properties file"),
                            platform_file(platform, "KLayout/*.lyt", "technology file"))
    first_metal = resolve_first_metal(args.first_metal, layers)
    stack = read_stack(platform_file(platform, "lef/*tech*.lef", "tech LEF"), first_metal)
    extras = parse_extra(args.extra_layer)
    for number in extras:
        if number in layers:
            raise CompareError(f"--extra-layer {number[0]}/{number[1]} is already in the kit's layer map")
    print(f"layer map: {len(layers)} layers, stack from {first_metal}: {' '.join(stack)}")

    # read both layouts
    sides = {}
    for side, path in (("before", args.before), ("after", args.after)):
        print(f"reading {side}: {path}")
        layout, top, numbers, others = read_gds(path, args.top)
        sides[side] = {"layout": layout, "top": top, "numbers": numbers}
        print(f"  {len(numbers)} layers, {top.child_instances()} instances in {args.top}")
        if others:
            print(f"  note: other top cells are not compared: {' '.join(others)}")
    if sides["before"]["layout"].dbu != sides["after"]["layout"].dbu:
        raise CompareError(f"database units differ: {sides['before']['layout'].dbu} and "
                           f"{sides['after']['layout'].dbu}")

    # classify every layer present in either file
    present = sides["before"]["numbers"] | sides["after"]["numbers"]
    rows = []
    for number in present:
        entry = layers.get(number)
        if entry:
            name, purpose, order = entry["name"], entry["purpose"], entry["order"]
            kind = METAL if name in stack else BELOW
        elif number in extras:
            name, purpose, order, kind = extras[number], "", len(layers), BELOW
        else:
            name, purpose, order, kind = "", "", len(layers) + 1, UNMAPPED
        rows.append({"number": number, "layer": f"{number[0]}/{number[1]}", "name": name,
                     "purpose": purpose, "class": kind, "order": order})
    rows.sort(key=lambda row: (row["order"], row["number"]))

    # compare layer by layer
    for row in rows:
        layer_started = time.monotonic()
        change = compare_layer(sides["before"], sides["after"], row["number"], args.threads)
        row["change"] = change
        row["differs"] = any(change[key] for key in ("added", "removed", "labels_added", "labels_removed"))
        if row["class"] == UNMAPPED:
            row["result"] = "FAIL"
        elif not row["differs"]:
            row["result"] = "same"
        else:
            row["result"] = "FAIL" if row["class"] == BELOW else "differs"
        where = f", differences within {change['extent']} um" if row["differs"] else ""
        label = " ".join(word for word in (row["name"] or "unnamed", row["purpose"]) if word)
        print(f"{row['layer']:>7} {label}: {row['result']}{where} ({time.monotonic() - layer_started:.1f} s)")

    table = format_table(rows, first_metal)
    passed, verdict = verdict_line(rows, stack, first_metal)
    peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    summary = f"compared {len(rows)} layers in {time.monotonic() - started:.1f} s, peak memory {peak_mb:.0f} MB"
    return passed, table + ["", summary, verdict]


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files layer by layer for a metal-only change")
    parser.add_argument("--before", required=True, help="GDS of the base layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7",
                        help="kit platform folder with KLayout/*.lyp, KLayout/*.lyt and lef/*tech*.lef")
    parser.add_argument("--first-metal", default="M1", help="lowest layer that may change, by name or LAYER/DATATYPE")
    parser.add_argument("--extra-layer", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name a layer that the kit's map lacks; it must not change")
    parser.add_argument("--threads", type=int, choices=range(1, 5), default=4)
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    try:
        passed, lines = run(args)
    except CompareError as error:
        passed, lines = False, [f"layer comparison: FAIL, {error}"]
    except Exception as error:
        passed, lines = False, [f"layer comparison: FAIL, {type(error).__name__}: {error}"]
    print("\n".join(lines))

    if args.report:
        try:
            Path(args.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"layer comparison: FAIL, cannot write the report {args.report}: {error.strerror}")
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
