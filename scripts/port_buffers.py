#!/usr/bin/env python3
"""First cell behind each input port, and the input pins' capacitance in a timing view"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, fail, kit_models, read_cell_pins  # noqa: E402

CLOCKS = {"core_clk", "ring_clk"}
PORT_BUFFER = re.compile(r"^BUFx\d+\w*_ASAP7_75t_(R|L|SL)$")
PIN = re.compile(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)\n\s*\}", re.S)
CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", re.M)
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;", re.M)


def first_cells(netlist, connectivity):
    """The cells on each read input bit, clocks aside."""
    result = {}
    for port, direction in netlist.ports.items():
        if direction != "input" or port in CLOCKS:
            continue
        for bit in netlist.port_bits[port]:
            loads = [load for load in connectivity.loads.get(bit, []) if load[0] == "cell"]
            if loads:
                result[bit] = [netlist.instances[name][0] for kind, name, pin in loads]
    return result


def liberty_capacitance(path):
    """Capacitance of every input pin of a timing view, by pin name."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}") from None
    values = {}
    for name, body in PIN.findall(text):
        direction = DIRECTION.search(body)
        capacitance = CAPACITANCE.search(body)
        if direction and direction.group(1) == "input":
            if not capacitance:
                raise NetlistError(f"{path}: input pin {name} has no capacitance")
            values[name.replace("\\", "")] = float(capacitance.group(1))
    if not values:
        raise NetlistError(f"{path}: no input pin with a capacitance")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist")
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, help="the macro's timing view at SS")
    parser.add_argument("--require", action="store_true", help="fail unless every read input starts at a buffer")
    args = parser.parse_args()

    try:
        # Trace each read input to the cells it drives
        print(f"port buffers: reading {args.netlist}")
        netlist = Netlist(args.netlist)
        connectivity = Connectivity(netlist, read_cell_pins(kit_models(args.models) + [args.sram_model]))
        cells = first_cells(netlist, connectivity)
        buffered = sorted(bit for bit, masters in cells.items()
                          if len(masters) == 1 and PORT_BUFFER.match(masters[0]))
        others = sorted(set(cells) - set(buffered))
        print(f"port buffers: {len(buffered)} of {len(cells)} read inputs drive one port buffer alone")
        for bit in others[:20]:
            print(f"  {bit}: {', '.join(cells[bit])}")

        # Read the pins' capacitance in the view
        if args.liberty:
            print(f"port buffers: reading {args.liberty}")
            capacitance = liberty_capacitance(args.liberty)
            read = {bit: capacitance.get(bit) for bit in cells}
            missing = sorted(bit for bit, value in read.items() if value is None)
            if missing:
                raise NetlistError(f"the view gives no capacitance for {len(missing)} read inputs, such as {missing[0]}")
            values = sorted(read.values())
            print(f"port buffers: read inputs' capacitance {values[0]:.4f} to {values[-1]:.4f} "
                  f"(the view's unit), {len(set(values))} distinct values")
    except NetlistError as error:
        fail(f"port buffers: {error}")

    if args.require and others:
        fail(f"port buffers: {len(others)} read inputs do not start at a port buffer alone")
    print("port buffers: done")


if __name__ == "__main__":
    main()
