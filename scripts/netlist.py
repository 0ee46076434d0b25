# Flat netlist reader

import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#])",
    re.S,
)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        if match.group(1):
            result.append(match.group(1))
        position = match.end()
    return result


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.assigns = []
        self._parse()

    def _parse(self):
        if not self.path.is_file():
            raise NetlistError(f"no netlist at {self.path}")
        words = tokens(self.path.read_text(), self.path)
        statement = []
        modules = 0
        for word in words:
            if word == "endmodule":
                statement = []
                continue
            statement.append(word)
            if word == ";":
                self._statement(statement)
                if statement[0] == "module":
                    modules += 1
                statement = []
        if modules != 1:
            raise NetlistError(f"{self.path} holds {modules} modules, not one flat module")

    def _statement(self, words):
        head = words[0]
        if head == "module":
            self.name = plain(words[1])
        elif head in ("input", "output", "inout"):
            rest = words[1:-1]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (plain(word) for word in rest if word != ","):
                self.ports[name] = head
                if width:
                    low, high = min(width), max(width)
                    self.port_bits[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    self.port_bits[name] = [name]
        elif head in ("wire", "supply0", "supply1"):
            pass
        elif head == "assign":
            equal = words.index("=")
            left = self._expression(words[1:equal])
            right = self._expression(words[equal + 1:-1])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(words)}")
            self.assigns.extend(zip(left, right))
        else:
            self._instance(words)

    def _instance(self, words):
        master, name = plain(words[0]), plain(words[1])
        if words[2] != "(":
            raise NetlistError(f"cannot read statement '{' '.join(words[:8])}'")
        pins = {}
        index = 3
        while words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise NetlistError(f"instance {name}: positional connections are not read")
            pin = plain(words[index + 1])
            depth = 0
            start = index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self._expression(words[start:end])
            if len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                for offset, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{offset}]"] = bit
            index = end + 1
        self.instances[name] = (master, pins)

    def _expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    bits.extend(self._expression(part))
                    part = []
                else:
                    part.append(word)
            bits.extend(self._expression(part))
            return bits
        if "'" in words[0]:
            return [f"const:{words[0]}"]
        name = plain(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 1:
            if name in self.port_bits and len(self.port_bits[name]) > 1:
                return list(reversed(self.port_bits[name]))
            return [name]
        raise NetlistError(f"cannot read expression '{' '.join(words)}'")


def read_cell_pins(model_paths):
    """Pin directions of the kit's cells and the macros, from their Verilog models."""
    directions = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]+\]\s*)?([^;]+);", re.M)
    for path in model_paths:
        text = Path(path).read_text()
        for module in header.finditer(text):
            pins = {}
            for match in declaration.finditer(module.group(3)):
                for pin in match.group(3).split(","):
                    pin = pin.strip()
                    if match.group(2):
                        high, low = (int(value) for value in match.group(2).strip()[1:-1].split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            pins[f"{pin}[{bit}]"] = match.group(1)
                    pins[pin] = match.group(1)
            directions[module.group(1)] = pins
    return directions


def kit_models(model_dir):
    paths = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not paths:
        raise NetlistError(f"no cell models in {model_dir}")
    return paths


def base_cell(master):
    """The RVT model that stands for an LVT or SLVT cell."""
    match = KIT_CELL.match(master)
    if match and match.group(2) in ("L", "SL"):
        return f"{match.group(1)}_ASAP7_75t_R"
    return master


class Connectivity:
    """Driver and loads of every net, with the cells' pin directions."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.conflicts = {}
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits[port]:
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))
        for name, (master, pins) in netlist.instances.items():
            model = directions.get(base_cell(master))
            if model is None:
                if PHYSICAL.match(master):
                    continue
                raise NetlistError(f"no model gives the pins of {master} ({name})")
            for pin, net in pins.items():
                direction = model.get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")
                if direction == "output":
                    self._drive(net, ("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))
        for left, right in netlist.assigns:
            self._drive(left, ("assign", right, None))
            self.loads.setdefault(right, []).append(("assign", left, None))

    def _drive(self, net, driver):
        # Keep both drivers of a shorted net, which a netlist writer can
        # produce when an internal net is named like a port.
        if net in self.driver:
            self.conflicts.setdefault(net, [self.driver[net]]).append(driver)
        self.driver[net] = driver

    def source(self, net):
        """First driver of a net that is no buffer or inverter, and the inversions on the way."""
        inversions = 0
        for _ in range(200):
            kind, name, pin = self.driver.get(net, (None, None, None))
            if kind == "assign":
                net = name
                continue
            if kind != "cell":
                return kind, name, pin, inversions
            master, pins = self.netlist.instances[name]
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return kind, name, pin, inversions
            net = pins["A"]
        raise NetlistError(f"buffer loop behind net {net}")

    def describe(self, driver):
        kind, name, pin = driver
        if kind == "cell":
            return f"{self.netlist.instances[name][0]} {name} pin {pin}"
        return f"{kind} {name}"
