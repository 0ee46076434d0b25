#!/usr/bin/env python3
"""Route chosen nets with every other net held"""

# The router moves neighbouring nets and clock trunks when it repairs a
# changed net in place, and neither a FIXED wire type nor dont_touch stops it.
# So the changed nets are routed in a scratch copy of the layout in which
# every other net is a special net, whose wiring the router takes as fixed
# shapes, and their new wiring is spliced into the layout afterwards.
#
#   held_route.py prepare --def IN --nets FILE --lef TECH.lef --out SCRATCH [--rules FILE]
#   held_route.py splice --def IN --routed SCRATCH_ROUTED --nets FILE --out OUT
#   held_route.py violations --report DRC.rpt [--avoid FILE --margin UM] [--nets FILE]
#   held_route.py access --log ROUTE.log --def IN --avoid FILE

import argparse
import re
import sys


class DefError(Exception):
    """A DEF construct that this script does not convert"""


def read_nets_file(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        raise DefError(f"{path} names no net")
    return names


def layer_widths(lef_path, dbu):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            # Layer blocks start and end at the first column, property strings are indented
            if line.startswith("LAYER ") and layer is None:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = routing or words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif layer and line.startswith(f"END {layer}"):
                layer = None
    if not widths:
        raise DefError(f"{lef_path} gives no routing layer width")
    return widths


def split_sections(text):
    """Cut the DEF into head, named sections and tail, keeping the text"""
    sections = {}
    for name in ("VIAS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if not match:
            raise DefError(f"the DEF has no {name} section")
        sections[name] = match
    return sections


def net_entries(body):
    """Each net entry of a NETS or SPECIALNETS body, as (name, text)"""
    entries = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return entries


def parse_points(tokens, start):
    """Read '( x y )' points and vias after a layer name, '*' resolved"""
    items = []
    position = start
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            values = []
            position += 1
            while tokens[position] != ")":
                values.append(tokens[position])
                position += 1
            position += 1
            if len(values) != 2:
                raise DefError(f"a point with an extension or mask: ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            items.append(("point", x, y))
        elif token == "RECT":
            if tokens[position + 1] != "(":
                raise DefError("RECT without an offset box")
            box = [int(value) for value in tokens[position + 2:position + 6]]
            if tokens[position + 6] != ")":
                raise DefError("RECT with a mask or more values")
            items.append(("rect", *box))
            position += 7
        elif token in ("NEW", "+", ";"):
            break
        elif token in ("TAPER",):
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            raise DefError(f"{token} in a regular route")
        else:
            items.append(("via", token))
            position += 1
            if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise DefError(f"an oriented via {token} {tokens[position]}")
    return items, position


def special_paths(route_tokens, widths):
    """Turn a regular net's wiring into special wiring paths"""
    paths = []
    position = 0
    while position < len(route_tokens):
        token = route_tokens[position]
        if token in ("ROUTED", "NEW", "FIXED"):
            layer = route_tokens[position + 1]
            if layer not in widths:
                raise DefError(f"layer {layer} has no width")
            items, position = parse_points(route_tokens, position + 2)
            width = widths[layer]
            half = width // 2
            points = [item for item in items if item[0] == "point"]
            vias = [item for item in items if item[0] == "via"]
            rects = [item for item in items if item[0] == "rect"]
            if len(points) > 1:
                # Regular wires run half their width past each end
                text = " ".join(f"( {x} {y} {half} )" for _, x, y in points)
                if vias:
                    text += f" {vias[-1][1]}"
                paths.append(f"{layer} {width} {text}")
            elif points and vias:
                _, x, y = points[0]
                paths.append(f"{layer} {width} ( {x} {y} ) {vias[-1][1]}")
            for _, left, bottom, right, top in rects:
                _, x, y = points[0]
                paths.append(("rect", layer, x + left, y + bottom, x + right, y + top))
            if len(vias) > 1 or (rects and len(points) != 1) or (not points):
                raise DefError(f"an unexpected route shape on {layer}")
        elif token == "+":
            break
        else:
            position += 1
    return paths


def entry_head(text):
    """The connections and properties of a net entry, without its wiring"""
    head = text.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
    if "+ FIXED" in head or "+ COVER" in head or "+ SHIELD" in head:
        raise DefError(f"a net entry with wiring this script does not convert: {head[:80]}")
    return head


def convert_entry(text, widths):
    """Rewrite one NETS entry as a SPECIALNETS entry with its wiring"""
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", entry_head(text))
    routes = text.partition("+ ROUTED")[2]
    out = head
    if routes:
        route_tokens = ("ROUTED " + routes).replace(";", " ; ").split()
        if "+" in route_tokens:
            raise DefError(f"properties after the wiring in {head[:80]}")
        paths = special_paths(route_tokens[:-1], widths)
        wires = [path for path in paths if isinstance(path, str)]
        rects = [path for path in paths if not isinstance(path, str)]
        if wires:
            out += "\n      + ROUTED " + "\n      NEW ".join(wires)
        for _, layer, left, bottom, right, top in rects:
            out += f"\n      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )"
    return out + " ;\n"


def prepare(args):
    text = open(args.def_file).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = layer_widths(args.lef, dbu)
    changed = set(read_nets_file(args.nets))
    sections = split_sections(text)
    nets = net_entries(sections["NETS"].group(2))
    print(f"held_route: {len(nets)} nets, {len(changed)} to route")
    found = {name for name, _ in nets if name in changed}
    missing = changed - found
    if missing:
        raise DefError(f"nets not in the DEF: {' '.join(sorted(missing))}")
    kept, held, rules = [], [], []
    for name, entry in nets:
        if name in changed:
            # The changed nets start unrouted
            kept.append(entry_head(entry) + " ;\n")
        else:
            held.append(convert_entry(entry, widths))
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry_head(entry))
            if rule:
                rules.append(f"{name} {rule.group(1)}\n")
    special = sections["SPECIALNETS"]
    special_body = special.group(2) + "".join(held)
    special_count = int(special.group(1)) + len(held)
    net_section = f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n"
    special_section = f"SPECIALNETS {special_count} ;\n" + special_body + "END SPECIALNETS\n"
    start, end = special.start(), sections["NETS"].end()
    if sections["NETS"].start() < special.end():
        raise DefError("NETS comes before SPECIALNETS")
    between = text[special.end():sections["NETS"].start()]
    out = text[:start] + special_section + between + net_section + text[end:]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"held_route: held {len(held)} nets as special wiring, wrote {args.out}")

    # List the held nets that keep a non-default rule
    # Special wiring has no rule, so the route script keeps the new wires clear
    # of these nets when asked to.
    if args.rules:
        if not rules:
            raise DefError("no held net has a non-default rule")
        with open(args.rules, "w") as handle:
            handle.writelines(rules)
        print(f"held_route: {len(rules)} held nets with a non-default rule, listed in {args.rules}")


def splice(args):
    base = open(args.def_file).read()
    routed = open(args.routed).read()
    changed = read_nets_file(args.nets)
    base_sections = split_sections(base)
    routed_sections = split_sections(routed)
    routed_nets = dict(net_entries(routed_sections["NETS"].group(2)))
    base_nets = net_entries(base_sections["NETS"].group(2))
    for name in changed:
        if name not in routed_nets:
            raise DefError(f"the routed scratch copy has no net {name}")
        if "+ ROUTED" not in routed_nets[name]:
            raise DefError(f"net {name} is not routed in the scratch copy")

    # Vias that the router made in the scratch copy
    base_vias = dict(re.findall(r"^\s*- (\S+)(.*?;)\s*$", base_sections["VIAS"].group(2), re.M | re.S))
    routed_vias = dict(re.findall(r"^\s*- (\S+)(.*?;)\s*$", routed_sections["VIAS"].group(2), re.M | re.S))
    used = set()
    for name in changed:
        used.update(re.findall(r"\b(\S+)\s*(?=\n|$| ;)", routed_nets[name]))
    new_vias = {}
    for name, body in routed_vias.items():
        if name in base_vias:
            if " ".join(base_vias[name].split()) != " ".join(body.split()):
                raise DefError(f"via {name} differs between the layout and the scratch copy")
        else:
            new_vias[name] = body

    out_entries = []
    replaced = 0
    for name, entry in base_nets:
        if name in routed_nets and name in changed:
            out_entries.append(routed_nets[name] if routed_nets[name].endswith("\n") else routed_nets[name] + "\n")
            replaced += 1
        else:
            out_entries.append(entry if entry.endswith("\n") else entry + "\n")
    if replaced != len(set(changed)):
        raise DefError(f"replaced {replaced} of {len(set(changed))} nets")

    via_body = base_sections["VIAS"].group(2) + "".join(
        f"    - {name}{body}\n" for name, body in sorted(new_vias.items()))
    via_section = f"VIAS {len(base_vias) + len(new_vias)} ;\n{via_body}END VIAS\n"
    net_section = f"NETS {len(base_nets)} ;\n" + "".join(out_entries) + "END NETS\n"
    vias, nets = base_sections["VIAS"], base_sections["NETS"]
    out = base[:vias.start()] + via_section + base[vias.end():nets.start()] + net_section + base[nets.end():]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"held_route: spliced {replaced} routed nets and {len(new_vias)} new vias into {args.out}")


def wire_shapes(entry, layer, dbu):
    """Rectangles in um of a special net's wires on one layer"""
    shapes = []
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) ((?:\( [-\d]+ [-\d]+(?: [-\d]+)? \) ?)+)", entry):
        if match.group(1) != layer:
            continue
        half = int(match.group(2)) / 2
        points = [tuple(int(value) for value in point.split())
                  for point in re.findall(r"\( ([-\d]+ [-\d]+(?: [-\d]+)?) \)", match.group(3))]
        for first, second in zip(points, points[1:]):
            extension = first[2] if len(first) > 2 else 0
            left, right = min(first[0], second[0]), max(first[0], second[0])
            bottom, top = min(first[1], second[1]), max(first[1], second[1])
            if bottom == top:
                box = (left - extension, bottom - half, right + extension, top + half)
            else:
                box = (left - half, bottom - extension, right + half, top + extension)
            shapes.append(tuple(value / dbu for value in box))
    for match in re.finditer(r"\+ RECT (\S+) \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", entry):
        if match.group(1) == layer:
            shapes.append(tuple(int(value) / dbu for value in match.groups()[1:]))
    return shapes


def violations(args):
    """Count the router's violations and note where they lie"""
    boxes = []
    held = []
    kinds = {}
    kept_out = 0
    routed = set(read_nets_file(args.nets)) if args.nets else None
    headers = 0
    with open(args.report) as handle:
        kind = None
        sources = None
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = None
                headers += 1
            elif line.startswith("srcs:"):
                sources = line.split()[1:]
            elif line.startswith("bbox ="):
                match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if not match or kind is None or sources is None:
                    raise DefError(f"an unparsed line or a violation without sources in {args.report}: {line}")
                # Leave out a held wire against a keep-out of the scratch copy
                # Neither shape is routed here nor reaches the layout.
                if routed is not None and "obstruction:" in sources and \
                        not any(source[4:] in routed for source in sources if source.startswith("net:")):
                    kept_out += 1
                    continue
                kinds[kind] = kinds.get(kind, 0) + 1
                box = tuple(float(value) for value in match.groups()[:4])
                boxes.append(box)
                for source in sources:
                    if source.startswith("net:"):
                        held.append((source[4:], match.group(5), box))
            elif line and not line.startswith("comment"):
                raise DefError(f"an unparsed line in {args.report}: {line}")
    if len(boxes) + kept_out != headers:
        raise DefError(f"{args.report} gives {headers} violations and {len(boxes) + kept_out} boxes")

    # Take in the whole held wire that a violation meets
    # A violation's box is only where two shapes meet, and a spare moved off
    # it along the row can meet the same long wire again.
    if args.scratch and held:
        scratch = open(args.scratch).read()
        dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", scratch, re.M).group(1))
        entries = dict(net_entries(split_sections(scratch)["SPECIALNETS"].group(2)))
        for name, layer, box in held:
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            entry = entries.get(name) or entries.get(escaped)
            if entry is None:
                continue
            for shape in wire_shapes(entry, layer, dbu):
                if shape[0] <= box[2] and shape[2] >= box[0] and shape[1] <= box[3] and shape[3] >= box[1]:
                    boxes.append(shape)
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"held_route: {len(boxes)} router violations" + (f" ({summary})" if boxes else ""))
    if routed is not None:
        print(f"held_route: {kept_out} more between held wires and keep-outs alone, left out")
    if args.avoid and boxes:
        with open(args.avoid, "a") as handle:
            for left, bottom, right, top in boxes:
                handle.write(f"{left - args.margin:.3f} {bottom - args.margin:.3f} "
                             f"{right + args.margin:.3f} {top + args.margin:.3f}\n")
        print(f"held_route: added {len(boxes)} boxes to {args.avoid}")
    return 0 if not boxes else 3


def access(args):
    """Note the cells whose pins the held wires left without access"""
    text = open(args.log).read()
    names = re.findall(r"No access point for (\S+)/\S+ ", text)
    if not names:
        print(f"held_route: {args.log} shows no pin without access")
        return 1
    design = open(args.def_file).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", design, re.M).group(1))
    with open(args.avoid, "a") as handle:
        for name in names:
            place = re.search(rf"^\s*- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", design, re.M)
            if not place:
                raise DefError(f"the DEF has no placed cell {name}")
            x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
            # The box spans the widest spare and the row
            handle.write(f"{x - 0.5:.3f} {y + 0.05:.3f} {x + 1.85:.3f} {y + 0.22:.3f}\n")
    print(f"held_route: {len(names)} pins without access, on {' '.join(names)}; added to {args.avoid}")
    return 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--nets", required=True)
    first.add_argument("--lef", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--rules", help="a file for the held nets that have a non-default rule")
    second = commands.add_parser("splice")
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--nets", required=True)
    second.add_argument("--out", required=True)
    third = commands.add_parser("violations")
    third.add_argument("--report", required=True)
    third.add_argument("--avoid")
    third.add_argument("--scratch", help="the scratch copy, whose held wires the violations meet")
    third.add_argument("--margin", type=float, default=0.5)
    third.add_argument("--nets", help="the routed nets, where keep-outs were set")
    fourth = commands.add_parser("access")
    fourth.add_argument("--log", required=True)
    fourth.add_argument("--def", dest="def_file", required=True)
    fourth.add_argument("--avoid", required=True)
    args = parser.parse_args()
    try:
        if args.command == "violations":
            sys.exit(violations(args))
        if args.command == "access":
            sys.exit(access(args))
        prepare(args) if args.command == "prepare" else splice(args)
    except (DefError, OSError, ValueError, AttributeError) as error:
        print(f"held_route: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
