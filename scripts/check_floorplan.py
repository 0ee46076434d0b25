#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# Plan figures
# The outline is sized from the synthesized cells, taps and macros at 62%. Its width then snaps
# to a multiple of 4.32 um, which moves the core area by up to about 3%, so the starting figure
# may lie 2 points either side. Scan flops and repair buffers come later and are only reported.
UTILIZATION = 62.0
UTILIZATION_BAND = 2.0
ASPECT = 1.5
WEST_STRIP_UM = 14.0
# Template banks are at the north end when the first is this close to the core's north edge and
# the second this close to it or to the first.
NORTH_END_UM = 5.0
# A list-1 bank counts as at the east edge when its east side is this close to the core's.
EAST_EDGE_UM = 0.5
SIGNAL_LAYERS = ("M2", "M7")
CHAINS = 9
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(8)} | {8: "ring_clk"}
MACRO = "fakeram7_64x256"
WEST_PREFIXES = ("win_", "tpl_", "desc_", "res_")
SOUTH_PREFIXES = ("ring_", "scan_")
SOUTH_PORTS = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n"}
MIRRORED = {"FN", "FS", "FE", "FW"}

# Spare cells by name suffix, from the flow settings' SPARE_MIX, SPARE_SEQUENTIAL and SPARE_TIE
SPARE_CELLS = {}
SEQUENTIAL_SPARES = ()
SPARE_KINDS = {}
SPARE_NAME = re.compile(r"spare_g(\d{2})_([a-z0-9]+)")
# Control logic by instance name, with the DEF's bracket escapes removed
CONTROL_PATTERNS = (
    r"(u_hypothesis|u_sorter|u_cost|u_ring)[./]",
    r"(core_reset_q|desc_load|desc_ready|err_\w+|tpl_port_valid|tpl_read_ptr|tpl_ready|tpl_write_ptr"
    r"|win_port_valid|win_read_ptr|win_ready|win_write_ptr)(\$|\[|$)",
)
LANE_PATTERN = r"gen_lane\["
CONTROL_RADIUS_UM = 12.0
CONTROL_BOUNDS_UM = (12.0, 24.0)
LANE_BOUNDS_UM = (40.0, 80.0)
SPARE_UTILIZATION_GOAL = 64.0


class CheckError(Exception):
    """An input that is missing or cannot be read"""


failures = []


def report(name, text, passed):
    print(f"{'ok  ' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the {what} {path}: {error.strerror}") from None


def plain(name):
    return name.replace("\\", "")


# Flow settings

def read_config(path, settings=None):
    text = read_text(path, "flow settings")
    if settings is None:
        settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    for number, line in enumerate(text.replace("\\\n", " ").splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        # Follow an include of another settings file of the flow
        include = re.fullmatch(r"include\s+\$\((PROJECT_DIR|DESIGN_DIR)\)/(\S+)", line)
        if include:
            base = os.path.dirname(folder) if include.group(1) == "PROJECT_DIR" else folder
            read_config(os.path.join(base, include.group(2)), settings)
            continue
        include = re.fullmatch(r"include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", line)
        if include:
            read_config(os.path.normpath(os.path.join(folder, include.group(1))), settings)
            continue
        match = re.fullmatch(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)", line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        name, operator, value = match.groups()
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        elif operator != "?=" or name not in settings:
            settings[name] = value
    return settings


def expand(value, variables):
    def lookup(match):
        name = match.group(1)
        if name not in variables:
            raise CheckError(f"the flow settings use $({name}), which this check cannot resolve")
        return variables[name]
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lookup, value)


# LEF

def read_lef(path, macros):
    text = read_text(path, "LEF")
    for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = block.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise CheckError(f"{path}: macro {name} has no SIZE")
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            rects = [tuple(float(v) for v in rect)
                     for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
            pins[pin_name] = (direction.group(1) if direction else "", rects)
        macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def pin_side(macro, orientation):
    """Edge that a macro's signal pins face after placement"""
    xs = []
    for pin_name, (direction, rects) in macro["pins"].items():
        if direction in ("INPUT", "OUTPUT") and rects:
            xs.extend((rect[0] + rect[2]) / 2 for rect in rects)
    if not xs:
        raise CheckError("the SRAM's LEF has no signal pins")
    west = sum(xs) / len(xs) < macro["width"] / 2
    if orientation in ("N", "FS"):
        return "west" if west else "east"
    if orientation in ("FN", "S"):
        return "east" if west else "west"
    return "rotated"


# DEF

def read_def(path):
    text = read_text(path, "DEF")
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise CheckError(f"{path}: no rows")
    design["rows"] = [tuple(int(v) / scale for v in row[:2]) + (int(row[2]), int(row[3]), int(row[4]) / scale)
                      for row in rows]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    design["components"] = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not match:
            raise CheckError(f"{path}: unparsed component '{item[:80]}'")
        name, master, rest = match.groups()
        source = re.search(r"\+\s+SOURCE\s+(\w+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orientation": place.group(4) if place else None,
            "status": place.group(1) if place else None,
            "source": source.group(1) if source else "NETLIST",
        }

    design["pins"] = {}
    for item in section("PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            raise CheckError(f"{path}: unparsed pin '{item[:80]}'")
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        pin = {"placed": bool(layer and place)}
        if pin["placed"]:
            if place.group(4) != "N":
                raise CheckError(f"{path}: pin {match.group(1)} has orientation {place.group(4)}")
            x, y = int(place.group(2)), int(place.group(3))
            x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
            pin["box"] = [(x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale]
        design["pins"][plain(match.group(1))] = pin

    design["nets"] = {}
    for item in section("NETS"):
        match = re.match(r"-\s+(\S+)", item)
        if not match:
            raise CheckError(f"{path}: unparsed net '{item[:80]}'")
        design["nets"][plain(match.group(1))] = [(plain(inst), pin) for inst, pin in
                                                  re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
    return design


def core_box(rows, site_height):
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] for row in rows) + site_height
    return x0, y0, x1, y1


# Outline and utilization

def check_outline(design, macros, core, synth_netlist, spares=None):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = height / width
    report("outline", f"die {width:.3f} x {height:.3f} um, west edge / north edge = {ratio:.4f} (plan {ASPECT})",
           abs(ratio - ASPECT) <= 0.001 * ASPECT)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = taps = blocks = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area = master["width"] * master["height"]
        if component["master"] == MACRO:
            blocks += area
        elif component["source"] == "DIST" and name not in (spares or ()):
            taps += area
        else:
            cells += area
    placed = 100 * (cells + taps + blocks) / core_area
    print(f"info placed utilization: {placed:.1f}% of the core: cells {cells:.0f}, taps {taps:.0f}, "
          f"macros {blocks:.0f} um2")

    # Count the spares at the start, and leave out any that the netlist already holds
    synthesized = synthesized_area(synth_netlist, macros, skip_spares=spares is not None)
    spare_area = 0.0
    spare_text = ""
    if spares is not None:
        spare_area = sum(macros[spares[name]["master"]]["width"] * macros[spares[name]["master"]]["height"]
                         for name in spares)
        spare_text = f", spares {spare_area:.1f}"
    utilization = 100 * (synthesized + spare_area + taps + blocks) / core_area
    report("utilization",
           f"{utilization:.1f}% of the core ({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um) at the start: "
           f"synthesized cells {synthesized:.0f}{spare_text}, taps {taps:.0f}, macros {blocks:.0f} um2 "
           f"(plan {UTILIZATION:.0f}% +/- {UTILIZATION_BAND:.0f})",
           abs(utilization - UTILIZATION) <= UTILIZATION_BAND)
    if spares is not None:
        without = 100 * (synthesized + taps + blocks) / core_area
        room = (SPARE_UTILIZATION_GOAL - without) * core_area / 100
        report("spare utilization", f"{utilization:.2f}% at the start with the spares, {without:.2f}% without, "
               f"{utilization - without:.3f} points for {spare_area:.1f} um2 of {room:.1f} um2 below the goal "
               f"({SPARE_UTILIZATION_GOAL:.1f}% at most)", utilization <= SPARE_UTILIZATION_GOAL)


def synthesized_area(path, macros, skip_spares=False):
    """Standard-cell area of the synthesized netlist, macros left out."""
    text = read_text(path, "synthesized netlist")
    area = 0.0
    count = 0
    for cell, instance in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(", text, re.M):
        if cell in ("module", MACRO):
            continue
        if skip_spares and SPARE_NAME.fullmatch(instance):
            continue
        master = macros.get(cell)
        if master is None:
            raise CheckError(f"{path}: no LEF for cell {cell}")
        area += master["width"] * master["height"]
        count += 1
    if not count:
        raise CheckError(f"{path}: no cell found")
    return area


# Macros

def check_macros(design, macros, core):
    lef = macros.get(MACRO)
    if lef is None:
        raise CheckError(f"no LEF for {MACRO}")
    banks = {}
    for name, component in design["components"].items():
        if component["master"] != MACRO:
            continue
        match = re.fullmatch(r"u_window_buffer\.u_(win|tpl)_bank_(\d)\.u_ram", name)
        if not match or not component["placed"]:
            report("macros", f"{name} is no bank of the plan or is not placed", False)
            continue
        x, y = component["x"], component["y"]
        rotated = component["orientation"] in ("E", "W", "FE", "FW")
        width, height = (lef["height"], lef["width"]) if rotated else (lef["width"], lef["height"])
        banks[(match.group(1), int(match.group(2)))] = {
            "name": name, "box": (x, y, x + width, y + height), "orientation": component["orientation"],
            "side": pin_side(lef, component["orientation"])}
    expected = {("win", index) for index in range(8)} | {("tpl", index) for index in range(2)}
    report("macro count", f"{len(banks)} banks placed (plan 8 window and 2 template)", set(banks) == expected)
    if set(banks) != expected:
        return

    for key, bank in sorted(banks.items()):
        box = bank["box"]
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 \
            and box[3] <= core[3] + 1e-6
        print(f"     {bank['name']:36} {bank['orientation']:3} pins {bank['side']:5} "
              f"({box[0]:8.3f} {box[1]:8.3f}) ({box[2]:8.3f} {box[3]:8.3f})")
        if not inside:
            report("macro inside core", f"{bank['name']} reaches outside the core", False)

    # Check list 0 for mirrored banks with pins east
    list0 = [banks[("win", index)] for index in range(4)]
    list1 = [banks[("win", index)] for index in range(4, 8)]
    report("list-0 banks", "mirrored with pins east: " + " ".join(b["orientation"] for b in list0),
           all(b["orientation"] in MIRRORED and b["side"] == "east" for b in list0))

    # Check list 1 for pins west at the east edge
    gaps = [core[2] - b["box"][2] for b in list1]
    report("list-1 banks", f"pins {' '.join(b['side'] for b in list1)}, gap to the core's east edge "
           f"{max(gaps):.3f} um at most (plan under {EAST_EDGE_UM})",
           all(b["side"] == "west" for b in list1) and max(gaps) <= EAST_EDGE_UM and min(gaps) >= -1e-6)

    # Check each column for one x and banks of one parity next to each other
    for label, column, first in (("list-0 column", list0, 0), ("list-1 column", list1, 4)):
        same_x = len({round(b["box"][0], 3) for b in column}) == 1
        order = sorted(range(first, first + 4), key=lambda index: -banks[("win", index)]["box"][1])
        parities = [(index >> 1) & 1 for index in order]
        paired = parities[0] == parities[1] and parities[2] == parities[3] and parities[0] != parities[2]
        report(label, f"banks north to south {order}, " + ("one column" if same_x else "not in one column")
               + (", parities paired" if paired else ", parities not paired"), same_x and paired)

    # Measure the west strip
    strip = min(b["box"][0] for b in list0) - core[0]
    report("west strip", f"{strip:.2f} um between the core's west edge and the list-0 banks (plan {WEST_STRIP_UM} at least)",
           strip >= WEST_STRIP_UM)

    # Check the template banks at the north end of the spine
    # They may stand side by side or one below the other, as long as they form one group at the
    # north edge.
    spine_west = max(b["box"][2] for b in list0)
    spine_east = min(b["box"][0] for b in list1)
    centre = (spine_west + spine_east) / 2
    templates = sorted((banks[("tpl", index)] for index in range(2)), key=lambda bank: -bank["box"][3])
    for number, bank in enumerate(templates):
        box = bank["box"]
        inward = "east" if (box[0] + box[2]) / 2 < centre else "west"
        in_spine = box[0] >= spine_west - 1e-6 and box[2] <= spine_east + 1e-6
        gap = core[3] - box[3]
        text = f"top {gap:.2f} um below the north edge"
        if number and gap > NORTH_END_UM:
            gap = abs(templates[0]["box"][1] - box[3])
            text += f", {gap:.2f} um below the other template bank"
        report(f"template bank {bank['name'].split('.')[1][-1]}",
               f"{text}, pins {bank['side']} toward the spine's centre "
               f"({'inside' if in_spine else 'outside'} the spine {spine_west:.2f} to {spine_east:.2f} um)",
               in_spine and gap <= NORTH_END_UM and bank["side"] == inward)


# Pins

def check_pins(design, pin_order):
    x0, y0, x1, y1 = design["die"]
    tolerance = 0.01
    sides = {}
    for name, pin in design["pins"].items():
        if not pin["placed"]:
            sides[name] = "unplaced"
            continue
        box = pin["box"]
        if abs(box[0] - x0) <= tolerance:
            sides[name] = "west"
        elif abs(box[1] - y0) <= tolerance:
            sides[name] = "south"
        elif abs(box[2] - x1) <= tolerance:
            sides[name] = "east"
        elif abs(box[3] - y1) <= tolerance:
            sides[name] = "north"
        else:
            sides[name] = "inside"

    west = [name for name in sides if name.startswith(WEST_PREFIXES)]
    south = [name for name in sides if name.startswith(SOUTH_PREFIXES) or name in SOUTH_PORTS]
    other = sorted(set(sides) - set(west) - set(south))
    report("ports", f"{len(west)} west, {len(south)} south, {len(other)} without a side in the plan {other[:5]}",
           not other)

    missing = sorted(set(west) - set(pin_order))
    unknown = sorted(set(pin_order) - set(west))
    report("pin order file", f"{len(pin_order)} pins, {len(missing)} ports missing {missing[:5]}, "
           f"{len(unknown)} names without a port {unknown[:5]}",
           not missing and not unknown and len(set(pin_order)) == len(pin_order))

    off_west = [name for name in west if sides[name] != "west"]
    report("west pins", f"{len(west) - len(off_west)} of {len(west)} on the west edge {off_west[:5]}", not off_west)
    off_south = [name for name in south if sides[name] != "south"]
    report("south pins", f"{len(south) - len(off_south)} of {len(south)} on the south edge {off_south[:5]}",
           not off_south)

    placed = [name for name in pin_order if name in sides and sides[name] == "west"]
    centres = [(design["pins"][name]["box"][1] + design["pins"][name]["box"][3]) / 2 for name in placed]
    out_of_order = [f"{placed[i]} above {placed[i - 1]}" for i in range(1, len(placed)) if centres[i] >= centres[i - 1]]
    report("west pin order", f"{len(out_of_order)} pins out of the order north to south {out_of_order[:3]}",
           not out_of_order and len(placed) == len(pin_order))


# Scan chains

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path, "scan chain list").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)", line.strip())
        if header:
            current = int(header.group(1))
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} twice")
            chains[current] = {"clock": header.group(2), "count": int(header.group(3)),
                               "in": header.group(4), "out": header.group(5), "flops": []}
        elif line.startswith((" ", "\t")) and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(plain(line.strip()))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
    return chains


def net_map(design):
    pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    return pins


def clock_source(design, macros, net_of, inst, depth=0):
    """Port at the root of a flop's clock, through buffers, inverters and clock gates"""
    net = net_of.get((inst, "CLK"))
    while net is not None and depth < 64:
        connections = design["nets"][net]
        ports = [pin for owner, pin in connections if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [(owner, pin) for owner, pin in connections if owner != "PIN"
                   and macros[design["components"][owner]["master"]]["pins"].get(pin, ("",))[0] == "OUTPUT"]
        if len(drivers) != 1:
            return None
        owner = drivers[0][0]
        master = design["components"][owner]["master"]
        if master.startswith("ICG"):
            net = net_of.get((owner, "CLK"))
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            net = net_of.get((owner, "A"))
        else:
            return None
        depth += 1
    return None


def reaches(design, net_of, start_net, target):
    """Whether a net reaches a pin through buffers, inverters and the scan-out gate"""
    seen = set()
    pending = [start_net]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for owner, pin in design["nets"].get(net, []):
            if (owner, pin) == target:
                return True
            if owner == "PIN":
                continue
            master = design["components"][owner]["master"]
            if re.match(r"(BUF|HB|INV|AND2)", master) and pin in ("A", "B"):
                pending.append(net_of.get((owner, "Y")))
    return False


def check_chains(design, macros, path, spares=()):
    spares = set(spares)
    stitched = any(pin == "SI" and owner not in spares
                   for connections in design["nets"].values() for owner, pin in connections)
    if not Path(path).exists():
        if stitched:
            raise CheckError(f"the layout has stitched chains but no chain list {path}")
        report("scan chains", f"not stitched yet in this layout (no SI pin is connected, no {path})", True)
        return

    chains = read_chains(path)
    flops = {name for name, component in design["components"].items()
             if re.match(r"(SDF|DFF|DHL|DLL)", component["master"]) and name not in spares}
    plain_flops = sorted(name for name in flops if not design["components"][name]["master"].startswith("SDF"))
    report("scan flops", f"{len(flops) - len(plain_flops)} of {len(flops)} flops are scan flops {plain_flops[:3]}",
           not plain_flops)
    report("chain count", f"{len(chains)} chains (plan {CHAINS})", sorted(chains) == list(range(CHAINS)))

    net_of = net_map(design)
    listed = []
    for number in sorted(chains):
        chain = chains[number]
        names = chain["flops"]
        listed.extend(names)
        problems = []
        if chain["count"] != len(names):
            problems.append(f"header says {chain['count']} flops")
        if (chain["in"], chain["out"]) != (f"scan_in[{number}]", f"scan_out[{number}]"):
            problems.append(f"ports {chain['in']} {chain['out']}")
        if chain["clock"] != CHAIN_CLOCKS.get(number):
            problems.append(f"clock {chain['clock']} in the list")
        unknown = [name for name in names if name not in flops]
        if unknown:
            problems.append(f"{len(unknown)} names are no flop of the layout, such as {unknown[0]}")
        else:
            clocks = {clock_source(design, macros, net_of, name) for name in names}
            if clocks != {CHAIN_CLOCKS.get(number)}:
                problems.append(f"flops clocked by {sorted(str(clock) for clock in clocks)}")
            links = [reaches(design, net_of, net_of.get(("PIN", chain["in"])), (names[0], "SI"))]
            links += [reaches(design, net_of, net_of.get((names[i], "QN")), (names[i + 1], "SI"))
                      for i in range(len(names) - 1)]
            links.append(reaches(design, net_of, net_of.get((names[-1], "QN")), ("PIN", chain["out"])))
            if not all(links):
                problems.append(f"{links.count(False)} links of the list are not wired in the layout")
        report(f"chain {number}", f"{len(names)} flops on {chain['clock']}, {chain['in']} to {chain['out']}"
               + (": " + "; ".join(problems) if problems else ""), not problems)

    twice = len(listed) - len(set(listed))
    left_out = sorted(flops - set(listed))
    report("chain cover", f"{len(set(listed))} of {len(flops)} flops in a chain, {twice} listed twice, "
           f"{len(left_out)} left out {left_out[:3]}", not twice and not left_out)
    if spares:
        chained = sorted(spares & set(listed))
        report("spare scan", f"{len(chained)} spares in the chain list {chained[:3]}", not chained)


# Lanes

def check_lane_order(design, macros, judge, expected):
    """Mean height of each interpolation lane's cells, north to south along the spine"""
    heights = {}
    for name, component in design["components"].items():
        match = re.match(r"gen_lane\[(\d+)\]\.u_lane\.", name)
        if match and component["placed"]:
            centre = component["y"] + macros[component["master"]]["height"] / 2
            heights.setdefault(int(match.group(1)), []).append(centre)
    if not heights:
        raise CheckError("no placed cell under gen_lane[i].u_lane")
    lanes = sorted(heights)
    means = {lane: sum(values) / len(values) for lane, values in heights.items()}
    order = sorted(lanes, key=lambda lane: -means[lane])
    print(f"info lane order: {len(lanes)} lanes north to south {' '.join(str(lane) for lane in order)}")
    for lane in order:
        print(f"     lane {lane:2} {len(heights[lane]):6} cells, mean y {means[lane]:8.3f} um")
    if not judge:
        return

    # Hold the lanes to sample order, either way along the spine
    pairs = list(zip(lanes, lanes[1:]))
    direction = means[lanes[-1]] - means[lanes[0]]
    against = [f"{first} and {second}" for first, second in pairs
               if (means[second] - means[first]) * direction <= 0]
    if against or direction == 0:
        text = f"out of sample order (lanes {', '.join(against[:4])})"
    else:
        text = f"in sample order {'north to south' if direction < 0 else 'south to north'}"
    whole = lanes == list(range(len(lanes))) and (expected is None or len(lanes) == expected)
    plan = f", plan {expected}" if expected is not None else ""
    report("lane order", f"lanes {lanes[0]} to {lanes[-1]} ({len(lanes)}{plan}) {text}",
           whole and not against and direction != 0)


# Spares

def read_spare_mix(settings):
    """Take the spare mix from the flow settings, where the layout stage takes it"""
    global SEQUENTIAL_SPARES
    for name in ("SPARE_MIX", "SPARE_SEQUENTIAL", "SPARE_TIE"):
        if name not in settings:
            raise CheckError(f"the flow settings have no {name}")
    pairs = [item.split(":") for item in (settings["SPARE_MIX"] + " " + settings["SPARE_SEQUENTIAL"]).split()]
    if any(len(pair) != 2 for pair in pairs):
        raise CheckError("an entry of SPARE_MIX or SPARE_SEQUENTIAL is not SUFFIX:CELL")
    SPARE_CELLS.clear()
    SPARE_CELLS.update({suffix: cell for suffix, cell in pairs})
    SPARE_CELLS["tielo"] = settings["SPARE_TIE"]
    SEQUENTIAL_SPARES = tuple(item.split(":")[0] for item in settings["SPARE_SEQUENTIAL"].split())
    SPARE_KINDS.clear()
    for suffix, cell in pairs:
        SPARE_KINDS.setdefault(re.sub(r"\d+$", "", suffix), []).append(suffix)
    print(f"check: spare mix {' '.join(f'{suffix}:{cell}' for suffix, cell in SPARE_CELLS.items())}")


def spare_instances(components):
    return {name: component for name, component in components.items() if name.startswith("spare_")}


def listed_spares(path, found):
    """Cell of every spare in a spare list, which the layout must hold whole"""
    listed = {}
    for number, line in enumerate(read_text(path, "spare list").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or not SPARE_NAME.fullmatch(words[0]):
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        listed[words[0]] = words[1]
    groups = {SPARE_NAME.fullmatch(name).group(1) for name in listed}
    sequential = sum(1 for name in listed if SPARE_NAME.fullmatch(name).group(2) in SEQUENTIAL_SPARES)
    report("spare list", f"{len(listed)} spares in {len(groups)} groups with {sequential} flops and clock gates "
           f"listed in {path}, the layout's groups expect {len(found)}", listed == found)
    return listed


def expected_spares(spares):
    """Cell of every spare that the groups found must hold"""
    groups = {}
    odd = []
    for name in spares:
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in SPARE_CELLS:
            odd.append(name)
            continue
        groups.setdefault(match.group(1), set()).add(match.group(2))
    expected = {}
    for group, kinds in groups.items():
        members = [kind for kind in SPARE_CELLS if kind not in SEQUENTIAL_SPARES]
        if kinds & set(SEQUENTIAL_SPARES):
            members += SEQUENTIAL_SPARES
        for kind in members:
            expected[f"spare_g{group}_{kind}"] = SPARE_CELLS[kind]
    numbers = {int(group) for group in groups}
    gaps = sorted(set(range(1, max(numbers, default=0) + 1)) - numbers)
    report("spare names", f"{len(spares)} spare instances in {len(groups)} groups, {len(odd)} off the naming "
           f"{sorted(odd)[:3]}, group numbers missing {gaps[:5]}", bool(groups) and not odd and not gaps)
    return expected


def check_spare_cells(design, macros, expected, connected=()):
    """Presence, cell, status and tie connections of the spares"""
    components = design["components"]
    missing = sorted(name for name in expected if name not in components)
    wrong = sorted(f"{name} {components[name]['master']}" for name in expected
                   if name in components and components[name]["master"] != expected[name])
    extra = sorted(name for name in components if name.startswith("spare_") and name not in expected)
    report("spare cells", f"{len(expected) - len(missing)} of {len(expected)} present, {len(missing)} missing "
           f"{missing[:3]}, {len(wrong)} of another cell {wrong[:3]}, {len(extra)} not expected {extra[:3]}",
           bool(expected) and not missing and not wrong and not extra)
    present = sorted(name for name in expected if name in components)
    loose = [f"{name} {components[name]['status']}" for name in present if components[name]["status"] != "FIXED"]
    report("spare status", f"{len(present) - len(loose)} of {len(present)} FIXED, others {loose[:3]}", not loose)

    connected = set(connected)
    if connected:
        print(f"info {len(connected)} spares connected on purpose, checked for presence and place only: "
              f"{' '.join(sorted(connected)[:6])}{' ...' if len(connected) > 6 else ''}")
    nets_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner.startswith("spare_"):
                nets_of.setdefault((owner, pin), []).append(net)

    # Hold every pin to its group's tie net
    inputs = outputs = 0
    bad_inputs, bad_outputs, bad_ties = [], [], []
    for name in present:
        match = SPARE_NAME.fullmatch(name)
        if name in connected or not match:
            continue
        tie_net = f"spare_g{match.group(1)}_low"
        master = components[name]["master"]
        if master not in macros:
            raise CheckError(f"no LEF for {master} of {name}")
        lef_pins = macros[master]["pins"]
        for pin, (direction, _) in sorted(lef_pins.items()):
            nets = nets_of.get((name, pin), [])
            if direction == "INPUT":
                inputs += 1
                if nets != [tie_net]:
                    bad_inputs.append(f"{name}/{pin} on {' '.join(nets) or 'nothing'}")
            elif direction == "OUTPUT" and match.group(2) == "tielo":
                if nets != [tie_net]:
                    bad_ties.append(f"{name}/{pin} drives {' '.join(nets) or 'nothing'}")
            elif direction == "OUTPUT":
                outputs += 1
                if nets:
                    bad_outputs.append(f"{name}/{pin} on {' '.join(nets)}")
        for owner, pin in nets_of:
            if owner == name and lef_pins.get(pin, ("",))[0] not in ("INPUT", "OUTPUT"):
                bad_ties.append(f"{name}/{pin} on {' '.join(nets_of[(owner, pin)])}")
    report("spare inputs", f"{inputs - len(bad_inputs)} of {inputs} input pins on their group's tie net, "
           f"{len(bad_inputs)} not {bad_inputs[:3]}", not bad_inputs)
    report("spare outputs", f"{outputs - len(bad_outputs)} of {outputs} outputs open, {len(bad_outputs)} in a net "
           f"{bad_outputs[:3]}", not bad_outputs)

    # Allow on each tie net only its tie cell's output and its group's inputs
    groups = sorted({SPARE_NAME.fullmatch(name).group(1) for name in expected if SPARE_NAME.fullmatch(name)})
    for group in groups:
        tie_net = f"spare_g{group}_low"
        tie = f"spare_g{group}_tielo"
        if tie in connected:
            continue
        if tie_net not in design["nets"]:
            bad_ties.append(f"no net {tie_net}")
            continue
        for owner, pin in design["nets"][tie_net]:
            member = SPARE_NAME.fullmatch(owner)
            direction = ""
            if owner in components and components[owner]["master"] in macros:
                direction = macros[components[owner]["master"]]["pins"].get(pin, ("",))[0]
            allowed = owner in connected or member is not None and member.group(1) == group and (
                direction == "INPUT" or (owner == tie and direction == "OUTPUT"))
            if not allowed:
                bad_ties.append(f"{owner}/{pin} on {tie_net}")
    report("spare tie nets", f"{len(groups)} tie nets, each to hold its tie cell's output and its group's inputs "
           f"only, {len(bad_ties)} exceptions {bad_ties[:3]}", not bad_ties)


def cell_centre(component, macros):
    lef = macros[component["master"]]
    width, height = lef["width"], lef["height"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


class Nearest:
    """Nearest of a set of points by Manhattan distance, through square buckets"""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.grid = {}
        for name, (x, y) in points:
            self.grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y, name))
        keys = list(self.grid) or [(0, 0)]
        self.box = (min(k[0] for k in keys), min(k[1] for k in keys), max(k[0] for k in keys), max(k[1] for k in keys))

    def find(self, x, y):
        if not self.grid:
            return float("inf"), None
        column, row = int(x // self.bucket), int(y // self.bucket)
        last = max(column - self.box[0], self.box[2] - column, row - self.box[1], self.box[3] - row)
        best, nearest = float("inf"), None
        for ring in range(last + 1):
            for i in range(column - ring, column + ring + 1):
                rows = range(row - ring, row + ring + 1) if abs(i - column) == ring else (row - ring, row + ring)
                for j in rows:
                    for px, py, name in self.grid.get((i, j), ()):
                        distance = abs(px - x) + abs(py - y)
                        if distance < best:
                            best, nearest = distance, name
            # Every point beyond this ring is more than ring buckets away
            if best <= ring * self.bucket:
                break
        return best, nearest


def check_spare_reach(design, macros, spares, control_patterns, control_radius, bounds):
    components = design["components"]
    patterns = [re.compile(pattern) for pattern in control_patterns]
    lane = re.compile(LANE_PATTERN)
    cells = {"control": [], "lane": []}
    for name, component in components.items():
        if not component["placed"] or name in spares:
            continue
        if any(pattern.match(name) for pattern in patterns):
            cells["control"].append((name, cell_centre(component, macros)))
        elif lane.match(name):
            cells["lane"].append((name, cell_centre(component, macros)))
    for region, found in cells.items():
        if not found:
            raise CheckError(f"no placed {region} cell matches the {region} patterns")
    print(f"info spare reach: {len(cells['control'])} control cells, {len(cells['lane'])} lane cells")

    # Take a group's region from the control cells near its middle
    groups = {}
    for name, component in spares.items():
        match = SPARE_NAME.fullmatch(name)
        if match and component["placed"]:
            groups.setdefault(match.group(1), []).append(name)
    near_control = Nearest(cells["control"], control_radius)
    counts = {}
    for group in sorted(groups):
        centres = [cell_centre(components[name], macros) for name in groups[group]]
        x = sum(c[0] for c in centres) / len(centres)
        y = sum(c[1] for c in centres) / len(centres)
        distance, _ = near_control.find(x, y)
        region = "control" if distance <= control_radius else "lanes"
        sequential = any(SPARE_NAME.fullmatch(name).group(2) in SEQUENTIAL_SPARES for name in groups[group])
        counts[(region, sequential)] = counts.get((region, sequential), 0) + 1
        print(f"     g{group} {region:7} {'sequential' if sequential else 'combinational':13} at ({x:7.2f} {y:7.2f}) "
              f"um, {len(groups[group]):2} cells, control cell at {distance:.1f} um")
    area = sum(macros[component["master"]]["width"] * macros[component["master"]]["height"]
               for component in spares.values())
    sequential_count = sum(1 for name in spares if name.endswith(tuple(f"_{kind}" for kind in SEQUENTIAL_SPARES)))
    print(f"info spare groups: {len(groups)} groups, "
          f"{counts.get(('control', False), 0) + counts.get(('control', True), 0)} control "
          f"({counts.get(('control', True), 0)} sequential), "
          f"{counts.get(('lanes', False), 0) + counts.get(('lanes', True), 0)} lanes "
          f"({counts.get(('lanes', True), 0)} sequential)")
    print(f"info spares: {len(spares)} cells, {area:.1f} um2 ({sequential_count} flops and clock gates)")

    # Measure from every cell to the nearest spare of each kind
    for region in ("control", "lane"):
        combinational, sequential = bounds[region]
        for kind, suffixes in SPARE_KINDS.items():
            bound = sequential if kind in SEQUENTIAL_SPARES else combinational
            targets = [(name, cell_centre(component, macros)) for name, component in spares.items()
                       if component["placed"] and SPARE_NAME.fullmatch(name)
                       and SPARE_NAME.fullmatch(name).group(2) in suffixes]
            nearest = Nearest(targets, combinational)
            worst, worst_cell, worst_spare = -1.0, None, None
            for name, (x, y) in cells[region]:
                distance, spare = nearest.find(x, y)
                if distance > worst:
                    worst, worst_cell, worst_spare = distance, name, spare
            if not targets:
                report(f"{region} reach {kind}", f"no placed {kind} spare (bound {bound:g} um)", False)
                continue
            report(f"{region} reach {kind}", f"{worst:5.2f} um at most to the nearest of {len(targets)} {kind} "
                   f"spares, from {worst_cell} to {worst_spare} (bound {bound:g})", worst <= bound)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed design (DEF)")
    parser.add_argument("--config", default=REPOSITORY / "flow" / "config.mk", help="flow settings")
    parser.add_argument("--pin-order", default=REPOSITORY / "floorplan" / "pin_order", help="west pin order")
    parser.add_argument("--chains", help="scan chain list (default: scan_chains.txt beside the DEF)")
    parser.add_argument("--synth-netlist",
                        help="synthesized netlist (default: 1_2_yosys.v beside the DEF)")
    parser.add_argument("--platform-dir", help="kit platform folder (default: $FLOW_HOME/platforms/PLATFORM)")
    parser.add_argument("--lane-order", choices=("report", "check"),
                        help="report the lanes' order along the spine, or also fail unless it is the sample order")
    parser.add_argument("--lanes", type=int, help="number of lanes that the lane order check expects")
    parser.add_argument("--spares", action="store_true",
                        help="also check the spare cells, count them at the start and measure their reach")
    parser.add_argument("--spare-list", help="spare list that the layout must hold whole (with --spares)")
    parser.add_argument("--connected", nargs="+", default=[], metavar="NAME",
                        help="spares that a metal-only change connected, checked for presence and place only")
    parser.add_argument("--control-patterns", nargs="+", default=list(CONTROL_PATTERNS), metavar="PATTERN",
                        help="regular expressions matched at the start of control logic instance names, "
                        "with the DEF's bracket escapes removed")
    parser.add_argument("--control-radius", type=float, default=CONTROL_RADIUS_UM, metavar="UM",
                        help="a group with a control cell this close to its middle is a control group")
    parser.add_argument("--control-bounds", type=float, nargs=2, default=list(CONTROL_BOUNDS_UM),
                        metavar=("COMBINATIONAL", "SEQUENTIAL"),
                        help="largest distance in um from a control cell to the nearest spare of each kind")
    parser.add_argument("--lane-bounds", type=float, nargs=2, default=list(LANE_BOUNDS_UM),
                        metavar=("COMBINATIONAL", "SEQUENTIAL"),
                        help="largest distance in um from a lane cell to the nearest spare of each kind")
    arguments = parser.parse_args()

    try:
        print(f"check: flow settings {arguments.config}")
        settings = read_config(arguments.config)
        for name in ("PLATFORM", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if name not in settings:
                raise CheckError(f"the flow settings have no {name}")
        layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
        report("routing layers", f"signals on {layers[0]} to {layers[1]} (plan {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})",
               layers == SIGNAL_LAYERS)

        platform_dir = arguments.platform_dir
        if platform_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set, so the kit's LEF cannot be found (or give --platform-dir)")
            platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", settings["PLATFORM"])
        variables = {"PLATFORM_DIR": platform_dir, "PROJECT_DIR": str(REPOSITORY),
                     "DESIGN_DIR": str(REPOSITORY / "flow")}
        lef_files = sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lef_files += expand(settings.get("ADDITIONAL_LEFS", ""), variables).split()
        if not lef_files:
            raise CheckError(f"no cell LEF in {platform_dir}/lef")
        macros = {}
        for path in lef_files:
            read_lef(path, macros)
        print(f"check: read {len(macros)} cells and macros from {len(lef_files)} LEF files")

        pin_order = [line.strip() for line in read_text(arguments.pin_order, "pin order").splitlines()
                     if line.strip() and not line.startswith("#")]
        print(f"check: reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        print(f"check: {len(design['components'])} components, {len(design['pins'])} signal pins, "
              f"{len(design['nets'])} nets")

        row_ys = sorted({row[1] for row in design["rows"]})
        steps = [b - a for a, b in zip(row_ys, row_ys[1:]) if b > a]
        if not steps:
            raise CheckError("a single row gives no row height")
        site_height = min(steps)
        core = core_box(design["rows"], site_height)

        synth_netlist = arguments.synth_netlist or os.path.join(
            os.path.dirname(os.path.abspath(arguments.def_file)), "1_2_yosys.v")
        spares = spare_instances(design["components"]) if arguments.spares else None
        check_outline(design, macros, core, synth_netlist, spares)
        check_macros(design, macros, core)
        check_pins(design, pin_order)
        chains = arguments.chains or os.path.join(os.path.dirname(os.path.abspath(arguments.def_file)),
                                                  "scan_chains.txt")
        check_chains(design, macros, chains, spares or ())
        if arguments.lane_order:
            check_lane_order(design, macros, arguments.lane_order == "check", arguments.lanes)
        if arguments.spares:
            read_spare_mix(settings)
            expected = expected_spares(spares)
            if arguments.spare_list:
                expected = listed_spares(arguments.spare_list, expected)
            check_spare_cells(design, macros, expected, arguments.connected)
            check_spare_reach(design, macros, spares, arguments.control_patterns, arguments.control_radius,
                              {"control": arguments.control_bounds, "lane": arguments.lane_bounds})
    except CheckError as error:
        print(f"FLOORPLAN CHECK FAIL: {error}")
        return 2

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} misses ({', '.join(failures)})")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
