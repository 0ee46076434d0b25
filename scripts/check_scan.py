#!/usr/bin/env python3
# Scan chain shift check

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from check_gating import trace_clock  # noqa: E402
from netlist import Connectivity, Netlist, NetlistError, fail, kit_models, read_cell_pins  # noqa: E402

SHIFT_PERIOD_NS = 10
MARKER_START = 8
MARKER = [1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 0, 0, 1, 1, 0, 1]
TRAILER = 48
SCAN_FLOP = re.compile(r"^SDF")


def read_chains(path):
    if not path.is_file():
        raise NetlistError(f"no chain list at {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+) (scan_in\[\d+\]) (scan_out\[\d+\])", line)
        if header:
            index, clock, length, scan_in, scan_out = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "scan_in": scan_in, "scan_out": scan_out, "flops": []})
        elif line.startswith("  ") and chains and line.strip() and " " not in line.strip():
            chains[-1]["flops"].append(line.strip())
        else:
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise NetlistError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise NetlistError(f"chain {chain['index']} is given as {chain['length']} flops "
                               f"but lists {len(chain['flops'])}")
    return chains


def compare_chains(chains, others, path, other_path):
    """Where two chain lists differ, chain by chain."""
    differences = []
    for listing, holder in ((chains, path), (others, other_path)):
        indices = [chain["index"] for chain in listing]
        for index in sorted({index for index in indices if indices.count(index) > 1}):
            differences.append(f"chain {index} is listed more than once in {holder}")
    by_index = {chain["index"]: chain for chain in others}
    for index in sorted({chain["index"] for chain in chains} ^ set(by_index)):
        holder = other_path if index in by_index else path
        differences.append(f"chain {index} is listed in {holder} only")
    for chain in chains:
        other = by_index.get(chain["index"])
        if other is None:
            continue
        for field in ("clock", "length", "scan_in", "scan_out"):
            if chain[field] != other[field]:
                differences.append(f"chain {chain['index']}: {field} is {chain[field]} in {path} "
                                   f"but {other[field]} in {other_path}")
        moved = [position for position, pair in enumerate(zip(chain["flops"], other["flops"])) if pair[0] != pair[1]]
        if moved:
            first = moved[0]
            differences.append(f"chain {chain['index']}: flop {first + 1} is {chain['flops'][first]} in {path} "
                               f"but {other['flops'][first]} in {other_path}, {len(moved)} positions differ")
    return differences


def check_structure(netlist, connect, chains):
    """Chain list against the netlist, flop by flop."""
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in listed:
                raise NetlistError(f"{flop} is listed in chains {listed[flop]} and {chain['index']}")
            listed[flop] = chain["index"]
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    missing = sorted(set(listed) - scan_flops)
    if missing:
        raise NetlistError(f"{len(missing)} listed flops are no scan flops of the netlist, first {missing[0]}")
    # Spare flops stand with their output open and join no chain
    spares = sorted(name for name in scan_flops - set(listed)
                    if name.startswith("spare_") and "QN" not in netlist.instances[name][1])
    if spares:
        print(f"  {len(spares)} spare flops with open outputs are in no chain, first {spares[0]}")
    unlisted = sorted(scan_flops - set(listed) - set(spares))
    if unlisted:
        raise NetlistError(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")

    problems = []
    parity = {}
    clocks = {}
    for chain in chains:
        extra = 0
        previous = ("port", chain["scan_in"], None)
        for flop in chain["flops"]:
            root = trace_clock(connect, netlist.instances[flop][1]["CLK"], clocks)[0]
            if root != chain["clock"]:
                problems.append(f"chain {chain['index']}: {flop} is clocked by {root}, not {chain['clock']}")
            kind, name, pin, inversions = connect.source(netlist.instances[flop][1]["SI"])
            if (kind, name) != previous[:2] or (kind == "cell" and pin != "QN"):
                problems.append(f"chain {chain['index']}: SI of {flop} comes from {name}, "
                                f"not from {previous[1]}")
            extra += inversions
            previous = ("cell", flop, "QN")
        kind, name, _, _ = connect.source(chain["scan_out"])
        gate = netlist.instances.get(name, ("", {}))
        if kind != "cell" or not gate[0].startswith("AND2"):
            problems.append(f"chain {chain['index']}: {chain['scan_out']} is not driven by an AND2 gate")
        else:
            inputs = [connect.source(gate[1][pin]) for pin in ("A", "B")]
            ends = {(item[0], item[1]) for item in inputs}
            if ("cell", chain["flops"][-1]) not in ends or ("port", "scan_en") not in ends:
                problems.append(f"chain {chain['index']}: {name} does not AND the last flop with scan_en")
            extra += sum(item[3] for item in inputs if item[1] == chain["flops"][-1])
        parity[chain["index"]] = (chain["length"] + extra) % 2
    if problems:
        for problem in problems[:10]:
            print(f"  {problem}")
        raise NetlistError(f"{len(problems)} connections differ from the chain list")
    return parity


def marker_start(chain):
    return MARKER_START + 2 * chain


def stream(length, chain):
    """Alternating bits with a marker that sits two cycles later on each further chain."""
    bits = [index % 2 for index in range(length)]
    start = marker_start(chain)
    bits[start:start + len(MARKER)] = MARKER
    return bits


def write_harness(path, netlist, chains, cycles):
    inputs = [port for port, direction in netlist.ports.items() if direction == "input"]
    outputs = [port for port, direction in netlist.ports.items() if direction == "output"]
    for port in ("core_clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise NetlistError(f"the netlist has no port {port}")
    half = SHIFT_PERIOD_NS / 2
    lines = [
        "`timescale 1ns / 1ps",
        "module scan_shift_check;",
    ]
    for port in inputs:
        width = len(netlist.port_bits[port])
        lines.append(f"  reg [{width - 1}:0] {port} = '0;" if width > 1 else f"  reg {port} = 1'b0;")
    for port in outputs:
        width = len(netlist.port_bits[port])
        lines.append(f"  wire [{width - 1}:0] {port};" if width > 1 else f"  wire {port};")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(stream(cycles, chain["index"])))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain['index']} = {cycles}'b{bits};")
    lines.append(f"  {netlist.name} dut ({', '.join(f'.{port}({port})' for port in netlist.ports)});")
    lines += [
        "  integer cycle;",
        "  initial begin",
        "    scan_en = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        *[f"      {chain['scan_in']} = pattern_{chain['index']}[cycle];" for chain in chains],
        f"      #{half:g};",
        "      core_clk = 1'b1;",
        "      ring_clk = 1'b1;",
        f"      #{half - 1:g};",
        "      core_clk = 1'b0;",
        "      ring_clk = 1'b0;",
        "      #1;",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def measure(samples, pattern, start, expected_length, polarity):
    """Chain length seen at scan_out and the cycles that disagree with the list."""
    shifted = [bit ^ polarity for bit in pattern]
    misses = []
    for cycle in range(expected_length - 1, len(samples)):
        want = shifted[cycle - expected_length + 1]
        if samples[cycle] != str(want):
            misses.append(cycle)
    seen = None
    marker = "".join(str(bit) for bit in shifted[start:start + len(MARKER)])
    inverted = "".join(str(1 - bit) for bit in shifted[start:start + len(MARKER)])
    text = "".join(samples)
    for found in (text.find(marker), text.find(inverted)):
        if found >= 0:
            length = found - start + 1
            seen = length if seen is None else min(seen, length)
    return seen, misses


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--compare", type=Path, help="chain list, such as the stitch's, that --chains must equal")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Read the chain list and the netlist
    try:
        print(f"scan: reading {args.chains}", flush=True)
        chains = read_chains(args.chains)
        print(f"scan: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops listed")
        if args.compare:
            print(f"scan: comparing with {args.compare}", flush=True)
            differences = compare_chains(chains, read_chains(args.compare), args.chains, args.compare)
            for difference in differences[:20]:
                print(f"  {difference}")
            if differences:
                raise NetlistError(f"{len(differences)} differences between {args.chains} and {args.compare}")
            print(f"scan: {args.chains} lists the same chains as {args.compare}")
        print(f"scan: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        directions = read_cell_pins([*kit_models(args.models), args.sram_model])
        connect = Connectivity(netlist, directions)
        for net, drivers in connect.conflicts.items():
            print(f"  net {net} is driven by {' and by '.join(connect.describe(item) for item in drivers)}")
        if connect.conflicts:
            raise NetlistError(f"{len(connect.conflicts)} nets have more than one driver")
        width = len(netlist.port_bits.get("scan_out", []))
        if width != len(chains):
            raise NetlistError(f"the netlist has {width} scan outputs for {len(chains)} chains")

        # Trace the chains
        print("scan: tracing each chain in the netlist", flush=True)
        parity = check_structure(netlist, connect, chains)

        # Shift the patterns
        cycles = (max(chain["length"] for chain in chains) + marker_start(len(chains)) + len(MARKER)
                  + TRAILER)
        harness = args.work / "scan_shift_check.v"
        write_harness(harness, netlist, chains, cycles)
        listing = gate_sim.file_list(args.work, netlist, args.netlist, args.models, args.sram_model, [harness])
        print(f"scan: shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns on both clocks with scan_en high",
              flush=True)
        lines, seconds = gate_sim.run(args.work, listing, "scan_shift_check", [], "shift.log")
        print(f"scan: simulation took {seconds:.0f} s")
        samples = {}
        for line in lines:
            match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
        if sorted(samples) != list(range(cycles)):
            raise NetlistError(f"the simulation printed {len(samples)} of {cycles} cycles")
    except NetlistError as error:
        fail(f"scan: {error}")

    # Compare each chain with its pattern
    failed = 0
    print(f"  {'chain':>5}  {'clock':8}  {'listed':>6}  {'seen':>6}  {'inverts':>7}  result")
    for chain in chains:
        index = chain["index"]
        column = width - 1 - int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        bits = [samples[cycle][column] for cycle in range(cycles)]
        seen, misses = measure(bits, stream(cycles, index), marker_start(index), chain["length"],
                               parity[index])
        result = "ok" if not misses and seen == chain["length"] else f"{len(misses)} cycles differ"
        if result != "ok":
            failed += 1
            if misses:
                result += f", first at cycle {misses[0]} ({bits[misses[0]]})"
        print(f"  {index:>5}  {chain['clock']:8}  {chain['length']:>6}  {seen if seen else '-':>6}  "
              f"{'yes' if parity[index] else 'no':>7}  {result}")

    print(f"scan: {len(chains) - failed} of {len(chains)} chains shift as listed "
          f"({time.monotonic() - start:.0f} s)")
    if failed:
        fail(f"scan: {failed} chains do not shift as the chain list gives")
    print("PASS: scan")


if __name__ == "__main__":
    main()
