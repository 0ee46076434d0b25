#!/usr/bin/env python3
# Control outputs after reset

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from netlist import Netlist, NetlistError, fail  # noqa: E402

CORE_PERIOD_PS = 741
RING_PERIOD_PS = 10000
RING_OFFSET_PS = 3300
CORE_RESET_EDGES = 24
RING_RESET_EDGES = 4
# The synchronized reset ends two edges after the release; three more let it act.
SETTLE_EDGES = 5
WATCH_CORE_EDGES = 400


def control_outputs(netlist):
    names = [port for port, direction in netlist.ports.items()
             if direction == "output" and (re.search(r"_(valid|ready)$", port) or port in ("ring_out", "scan_out"))]
    for port in ("ring_out", "scan_out"):
        if port not in names:
            raise NetlistError(f"the netlist has no output {port}")
    if not any(port.endswith(("_valid", "_ready")) for port in names):
        raise NetlistError("the netlist has no valid or ready output")
    return names


def write_harness(path, netlist, outputs):
    inputs = [port for port, direction in netlist.ports.items() if direction == "input"]
    for port in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en"):
        if port not in inputs:
            raise NetlistError(f"the netlist has no input {port}")
    lines = ["`timescale 1ns / 1ps", "module reset_unknowns_check;"]
    for port, direction in netlist.ports.items():
        width = len(netlist.port_bits[port])
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{port}{' = 0' if kind == 'reg' else ''};")
    lines.append(f"  {netlist.name} dut ({', '.join(f'.{port}({port})' for port in netlist.ports)});")
    high = CORE_PERIOD_PS // 2
    low = CORE_PERIOD_PS - high
    printed = ", ".join(outputs)
    formats = " ".join(f"{port}=%b" for port in outputs)
    lines += [
        "  integer core_edges = 0;",
        "  integer ring_edges = 0;",
        f"  initial forever begin #{low / 1000:.3f}; core_clk = 1'b1; core_edges = core_edges + 1;"
        f" #{high / 1000:.3f}; core_clk = 1'b0; end",
        f"  initial begin #{RING_OFFSET_PS / 1000:.3f}; forever begin ring_clk = 1'b1;"
        f" ring_edges = ring_edges + 1; #{RING_PERIOD_PS / 2000:.3f}; ring_clk = 1'b0;"
        f" #{RING_PERIOD_PS / 2000:.3f}; end end",
        "  initial begin",
        "    core_rst_n = 1'b0;",
        "    ring_rst_n = 1'b0;",
        f"    wait (core_edges >= {CORE_RESET_EDGES} && ring_edges >= {RING_RESET_EDGES});",
        "    @(negedge core_clk) core_rst_n = 1'b1;",
        "    $display(\"RELEASE core %0d\", core_edges + 1);",
        "    @(negedge ring_clk) ring_rst_n = 1'b1;",
        "    $display(\"RELEASE ring %0d\", ring_edges + 1);",
        "  end",
        "  always @(negedge core_clk)",
        f"    $display(\"CORE %0d {formats}\", core_edges, {printed});",
        "  always @(negedge ring_clk)",
        f"    $display(\"RING %0d {formats}\", ring_edges, {printed});",
        f"  initial begin #{(CORE_RESET_EDGES + WATCH_CORE_EDGES) * CORE_PERIOD_PS / 1000:.3f}; $finish; end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    global CORE_PERIOD_PS
    parser = argparse.ArgumentParser(description="Look for unknown control outputs after reset, from X.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--period-ps", type=int, default=CORE_PERIOD_PS, help="core clock period")
    args = parser.parse_args()
    CORE_PERIOD_PS = args.period_ps
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Run from X with both resets low
    try:
        print(f"unknowns: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        outputs = control_outputs(netlist)
        print(f"unknowns: watching {', '.join(outputs)}")
        harness = args.work / "reset_unknowns_check.v"
        write_harness(harness, netlist, outputs)
        listing = gate_sim.file_list(args.work, netlist, args.netlist, args.models, args.sram_model, [harness])
        print(f"unknowns: four-state run from X, core_clk {CORE_PERIOD_PS} ps, ring_clk {RING_PERIOD_PS} ps, "
              "inputs at 0", flush=True)
        lines, seconds = gate_sim.run(args.work, listing, "reset_unknowns_check", [], "reset.log")
        print(f"unknowns: simulation took {seconds:.0f} s")

        # Collect the samples
        release = {}
        samples = []
        for line in lines:
            words = line.split()
            if words[:1] == ["RELEASE"]:
                release[words[1]] = int(words[2])
            elif words[:1] in (["CORE"], ["RING"]):
                values = dict(word.split("=", 1) for word in words[2:])
                if sorted(values) != sorted(outputs):
                    raise NetlistError(f"cannot read '{line}'")
                samples.append((words[0].lower(), int(words[1]), values))
        if sorted(release) != ["core", "ring"]:
            raise NetlistError("the run did not release both resets")
    except NetlistError as error:
        fail(f"unknowns: {error}")

    # Check the samples once both resets have acted
    settle = {domain: edge + 2 + SETTLE_EDGES for domain, edge in release.items()}
    print(f"unknowns: core reset released at edge {release['core']}, ring reset at ring edge {release['ring']}")
    print(f"unknowns: checking from core edge {settle['core']} and ring edge {settle['ring']}")
    checked = 0
    unknown = {}
    ring_ready = False
    core_ready = False
    for domain, edge, values in samples:
        if domain == "ring" and edge >= settle["ring"]:
            ring_ready = True
        if domain == "core" and edge >= settle["core"]:
            core_ready = True
        if not (ring_ready and core_ready):
            continue
        checked += 1
        for port, value in values.items():
            if re.search(r"[xz]", value, re.I):
                unknown.setdefault(port, (domain, edge, value))

    core_checked = sum(1 for domain, edge, _ in samples if domain == "core" and edge >= settle["core"])
    if checked < 100:
        fail(f"unknowns: only {checked} samples after both resets acted, the run is too short")
    print(f"  {'output':12}  {'last value':>10}  result")
    last = samples[-1][2]
    for port in outputs:
        result = "ok" if port not in unknown else "unknown at {} edge {} ({})".format(*unknown[port])
        print(f"  {port:12}  {last[port]:>10}  {result}")
    print(f"unknowns: {checked} samples over {core_checked} core cycles, {len(unknown)} of {len(outputs)} "
          f"control outputs unknown ({time.monotonic() - start:.0f} s)")
    if unknown:
        fail(f"unknowns: {', '.join(sorted(unknown))} unknown after reset")
    print("PASS: unknowns")


if __name__ == "__main__":
    main()
