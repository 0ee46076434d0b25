#!/usr/bin/env python3
# Scan chain order of a final netlist

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_gating import trace_clock  # noqa: E402
from check_scan import compare_chains, read_chains  # noqa: E402
from netlist import (BUFFER, INVERTER, Connectivity, Netlist, NetlistError, fail, kit_models,  # noqa: E402
                     read_cell_pins)

SCAN_FLOP = re.compile(r"^SDF")
SCAN_GATE = re.compile(r"^AND2")
CLOCKS = ("core_clk", "ring_clk")
MAX_DEPTH = 200


def passes(master):
    return bool(BUFFER.match(master) or INVERTER.match(master))


class ChainTracer:
    def __init__(self, netlist, connect):
        self.netlist = netlist
        self.connect = connect
        self.scan_in = set(netlist.port_bits.get("scan_in", []))
        self.scan_out = set(netlist.port_bits.get("scan_out", []))
        flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
        # Spare flops stand with their output open and join no chain
        self.spares = [name for name in flops if name.startswith("spare_") and "QN" not in netlist.instances[name][1]]
        self.flops = [name for name in flops if name not in self.spares]

    def source(self, net):
        """Driver behind buffers and inverters: (kind, name, pin), the inversions and the nets passed."""
        inversions = 0
        nets = []
        for _ in range(MAX_DEPTH):
            nets.append(net)
            kind, name, pin = self.connect.driver.get(net, (None, net, None))
            if kind == "assign":
                net = name
                continue
            if kind == "cell":
                master, pins = self.netlist.instances[name]
                if passes(master):
                    inversions += bool(INVERTER.match(master))
                    net = pins["A"]
                    continue
            return (kind, name, pin), inversions, nets
        raise NetlistError(f"buffer loop behind net {net}")

    def describe(self, driver):
        kind, name, pin = driver
        if kind == "cell":
            return f"{self.netlist.instances[name][0]} {name} pin {pin}"
        if kind == "port":
            return f"port {name}"
        if name.startswith("const:"):
            return f"constant {name[6:]}"
        return f"undriven net {name}"

    def check_paths(self):
        """Refuse any cell on the way into an SI pin or out to scan_out that a chain cannot pass."""
        for flop in self.flops:
            pins = self.netlist.instances[flop][1]
            if "SI" not in pins or "QN" not in pins:
                raise NetlistError(f"scan flop {flop} has no SI or no QN connection")
            driver, _, _ = self.source(pins["SI"])
            kind, name, pin = driver
            if kind == "cell" and not (SCAN_FLOP.match(self.netlist.instances[name][0]) and pin == "QN"):
                raise NetlistError(f"SI of {flop} comes through {self.describe(driver)}, "
                                   "which is no buffer, inverter or scan flop")
            if kind == "port" and name not in self.scan_in:
                raise NetlistError(f"SI of {flop} comes from port {name}, which is no scan input")

        for port in sorted(self.scan_out):
            driver, _, _ = self.source(port)
            kind, name, _ = driver
            if kind != "cell":
                continue
            master, pins = self.netlist.instances[name]
            if not SCAN_GATE.match(master):
                raise NetlistError(f"{port} comes through {self.describe(driver)}, not an AND with scan_en")
            for pin in ("A", "B"):
                behind, _, _ = self.source(pins[pin])
                if behind[0] == "cell" and not SCAN_FLOP.match(self.netlist.instances[behind[1]][0]):
                    raise NetlistError(f"input {pin} of {name} before {port} comes through "
                                       f"{self.describe(behind)}, which is no buffer, inverter or scan flop")

    def output_port(self, net):
        """scan_out bit that a net reaches through buffers and inverters, and the inversions."""
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin in self.connect.loads.get(net, []):
                if kind == "port" and name in self.scan_out:
                    return name, inversions
                if kind == "assign":
                    queue.append((name, inversions))
                elif kind == "cell":
                    master, pins = self.netlist.instances[name]
                    # An inverter or buffer whose output a metal-only change left open reaches nothing
                    if passes(master) and pin == "A" and "Y" in pins:
                        queue.append((pins["Y"], inversions + bool(INVERTER.match(master))))
        return None, 0

    def ends(self, net):
        """SI pins and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin in self.connect.loads.get(net, []):
                if kind == "assign":
                    queue.append((name, inversions))
                elif kind == "port" and name in self.scan_out:
                    found.append({"kind": "port", "name": name, "port": name, "inversions": inversions})
                elif kind == "cell":
                    master, pins = self.netlist.instances[name]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append({"kind": "flop", "name": name, "inversions": inversions})
                    elif passes(master) and pin == "A":
                        if "Y" in pins:
                            queue.append((pins["Y"], inversions + bool(INVERTER.match(master))))
                    elif SCAN_GATE.match(master):
                        port, more = self.output_port(pins["Y"])
                        if port:
                            found.append({"kind": "gate", "name": name, "pin": pin, "port": port,
                                          "inversions": inversions, "after": more})
        return found

    def check_gate(self, chain, end, start):
        gate = end["name"]
        pins = self.netlist.instances[gate][1]
        other = "B" if end["pin"] == "A" else "A"
        driver, inversions, _ = self.source(pins[other])
        if driver[:2] != ("port", "scan_en") or inversions % 2:
            raise NetlistError(f"chain {chain}: {gate} before {end['port']} ANDs {start} with "
                               f"{self.describe(driver)}{' inverted' if inversions % 2 else ''}, not with scan_en")
        if end["after"] % 2:
            raise NetlistError(f"chain {chain}: {gate} reaches {end['port']} through an odd number "
                               f"of inverters ({end['after']})")

    def trace(self):
        """Every chain from its scan_in bit to its scan_out bit."""
        chains = []
        placed = {}
        for scan_in in sorted(self.scan_in, key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1))):
            index = int(re.search(r"\[(\d+)\]", scan_in).group(1))
            flops = []
            net = scan_in
            start = scan_in
            while True:
                found = self.ends(net)
                if not found:
                    raise NetlistError(f"chain {index} ends at {start}, which reaches no SI pin and no scan_out port")
                if len(found) > 1:
                    names = ", ".join(f"SI of {end['name']}" if end["kind"] == "flop" else end["port"]
                                      for end in found[:4])
                    raise NetlistError(f"chain {index}: {start} forks to {len(found)} scan inputs or outputs: {names}")
                end = found[0]
                if end["inversions"] % 2:
                    target = f"SI of {end['name']}" if end["kind"] == "flop" else end["name"]
                    raise NetlistError(f"chain {index}: {start} reaches {target} through an odd number "
                                       f"of inverters ({end['inversions']})")
                if end["kind"] == "port":
                    raise NetlistError(f"chain {index}: {start} reaches {end['port']} without the AND with scan_en")
                if end["kind"] == "gate":
                    self.check_gate(index, end, start)
                    chains.append({"index": index, "scan_in": scan_in, "scan_out": end["port"],
                                   "flops": flops, "gate": (end["name"], end["pin"])})
                    break

                flop = end["name"]
                if flop in placed:
                    where, position = placed[flop]
                    raise NetlistError(f"{flop} is reached twice, as flop {position + 1} of chain {where} "
                                       f"and again after {start} in chain {index}")
                placed[flop] = (index, len(flops))
                flops.append(flop)
                net = self.netlist.instances[flop][1]["QN"]
                start = f"QN of {flop}"

        outputs = [chain["scan_out"] for chain in chains]
        for port in sorted(self.scan_out):
            if outputs.count(port) != 1:
                raise NetlistError(f"{port} ends {outputs.count(port)} chains, not one")

        unplaced = [flop for flop in self.flops if flop not in placed]
        if unplaced:
            raise NetlistError(f"{len(unplaced)} scan flops are on no chain, first {unplaced[0]}")
        return chains

    def check_drivers(self, chains):
        """Each hop, read back from its end, must come from its start over nets with one driver."""
        for chain in chains:
            previous = ("port", chain["scan_in"])
            gate, pin = chain["gate"]
            targets = [(flop, "SI", f"SI of {flop}") for flop in chain["flops"]] + [(gate, pin, f"{gate} pin {pin}")]
            for name, end_pin, label in targets:
                driver, _, nets = self.source(self.netlist.instances[name][1][end_pin])
                self.single_driver(chain["index"], nets)
                if driver[:2] != previous:
                    raise NetlistError(f"chain {chain['index']}: {label} reads back to {self.describe(driver)}")
                previous = ("cell", name)

    def single_driver(self, index, nets):
        for net in nets:
            if net in self.connect.conflicts:
                drivers = " and by ".join(self.connect.describe(item) for item in self.connect.conflicts[net])
                raise NetlistError(f"chain {index}: net {net} is driven by {drivers}")

    def clocks(self, chains):
        cache = {}
        for chain in chains:
            roots = {}
            for flop in chain["flops"]:
                root = trace_clock(self.connect, self.netlist.instances[flop][1]["CLK"], cache)[0]
                if root not in CLOCKS:
                    raise NetlistError(f"chain {chain['index']}: {flop} is clocked from {root}, "
                                       f"not from {' or '.join(CLOCKS)}")
                roots.setdefault(root, []).append(flop)
            if len(roots) > 1:
                counts = " and ".join(f"{root} ({len(flops)} flops, first {flops[0]})"
                                      for root, flops in sorted(roots.items()))
                raise NetlistError(f"chain {chain['index']} mixes clocks: {counts}")
            if not roots:
                raise NetlistError(f"chain {chain['index']} holds no flop")
            chain["clock"] = next(iter(roots))
            chain["length"] = len(chain["flops"])


def write_view(path, design, netlist_path, chains):
    lines = [
        f"# Scan chains of {design}, generated from the final netlist {netlist_path.name} by scripts/chain_order.py.",
        "# A chain line gives index, clock, length, scan input and scan output, and the flops follow",
        "# from scan_in to scan_out by flat instance name. In shift each SDFH drives QN = !SI, and",
        "# scan_out is the last QN ANDed with scan_en.",
    ]
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['clock']} {chain['length']} "
                     f"{chain['scan_in']} {chain['scan_out']}")
        lines.extend(f"  {flop}" for flop in chain["flops"])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a final netlist and write their order.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="chain order view to write")
    parser.add_argument("--compare", type=Path, help="chain list that the traced order must equal")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        # Read the netlist
        print(f"chains: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        connect = Connectivity(netlist, read_cell_pins([*kit_models(args.models), args.sram_model]))
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in netlist.ports:
                raise NetlistError(f"the netlist has no port {port}")
        tracer = ChainTracer(netlist, connect)
        if not tracer.flops:
            raise NetlistError("the netlist holds no scan flop")

        # Trace the chains
        print(f"chains: tracing {len(tracer.scan_in)} chains through {len(tracer.flops)} scan flops"
              f"{f', {len(tracer.spares)} spare flops with open outputs left out' if tracer.spares else ''}",
              flush=True)
        tracer.check_paths()
        chains = tracer.trace()
        tracer.check_drivers(chains)
        tracer.clocks(chains)
    except NetlistError as error:
        fail(f"chains: {error}")

    # Write the view
    print(f"  {'chain':>5}  {'clock':8}  {'length':>6}  {'scan input':12}  {'scan output':12}  first flop")
    for chain in chains:
        print(f"  {chain['index']:>5}  {chain['clock']:8}  {chain['length']:>6}  {chain['scan_in']:12}  "
              f"{chain['scan_out']:12}  {chain['flops'][0]}")
    write_view(args.out, netlist.name, args.netlist, chains)
    print(f"chains: wrote {args.out} ({time.monotonic() - start:.0f} s)")

    # Hold the view to the given list
    if args.compare:
        print(f"chains: comparing {args.out} with {args.compare}", flush=True)
        try:
            differences = compare_chains(read_chains(args.out), read_chains(args.compare), args.out, args.compare)
        except NetlistError as error:
            fail(f"chains: {error}")
        for difference in differences[:20]:
            print(f"  {difference}")
        if differences:
            fail(f"chains: {len(differences)} differences between {args.out} and {args.compare}")
        print(f"chains: {args.out} and {args.compare} list the same {len(chains)} chains")
    print("PASS: chains")


if __name__ == "__main__":
    main()
