#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import struct
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DESIGN = "lopperon_spu"
MODES = ("func", "shift")
CORNERS = {"SS": "slow", "FF": "fast"}
CLOCKS = ("core_clk", "ring_clk")
SAMPLES = {
    "window write": ("win_valid", "win_ready"),
    "template": ("tpl_valid", "tpl_ready"),
    "descriptor": ("desc_valid", "desc_ready"),
    "result": ("res_ready", "res_valid"),
}
SOUTH_NAMES = re.compile(r"^(core_clk|ring_clk|core_rst_n|ring_\w+|scan_\w+(\[\d+\])?)$")

# Tolerance of the timing views against flat timing
# Both time the same layout, SPEF, constraints and corner with ideal clock and
# data slews, which are the first index of every table, so the setup and hold
# figures need no interpolation. An output's delay is looked up at its own
# net's capacitance plus the constraints' port load, between two load points of
# a delay that is close to linear in load. What is left is the delay
# calculation of the router's timer, which wrote the views, against the open
# timer, and the views' rounding to 0.01 ps. On the signed-off layout the
# sixteen figures of each corner differ by at most 0.5 ps. The smallest fault
# the comparison must catch, the 10 ps hold uncertainty counted into the
# views, is five times this tolerance.
TOLERANCE_PS = 2.0


class ViewError(Exception):
    pass


class Checks:
    def __init__(self):
        self.passed = []
        self.failed = []

    def record(self, name, problems, detail=""):
        if problems:
            self.failed.append(name)
            more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
            print(f"  FAIL {name}: {problems[0]}{more}", flush=True)
            for problem in problems[1:8]:
                print(f"       {problem}", flush=True)
        else:
            self.passed.append(name)
            print(f"  ok   {name}{': ' + detail if detail else ''}", flush=True)

    def run(self, name, function, *arguments):
        try:
            problems, detail = function(*arguments)
        except (ViewError, OSError, ValueError, KeyError) as error:
            problems, detail = [f"cannot run: {error}"], ""
        self.record(name, problems, detail)


def need(path):
    if not Path(path).is_file():
        raise ViewError(f"no file {path}")
    return Path(path)


# Readers

def read_ports(path):
    text = need(path).read_text()
    module = re.search(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if not module or module.group(1) != DESIGN:
        raise ViewError(f"{path} has no module {DESIGN}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        direction, high, low, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"{path} declares no ports")
    return ports


def read_lef(path):
    macro = None
    pins = {}
    pin = None
    state = "top"
    for number, raw in enumerate(need(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        where = f"{path}:{number}"
        if state == "top":
            if head == "MACRO":
                if macro is not None:
                    raise ViewError(f"{where}: a second MACRO")
                macro = {"name": words[1], "origin": (0.0, 0.0), "size": None}
                state = "macro"
            elif head == "UNITS":
                state = "units"
            elif head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line == "END LIBRARY":
                pass
            else:
                raise ViewError(f"{where}: cannot read '{line}'")
        elif state == "units":
            if line == "END UNITS":
                state = "top"
        elif state == "macro":
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif head in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                pass
            elif head == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
                state = "pin"
            elif head == "OBS":
                state = "obs"
            elif head == "END" and words[1:] == [macro["name"]]:
                state = "top"
            else:
                raise ViewError(f"{where}: cannot read '{line}'")
        elif state == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "SHAPE" or head.startswith("ANTENNA"):
                pass
            elif head == "PORT":
                layer = None
                state = "port"
            elif head == "END":
                state = "macro"
            else:
                raise ViewError(f"{where}: cannot read '{line}'")
        elif state == "port":
            if head == "LAYER":
                layer = words[1]
            elif head == "RECT" and len(words) == 5 and layer:
                pin["rects"].append((layer, *(float(word) for word in words[1:])))
            elif head == "END":
                state = "pin"
            else:
                raise ViewError(f"{where}: cannot read '{line}' in a pin's port")
        elif state == "obs":
            if head == "END":
                state = "macro"
            elif head not in ("LAYER", "RECT"):
                raise ViewError(f"{where}: cannot read '{line}' in the obstructions")
    if macro is None or macro["size"] is None or state != "top":
        raise ViewError(f"{path} holds no complete MACRO with a SIZE")
    macro["pins"] = pins
    return macro


def read_def(path):
    die = None
    units = None
    straps = {}
    net = None
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    stripe = re.compile(rf"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+{point}\s+{point}")
    in_special = False
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ViewError(f"{path}: cannot read '{line.strip()}'")
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    straps[net] = set()
                match = stripe.search(line)
                if match and match.group(1) == "M7":
                    width = int(match.group(2))
                    x1, y1, x2, y2 = match.group(3, 4, 5, 6)
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
                    if x1 == x2:
                        rect = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
                    elif y1 == y2:
                        rect = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
                    else:
                        raise ViewError(f"{path}: a diagonal strap '{line.strip()}'")
                    straps[net].add(tuple(round(value / units, 3) for value in rect))
    if die is None or units is None or not in_special:
        raise ViewError(f"{path} has no DIEAREA, units or special nets")
    return [value / units for value in die], straps


def gds_top_cells(path):
    """Structures of a GDS file that no other structure references."""
    data = need(path).read_bytes()
    defined = []
    referenced = set()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        # STRNAME names a structure, SNAME the one an SREF or AREF places
        if kind in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if kind == 0x0606:
                defined.append(name)
            else:
                referenced.add(name)
        elif kind == 0x0400:
            break
        position += length
    if not defined:
        raise ViewError(f"{path} holds no structure")
    return [name for name in defined if name not in referenced]


def read_pin_order(path):
    return [line.strip() for line in need(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def read_sdc_ports(path, ports):
    """Read each port's clock and load from a hand-off SDC."""
    clocks = {}
    loads = {}
    delay = re.compile(r"^set_(input|output)_delay -clock (\S+) -(max|min) (-?[\d.]+) \[get_ports \{([^}]*)\}\]$")
    load = re.compile(r"^set_load -pin_load ([\d.]+) \[(all_inputs|all_outputs|get_ports \{([^}]*)\})\]$")

    def expand(words, number):
        names = []
        for word in words.split():
            found = [port for port in ports if port.startswith(word[:-3] + "[")] if word.endswith("[*]") else [word]
            if not found or any(name not in ports for name in found):
                raise ViewError(f"{path}:{number}: no port {word} in the netlist")
            names += found
        return names

    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = delay.match(line)
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line}'")
            for name in expand(match.group(5), number):
                clocks[name] = match.group(2)
        elif line.startswith("set_load"):
            match = load.match(line)
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line}'")
            if match.group(2) == "all_inputs":
                names = [name for name, direction in ports.items() if direction == "input"]
            elif match.group(2) == "all_outputs":
                names = [name for name, direction in ports.items() if direction == "output"]
            else:
                names = expand(match.group(3), number)
            for name in names:
                loads[name] = float(match.group(1))
    return clocks, loads


LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<end>\{|;)'
    r'|(?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<close>\}))')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", [])
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("group"):
            arguments = [word.strip().strip('"') for word in match.group("args").split(",") if word.strip()]
            if match.group("end") == "{":
                group = Group(match.group("group"), arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].complex.setdefault(match.group("group"), []).append(match.group("args"))
        else:
            stack[-1].attributes[match.group("name")] = match.group("value").strip('"')
    if len(stack) != 1 or len(root.groups) != 1:
        raise ViewError(f"{path}: not one library group")
    library = root.groups[0]
    cells = [cell for cell in library.find("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{path} has no cell {DESIGN}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.arguments[0]] = pin
                pin.attributes.setdefault("direction", group.attributes.get("direction"))
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    return pins, templates


def numbers(text):
    return [float(word) for word in text.strip().strip('"').split(",")]


def lookup(table, templates, point):
    """Interpolate a table at point, a dict from variable name to value."""
    template = templates.get(table.arguments[0]) if table.arguments else None
    if template is None:
        raise ViewError(f"table {table.kind} has no template")
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        source = table.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
        if variable not in point or not source:
            raise ViewError(f"no value for {variable} in table {table.kind}")
        axes.append((numbers(source[0]), point[variable]))
    rows = [numbers(row) for row in re.findall(r'"[^"]*"', table.complex["values"][0])]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((index for index, item in enumerate(axis) if item >= value), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    if len(axes) == 1:
        row = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = bracket(axes[0][0], axes[0][1])
        return row[low] + share * (row[high] - row[low])
    low1, high1, share1 = bracket(*axes[0])
    low2, high2, share2 = bracket(*axes[1])
    first = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    second = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return first + share1 * (second - first)


def arcs(pin, clock, kind, early=None):
    found = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != kind:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        found.append(timing)
    return found


# Timer sessions

def run_session(name, command, environment, log, timeout=3600):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment), timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    print(f"  session {name}: exit {status} in {time.monotonic() - start:.0f} s, log {log}", flush=True)
    return status


def read_result(path, status):
    if status != 0 or not path.is_file():
        raise ViewError(f"the session did not finish (exit {status}), no {path}")
    rows = []
    for line in path.read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if words:
            rows.append(words)
    return rows


def between(log, begin, end):
    lines = log.read_text(errors="replace").splitlines()
    try:
        first = lines.index(begin)
        last = lines.index(end, first)
    except ValueError:
        raise ViewError(f"{log} lacks '{begin}' or '{end}'")
    return [line for line in lines[first + 1:last] if line.strip()]


# Checks

def check_files(views, names):
    missing = [name for name in names if not (views / name).is_file()]
    return [f"no {views / name}" for name in missing], f"{len(names)} files"


def check_lef_size(lef, die):
    x1, y1, x2, y2 = die
    width, height = lef["size"]
    problems = []
    if lef["name"] != DESIGN:
        problems.append(f"the LEF macro is {lef['name']}, not {DESIGN}")
    if abs(width - (x2 - x1)) > 1e-6 or abs(height - (y2 - y1)) > 1e-6 or lef["origin"] != (0.0, 0.0):
        problems.append(f"LEF size {width} x {height} at origin {lef['origin']}, die {x2 - x1} x {y2 - y1}")
    return problems, f"{width} x {height} um, as the DEF's die"


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def check_lef_pins(lef, ports):
    pins = signal_pins(lef)
    problems = [f"port {name} has no LEF pin" for name in sorted(set(ports) - set(pins))]
    problems += [f"LEF pin {name} is no port of the netlist" for name in sorted(set(pins) - set(ports))]
    for name in sorted(set(pins) & set(ports)):
        if pins[name]["direction"] != ports[name]:
            problems.append(f"{name} is {pins[name]['direction']} in the LEF, {ports[name]} in the netlist")
        if not pins[name]["rects"]:
            problems.append(f"{name} has no shape")
    return problems, f"{len(pins)} signal pins, names and directions as the netlist's ports"


def edge_of(pin, size):
    width, height = size
    sides = set()
    for _, x1, y1, x2, y2 in pin["rects"]:
        for side, touches in (("west", x1 <= 1e-6), ("east", x2 >= width - 1e-6),
                              ("south", y1 <= 1e-6), ("north", y2 >= height - 1e-6)):
            if touches:
                sides.add(side)
    return sides.pop() if len(sides) == 1 else ",".join(sorted(sides)) or "inside"


def check_lef_west(lef, order):
    pins = signal_pins(lef)
    west = [name for name, pin in pins.items() if edge_of(pin, lef["size"]) == "west"]
    centre = {name: sum(rect[2] + rect[4] for rect in pins[name]["rects"]) / (2 * len(pins[name]["rects"]))
              for name in west}
    placed = sorted(west, key=lambda name: -centre[name])
    problems = [f"{name} of the pin order is not on the west edge ({edge_of(pins[name], lef['size']) if name in pins else 'no pin'})"
                for name in order if name not in centre]
    problems += [f"{name} is on the west edge but not in the pin order" for name in placed if name not in order]
    if not problems:
        for index, (want, got) in enumerate(zip(order, placed)):
            if want != got:
                problems.append(f"position {index + 1} from the north is {got} at y {centre[got]:.3f}, "
                                f"the pin order has {want} at y {centre[want]:.3f}")
    return problems, f"{len(placed)} pins, north to south as the pin order"


def check_lef_south(lef, order):
    pins = signal_pins(lef)
    rest = sorted(set(pins) - set(order))
    problems = []
    for name in rest:
        side = edge_of(pins[name], lef["size"])
        if side != "south":
            problems.append(f"{name} is on the {side} edge, not the south edge")
        if not SOUTH_NAMES.match(name):
            problems.append(f"{name} is neither on the west edge nor a ring, clock, reset or scan pin")
    return problems, f"{len(rest)} ring, clock, reset and scan pins on the south edge"


def check_lef_supply(lef, straps):
    problems = []
    counts = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            problems.append(f"{name} is USE {pin['use']}, not {use}")
        shapes = {tuple(round(value, 3) for value in rect[1:]) for rect in pin["rects"] if rect[0] == "M7"}
        others = sorted({rect[0] for rect in pin["rects"] if rect[0] != "M7"})
        if others:
            problems.append(f"{name} has shapes on {', '.join(others)}, besides M7")
        grid = straps.get(name, set())
        if not grid:
            problems.append(f"the DEF has no M7 straps of {name}")
        for rect in sorted(grid - shapes):
            problems.append(f"the M7 strap of {name} at x {rect[0]:.3f} to {rect[2]:.3f} is no LEF pin shape")
        for rect in sorted(shapes - grid):
            problems.append(f"the LEF shape of {name} at x {rect[0]:.3f} to {rect[2]:.3f} is no M7 strap of the DEF")
        counts.append(f"{len(shapes)} {name}")
    return problems, f"{' and '.join(counts)} shapes, exactly the DEF's M7 straps"


def check_gds_top(path):
    tops = gds_top_cells(path)
    if tops != [DESIGN]:
        return [f"the top cells of {path.name} are {', '.join(tops)}, not {DESIGN} alone"], ""
    return [], f"{DESIGN} alone"


def check_pin_order(views, source):
    if need(views / "pin_order").read_bytes() != need(source).read_bytes():
        return [f"{views / 'pin_order'} differs from {source}"], ""
    return [], f"a copy of {source}"


def check_liberty_ports(pins, ports, corner):
    problems = [f"port {name} is missing" for name in sorted(set(ports) - set(pins))]
    problems += [f"pin {name} is no port of the netlist" for name in sorted(set(pins) - set(ports))]
    for name in sorted(set(pins) & set(ports)):
        direction = pins[name].attributes.get("direction")
        if direction != ports[name]:
            problems.append(f"{name} is {direction}, the netlist's port is {ports[name]}")
    for clock in CLOCKS:
        if clock in pins and pins[clock].attributes.get("clock") != "true":
            problems.append(f"{clock} is not marked as a clock")
    return problems, f"{len(pins)} ports at {corner} with their directions"


def needed_arcs(pins, ports, clocks):
    """List the arcs the views should carry and which of them are missing."""
    wanted = []
    for name, direction in sorted(ports.items()):
        if name in CLOCKS:
            continue
        clock = clocks.get(name)
        if clock is None:
            raise ViewError(f"the func SDC gives {name} no delay")
        pin = pins.get(name)
        if direction == "input":
            kinds = (("max", "setup_rising", None), ("min", "hold_rising", None))
        else:
            kinds = (("max", "rising_edge", False), ("min", "rising_edge", True))
        for delay, kind, early in kinds:
            wanted.append((name, delay, kind, bool(pin and arcs(pin, clock, kind, early))))
    return wanted


def check_liberty_arcs(wanted, probes, clocks, corner):
    problems = []
    carried = {"input": 0, "output": 0}
    untimed = []
    for name, delay, kind, present in wanted:
        if present:
            continue
        state = probes.get((name, delay))
        if state is None:
            problems.append(f"no flat result for {name} {delay}")
        elif state == "timed":
            label = f"{kind}{' (early)' if kind == 'rising_edge' and delay == 'min' else ''}"
            problems.append(f"{name} has {delay} paths in flat timing but no {label} arc to {clocks[name]}")
        else:
            untimed.append(f"{name} {delay}")
    for name, delay, kind, present in wanted:
        if present and delay == "max":
            carried["input" if kind == "setup_rising" else "output"] += 1
    groups = {}
    for entry in untimed:
        name, delay = entry.split()
        groups.setdefault((re.sub(r"\[\d+\]$", "", name), delay), []).append(name)
    summary = ", ".join(f"{base} {'hold' if delay == 'min' else 'setup'} ({len(names)})"
                        for (base, delay), names in sorted(groups.items()))
    return problems, (f"setup and hold arcs on {carried['input']} inputs, clock-to-output arcs on "
                      f"{carried['output']} outputs at {corner}; no arc and no path in flat timing: {summary}")


def check_liberty_flat(pins, templates, figures, clocks, loads, corner):
    problems = []
    rows = []
    for interface, (input_port, output_port) in SAMPLES.items():
        for port, delay in ((input_port, "max"), (input_port, "min"), (output_port, "max"), (output_port, "min")):
            flat = figures.get((port, delay))
            if flat is None:
                problems.append(f"no flat figure for {port} {delay}")
                continue
            pin = pins.get(port)
            if pin is None:
                problems.append(f"no pin {port}")
                continue
            clock = clocks[port]
            if port == input_port:
                kind = "setup_rising" if delay == "max" else "hold_rising"
                tables = [table for timing in arcs(pin, clock, kind) for table in timing.groups
                          if table.kind in ("rise_constraint", "fall_constraint")]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                label = "setup" if delay == "max" else "hold"
                pick = max
            else:
                kind = "rising_edge"
                tables = [table for timing in arcs(pin, clock, kind, delay == "min") for table in timing.groups
                          if table.kind in ("cell_rise", "cell_fall")]
                # The views count the port's own net into the load
                point = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": float(pin.attributes["capacitance"]) + loads.get(port, 0.0)}
                label = "clock to output, late" if delay == "max" else "clock to output, early"
                pick = max if delay == "max" else min
            if not tables:
                problems.append(f"{port} has no {kind} arc to {clock}")
                continue
            value = pick(lookup(table, templates, point) for table in tables)
            difference = value - flat
            rows.append(f"{port:10} {label:22} {value:8.2f} {flat:8.2f} {difference:+6.2f}")
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"{port} {label} is {value:.2f} ps in the view, {flat:.2f} ps in flat timing "
                                f"({difference:+.2f} ps, tolerance {TOLERANCE_PS} ps)")
    print(f"    {'port':10} {'figure at ' + corner:22} {'view ps':>8} {'flat ps':>8} {'diff':>6}")
    for row in rows:
        print(f"    {row}")
    return problems, f"{len(rows)} figures within {TOLERANCE_PS} ps"


def check_sdc_text(path, mode):
    text = need(path).read_text()
    lines = text.splitlines()
    problems = []
    if not re.match(r"^# .*\bclock edge at the macro's .* pins", lines[0] if lines else ""):
        problems.append(f"the title line does not say which clock edge the delays count from: '{lines[0] if lines else ''}'")
    if mode not in (lines[0] if lines else ""):
        problems.append(f"the title line does not name the {mode} mode")
    header = "\n".join(line for line in lines if line.startswith("#"))
    for clock in re.findall(r"^create_clock -name (\S+)", text, re.M):
        if not re.search(rf"^#\s+{clock}\s+-?[\d.]+ ps at SS,\s+-?[\d.]+ ps at FF", header, re.M):
            problems.append(f"the header gives no SS and FF mean arrival of {clock}")
    if "Generated by" not in header:
        problems.append("the header does not say that the file is generated")
    plain = re.sub(r"\{[^{}]*\}", "{}", text)
    for number, line in enumerate(plain.splitlines(), 1):
        if line.startswith("#"):
            continue
        if re.match(r"\s*(source|set|proc|if|foreach)\s", line) or "$" in line:
            problems.append(f"line {number} is no plain SDC: '{lines[number - 1]}'")
    return problems, "title, means at SS and FF, plain commands"


def check_sdc_session(log, result, status, corner):
    problems = []
    read = between(log, "views: begin reading " + str(result["sdc"]), "views: end reading " + str(result["sdc"]))
    for line in read:
        if re.search(r"warning|error", line, re.I):
            problems.append(f"reading: {line.strip()}")
    setup = between(log, "views: begin check_setup", "views: end check_setup")
    # Spare flops have their clocks tied, so they are the only unclocked registers allowed
    spares = [line for line in setup if re.fullmatch(r"\s*spare_g\d+_flop/CLK\s*", line)]
    unclocked = [line for line in setup if re.search(r"There are (\d+) unclocked register/latch pins", line)]
    if len(unclocked) == 1 and spares and \
            int(re.search(r"There are (\d+) unclocked", unclocked[0]).group(1)) == len(spares):
        setup = [line for line in setup if line not in spares and line not in unclocked]
    problems += [f"check_setup: {line.strip()}" for line in setup]

    # Allow endpoints that only the mode's constant inputs leave unconstrained
    loose = between(log, "views: begin unconstrained endpoints", "views: end unconstrained endpoints")
    still = between(log, "views: begin unconstrained endpoints without case analysis",
                    "views: end unconstrained endpoints without case analysis")
    problems += [f"unconstrained even without the mode's constants: {line.strip()}" for line in still]
    rows = read_result(result["path"], status)
    slacks = {(words[1], words[2]): words[3] for words in rows if words[0] == "slack"}
    constants = [f"{' '.join(words[2:])} at {words[1]}" for words in rows if words[0] == "constant"]
    if len(slacks) != 10:
        problems.append(f"{result['path']} holds {len(slacks)} interface slacks, not 10")
    endpoints = [line.strip() for line in loose if not line.startswith("Warning")]
    kinds = {}
    for endpoint in endpoints:
        kind = endpoint.rsplit("/", 1)[1] if "/" in endpoint else "port"
        kind = re.sub(r"\[\d+\]$", "", kind)
        kinds[kind] = kinds.get(kind, 0) + 1
    held = ""
    if endpoints:
        largest = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:5])
        held = (f"; {len(endpoints)} endpoints ({largest}, ...) are unconstrained only under the case analysis "
                f"({'; '.join(constants)})")
    worst = ", ".join(f"{interface} {slacks.get((interface, 'max'))}/{slacks.get((interface, 'min'))}"
                      for interface in ("window", "template", "descriptor", "result", "ring"))
    return problems, (f"read with no warning, every port has delays{held}; "
                      f"setup/hold slack with the file's delays at {corner} (ps): {worst}")


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description="Check the hand-off views of the macro.")
    parser.add_argument("views", type=Path, help="views folder")
    parser.add_argument("--design", default=DESIGN, help="cell name of the macro in every view")
    parser.add_argument("--gds-top", action="store_true", help="also check the GDS's top cell")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final DEF")
    parser.add_argument("--pin-order", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True, help="the project's SDC, as the views were timed")
    parser.add_argument("--lefs", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--work", type=Path, help="session folder, by default check/ in the views folder")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
    args = parser.parse_args()
    DESIGN = args.design
    views = args.views
    work = args.work or views / "check"
    work.mkdir(parents=True, exist_ok=True)
    tcl = Path(__file__).resolve().parent / "check_views.tcl"
    libraries = {"SS": args.slow_libs, "FF": args.fast_libs}
    checks = Checks()
    start = time.monotonic()

    print(f"views: checking {views}", flush=True)
    names = [f"{DESIGN}.{suffix}" for suffix in ("gds", "lef", "v", "spef")]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS.values()]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES] + ["pin_order", f"{DESIGN}_power.rpt"]
    checks.run("files", check_files, views, names)
    if args.gds_top:
        checks.run("GDS top cell", check_gds_top, views / f"{DESIGN}.gds")

    # Read the views
    def attempt(label, function, *arguments):
        try:
            return function(*arguments)
        except (ViewError, OSError, ValueError) as error:
            checks.record(label, [f"cannot read: {error}"])
            return None

    ports = attempt("netlist", read_ports, views / f"{DESIGN}.v")
    lef = attempt("LEF", read_lef, views / f"{DESIGN}.lef")
    layout = attempt("DEF", read_def, args.layout)
    order = attempt("pin order", read_pin_order, args.pin_order)
    sdc_ports = attempt("func SDC", read_sdc_ports, views / f"{DESIGN}_func.sdc", ports) if ports else None
    clocks, loads = sdc_ports if sdc_ports else (None, None)
    liberty = {corner: attempt(f"Liberty {corner}", read_liberty, views / f"{DESIGN}_{name}.lib")
               for corner, name in CORNERS.items()}
    if ports:
        print(f"views: netlist {len(ports)} ports", flush=True)

    # Start the timer sessions
    print(f"views: timing sessions, {args.jobs} at a time", flush=True)
    wanted = {}
    sessions = {}
    for corner in CORNERS:
        if liberty[corner] and ports and clocks:
            try:
                wanted[corner] = needed_arcs(liberty[corner][0], ports, clocks)
            except ViewError as error:
                checks.record(f"Liberty {corner} arcs", [f"cannot run: {error}"])
                continue
            probes = work / f"probes_{corner}.txt"
            probes.write_text("".join(f"{{{name}}} {delay}\n" for name, delay, _, present in wanted[corner]
                                      if not present))
            inputs = " ".join(sample[0] for sample in SAMPLES.values())
            outputs = " ".join(sample[1] for sample in SAMPLES.values())
            result = work / f"flat_{corner}.txt"
            sessions[("flat", corner)] = (
                [args.openroad, "-threads", "1", "-exit", "-no_splash", "-no_init", str(tcl)],
                {"VIEWS_CHECK_KIND": "flat", "VIEWS_CHECK_RESULT": str(result), "VIEWS_CHECK_LIBS": libraries[corner],
                 "VIEWS_CHECK_LEFS": args.lefs, "VIEWS_CHECK_DEF": str(args.layout),
                 "VIEWS_CHECK_SPEF": str(views / f"{DESIGN}.spef"), "VIEWS_CHECK_SDC": str(args.constraints),
                 "VIEWS_CHECK_PROBES": str(probes), "VIEWS_CHECK_INPUTS": inputs, "VIEWS_CHECK_OUTPUTS": outputs},
                work / f"flat_{corner}.log", result)
    for mode in MODES:
        for corner in CORNERS:
            result = work / f"sdc_{mode}_{corner}.txt"
            sessions[(mode, corner)] = (
                [args.sta, "-threads", "1", "-exit", "-no_splash", "-no_init", str(tcl)],
                {"VIEWS_CHECK_KIND": "sdc", "VIEWS_CHECK_RESULT": str(result), "VIEWS_CHECK_LIBS": libraries[corner],
                 "VIEWS_CHECK_NETLIST": str(views / f"{DESIGN}.v"), "VIEWS_CHECK_DESIGN": DESIGN,
                 "VIEWS_CHECK_SPEF": str(views / f"{DESIGN}.spef"),
                 "VIEWS_CHECK_SDC": str(views / f"{DESIGN}_{mode}.sdc")},
                work / f"sdc_{mode}_{corner}.log", result)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {key: pool.submit(run_session, f"{key[0]} {key[1]}", command, environment, log)
                for key, (command, environment, log, _) in sessions.items()}
        status = {key: job.result() for key, job in jobs.items()}

    # Judge the LEF
    print("views: LEF", flush=True)
    if lef and layout:
        checks.run("LEF size", check_lef_size, lef, layout[0])
        checks.run("LEF supply pins", check_lef_supply, lef, layout[1])
    if lef and ports:
        checks.run("LEF pins", check_lef_pins, lef, ports)
    if lef and order:
        checks.run("LEF west edge", check_lef_west, lef, order)
        checks.run("LEF south edge", check_lef_south, lef, order)
    checks.run("pin order", check_pin_order, views, args.pin_order)

    # Judge the Liberty of each corner
    for corner in CORNERS:
        print(f"views: Liberty at {corner}", flush=True)
        if not (liberty[corner] and ports and clocks):
            checks.record(f"Liberty {corner}", ["cannot run: the Liberty, netlist or func SDC was not read"])
            continue
        pins, templates = liberty[corner]
        checks.run(f"Liberty {corner} ports", check_liberty_ports, pins, ports, corner)
        if corner not in wanted:
            continue
        try:
            rows = read_result(sessions[("flat", corner)][3], status[("flat", corner)])
        except ViewError as error:
            checks.record(f"Liberty {corner} arcs", [f"cannot run: {error}"])
            checks.record(f"Liberty {corner} against flat timing", [f"cannot run: {error}"])
            continue
        probes = {(words[1], words[2]): words[3] for words in rows if words[0] == "probe"}
        figures = {(words[1], words[2]): float(words[3]) for words in rows
                   if words[0] == "figure" and words[3] != "none"}
        checks.run(f"Liberty {corner} arcs", check_liberty_arcs, wanted[corner], probes, clocks, corner)
        checks.run(f"Liberty {corner} against flat timing", check_liberty_flat, pins, templates, figures,
                   clocks, loads, corner)

    # Judge each SDC at each corner
    for mode in MODES:
        print(f"views: {mode} SDC", flush=True)
        checks.run(f"SDC {mode} text", check_sdc_text, views / f"{DESIGN}_{mode}.sdc", mode)
        for corner in CORNERS:
            _, environment, log, result = sessions[(mode, corner)]
            checks.run(f"SDC {mode} at {corner}", check_sdc_session, log,
                       {"path": result, "sdc": environment["VIEWS_CHECK_SDC"]}, status[(mode, corner)], corner)

    print(f"views: done in {time.monotonic() - start:.0f} s", flush=True)
    if checks.failed:
        print(f"FAIL: views: {len(checks.failed)} of {len(checks.failed) + len(checks.passed)} checks failed: "
              f"{', '.join(checks.failed)}")
        sys.exit(1)
    print(f"views: all {len(checks.passed)} checks passed")


if __name__ == "__main__":
    main()
