#!/usr/bin/env python3
# Clock gating coverage of the flops

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import BUFFER, INVERTER, Connectivity, Netlist, NetlistError, fail, kit_models, read_cell_pins  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")


def trace_clock(connect, net, cache):
    """Root port of a clock net, the clock gates on the way and the inversions."""
    path = []
    gates = []
    inversions = 0
    root = None
    while root is None:
        if net in cache:
            root, more_gates, more_inversions = cache[net]
            gates += more_gates
            inversions += more_inversions
            break
        if net in connect.conflicts:
            raise NetlistError(f"clock net {net} has more than one driver")
        path.append((net, len(gates), inversions))
        kind, name, pin = connect.driver.get(net, (None, None, None))
        if kind == "port":
            root = name
        elif kind == "assign":
            net = name
        elif kind == "cell":
            master, pins = connect.netlist.instances[name]
            if GATE.match(master) and pin == "GCLK":
                gates.append(name)
                net = pins["CLK"]
            elif BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = pins["A"]
            else:
                raise NetlistError(f"clock net {net} comes from {master} {name}, which is no buffer, "
                                   "inverter or clock gate")
        else:
            raise NetlistError(f"clock net {net} has no driver")
        if len(path) > 200:
            raise NetlistError(f"clock net {net} sits in a loop")
    for step_net, gate_count, step_inversions in path:
        cache[step_net] = (root, gates[gate_count:], inversions - step_inversions)
    return root, gates, inversions


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock passes a clock gate.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--min-share", type=float, default=92.0, help="percent of flops")
    parser.add_argument("--test-enable", default="scan_en", help="port that every gate's SE must see")
    args = parser.parse_args()

    # Trace every flop's clock
    try:
        print(f"gating: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        connect = Connectivity(netlist, read_cell_pins([*kit_models(args.models), args.sram_model]))

        print("gating: tracing every flop's clock to a port", flush=True)
        cache = {}
        flops = Counter()
        gated = Counter()
        ungated = Counter()
        inverted = 0
        for name, (master, pins) in netlist.instances.items():
            if not FLOP.match(master):
                continue
            if "CLK" not in pins:
                raise NetlistError(f"flop {name} has no clock connection")
            # A spare flop's clock is tied, so it counts as an ungated flop
            tie = connect.driver.get(pins["CLK"], (None, None, None))
            if name.startswith("spare_") and tie[0] == "cell" and netlist.instances[tie[1]][0].startswith("TIE"):
                flops["(tied)"] += 1
                ungated["spare"] += 1
                continue
            root, gates, inversions = trace_clock(connect, pins["CLK"], cache)
            flops[root] += 1
            if gates:
                gated[root] += 1
            else:
                ungated[re.sub(r"[.\[].*", "", name) if "." in name else "(top)"] += 1
            inverted += inversions % 2

        # Trace every gate's test enable
        print("gating: tracing the test enable of every clock gate", flush=True)
        bad_enables = []
        gate_count = 0
        idle_spares = 0
        for name, (master, pins) in netlist.instances.items():
            if not GATE.match(master):
                continue
            if name.startswith("spare_") and "GCLK" not in pins:
                idle_spares += 1
                continue
            gate_count += 1
            kind, driver, _, inversions = connect.source(pins.get("SE"))
            if (kind, driver, inversions % 2) != ("port", args.test_enable, 0):
                bad_enables.append(name)
    except NetlistError as error:
        fail(f"gating: {error}")

    # Report the share
    total = sum(flops.values())
    if total == 0:
        fail("gating: the netlist holds no flop")
    print(f"  {'clock':10}  {'flops':>6}  {'gated':>6}  {'share':>6}")
    for root in sorted(flops):
        print(f"  {root:10}  {flops[root]:>6}  {gated[root]:>6}  {100.0 * gated[root] / flops[root]:>5.1f}%")
    if ungated:
        print("  ungated flops by unit: " + ", ".join(f"{unit} {count}" for unit, count in ungated.most_common()))
    if inverted:
        print(f"  {inverted} flops see their clock inverted")
    share = 100.0 * sum(gated.values()) / total
    print(f"gating: {sum(gated.values())} of {total} flops behind a clock gate, {share:.2f}% "
          f"(at least {args.min_share:g}%), {gate_count} clock gates")
    if idle_spares:
        print(f"  {idle_spares} spare clock gates with an open output are left out of the test enable item")

    if bad_enables:
        fail(f"gating: {len(bad_enables)} clock gates have SE off {args.test_enable}, first {bad_enables[0]}")
    if share < args.min_share:
        fail(f"gating: {share:.2f}% of flops behind a clock gate is under {args.min_share:g}%")
    print("PASS: gating")


if __name__ == "__main__":
    main()
