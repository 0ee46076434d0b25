#!/usr/bin/env python3
# Chain trace on bad netlists

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(SCRIPTS))
from check_scan import read_chains  # noqa: E402

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistCopy:
    """Netlist text with pins reconnected and cells added."""

    def __init__(self, text):
        self.text = text
        self.cells = []
        self.first_cells = []

    def statement(self, instance):
        reference = instance if IDENTIFIER.match(instance) else f"\\{instance} "
        match = re.search(r"^\s*\S+\s+" + re.escape(reference) + r"\s*\(", self.text, re.M)
        if not match:
            raise SystemExit(f"FAIL: test-chain-order: no instance {instance} in the netlist")
        return match.start(), self.text.index(");", match.end()) + 2

    def pin(self, instance, pin):
        start, end = self.statement(instance)
        found = re.search(r"\." + pin + r"\(([^()]*)\)", self.text[start:end])
        if not found:
            raise SystemExit(f"FAIL: test-chain-order: {instance} has no pin {pin}")
        return found.group(1)

    def connect(self, instance, pin, net):
        start, end = self.statement(instance)
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", self.text[start:end])
        if count != 1:
            raise SystemExit(f"FAIL: test-chain-order: {instance} has {count} pins {pin}")
        self.text = self.text[:start] + body + self.text[end:]

    def add(self, line, wire=None, first=False):
        (self.first_cells if first else self.cells).append((line, wire))

    def write(self, path):
        text = self.text
        if self.cells:
            end = text.rindex("endmodule")
            text = text[:end] + self.lines(self.cells) + text[end:]
        if self.first_cells:
            start = re.search(r"^\s*\w+_ASAP7_75t_\w+\s", text, re.M).start()
            text = text[:start] + self.lines(self.first_cells) + text[start:]
        path.write_text(text)

    @staticmethod
    def lines(cells):
        return "".join((f" wire {wire};\n" if wire else "") + f" {line}\n" for line, wire in cells)


# Bad copies
# Each changes one connection or cell of the netlist, picked from the good
# trace, and gives the message that the trace must stop with.
def swap(copy, chains):
    """Two SI pins of one chain would close a loop, so the pins are taken from chains 0 and 1."""
    flop, other = chains[0]["flops"][10], chains[1]["flops"][10]
    first, second = copy.pin(flop, "SI"), copy.pin(other, "SI")
    copy.connect(flop, "SI", second)
    copy.connect(other, "SI", first)
    return rf"chain 0: flop 11 is {re.escape(other)} in \S+ but {re.escape(flop)} in \S+"


def fork(copy, chains):
    flops = chains[0]["flops"]
    copy.connect(flops[30], "SI", copy.pin(flops[10], "SI"))
    return rf"chain 0: QN of {re.escape(flops[9])} forks to 2 scan inputs or outputs"


def cut(copy, chains):
    flops = chains[0]["flops"]
    copy.connect(flops[40], "SI", "1'b0")
    return rf"chain 0 ends at QN of {re.escape(flops[39])}, which reaches no SI pin and no scan_out port"


def odd_inverter(copy, chains):
    flops = chains[0]["flops"]
    copy.add(f"INVx1_ASAP7_75t_R chain_test_inverter (.A({copy.pin(flops[50], 'SI')}), .Y(chain_test_inverted));",
             "chain_test_inverted")
    copy.connect(flops[50], "SI", "chain_test_inverted")
    return (rf"chain 0: QN of {re.escape(flops[49])} reaches SI of {re.escape(flops[50])} "
            r"through an odd number of inverters \(1\)")


def unknown_cell(copy, chains):
    flops = chains[0]["flops"]
    net = copy.pin(flops[60], "SI")
    copy.add(f"OR2x2_ASAP7_75t_R chain_test_gate (.A({net}), .B({net}), .Y(chain_test_gated));", "chain_test_gated")
    copy.connect(flops[60], "SI", "chain_test_gated")
    return (rf"SI of {re.escape(flops[60])} comes through OR2x2_ASAP7_75t_R chain_test_gate pin Y, "
            "which is no buffer, inverter or scan flop")


def loop(copy, chains):
    flops = chains[0]["flops"]
    copy.connect(flops[80], "QN", copy.pin(flops[70], "SI"))
    return (rf"{re.escape(flops[70])} is reached twice, as flop 71 of chain 0 "
            rf"and again after QN of {re.escape(flops[80])} in chain 0")


def short(copy, chains):
    """Put the tie first in the netlist, so that the trace follows the hop's own driver and meets the short
    only when the hop is read back."""
    flops = chains[0]["flops"]
    copy.add(f"TIEHIx1_ASAP7_75t_R chain_test_tie (.H({copy.pin(flops[90], 'SI')}));", first=True)
    return r"chain 0: net \S+ is driven by TIEHIx1_ASAP7_75t_R chain_test_tie pin H and by "


def bypass(copy, chains):
    flops = chains[0]["flops"]
    copy.connect(flops[101], "SI", copy.pin(flops[100], "SI"))
    copy.connect(flops[100], "SI", "1'b0")
    return rf"1 scan flops are on no chain, first {re.escape(flops[100])}"


def mixed_clocks(copy, chains):
    ring = chains[-1]
    copy.connect(ring["flops"][5], "CLK", copy.pin(chains[0]["flops"][0], "CLK"))
    return rf"chain {ring['index']} mixes clocks: core_clk \(1 flops, first {re.escape(ring['flops'][5])}\)"


def no_scan_enable(copy, chains):
    gate = "scan_out_and_0"
    copy.connect(gate, "B", "1'b1")
    return (rf"chain 0: {gate} before scan_out\[0\] ANDs QN of {re.escape(chains[0]['flops'][-1])} "
            r"with constant 1'b1, not with scan_en")


def foreign_port(copy, chains):
    flop = chains[0]["flops"][110]
    copy.connect(flop, "SI", "desc_valid")
    return rf"SI of {re.escape(flop)} comes from port desc_valid, which is no scan input"


def bare_output(copy, chains):
    last = chains[2]["flops"][-1]
    net = copy.pin(last, "QN")
    copy.text, count = re.subn(r"^(\s*assign scan_out\[2\] = )\S+;", lambda match: f"{match.group(1)}{net};",
                               copy.text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("FAIL: test-chain-order: no assign of scan_out[2] in the netlist")
    return rf"scan_out\[2\] comes through \S+ {re.escape(last)} pin QN, not an AND with scan_en"


def foreign_clock(copy, chains):
    flop = chains[0]["flops"][120]
    copy.connect(flop, "CLK", "desc_valid")
    return rf"chain 0: {re.escape(flop)} is clocked from desc_valid, not from core_clk or ring_clk"


def narrow_scan_input(copy, chains):
    width = len(chains)
    copy.text, count = re.subn(rf"^(\s*input \[){width - 1}(:0\] scan_in;)", rf"\g<1>{width - 2}\g<2>", copy.text,
                               count=1, flags=re.M)
    if count != 1:
        raise SystemExit("FAIL: test-chain-order: no declaration of scan_in in the netlist")
    return rf"scan_out\[{width - 1}\] ends 0 chains, not one"


CASES = [swap, fork, cut, odd_inverter, unknown_cell, foreign_port, loop, short, bypass, bare_output,
         no_scan_enable, narrow_scan_input, mixed_clocks, foreign_clock]


def run(command, log):
    result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def expect_pass(name, command, log):
    status, lines = run(command, log)
    if status != 0:
        print(f"  {name}: MISS, exit {status}: {lines[-1] if lines else ''} (log {log})")
        return False
    print(f"  {name}: passed, {lines[-2].strip() if len(lines) > 1 else ''}")
    return True


def expect_failure(name, command, log, pattern):
    """The run must exit non-zero with a FAIL line, and print the expected message on the way."""
    status, lines = run(command, log)
    failures = [line for line in lines if line.startswith("FAIL: ")]
    matches = [line.strip() for line in lines if re.search(pattern, line)]
    if status == 0 or not failures:
        print(f"  {name}: MISS, exit {status} without a FAIL line (log {log})")
        return False
    if not matches:
        print(f"  {name}: MISS, {failures[-1]} (log {log})")
        return False
    print(f"  {name}: refused, {matches[0]}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Feed the chain trace bad copies of a netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="the stitch's chain list of the netlist")
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    trace = [SCRIPTS / "chain_order.py", "--models", args.models, "--sram-model", args.sram_model]

    # Trace the good netlist
    print(f"test-chain-order: tracing {args.netlist}", flush=True)
    good = args.work / "good_chains.txt"
    status, lines = run([*trace, "--netlist", args.netlist, "--out", good, "--compare", args.chains],
                        args.work / "good.log")
    if status != 0:
        print(f"FAIL: test-chain-order: the good netlist does not trace, exit {status}: {lines[-1] if lines else ''}")
        sys.exit(1)
    chains = read_chains(good)
    print(f"  good: {len(chains)} chains, equal to {args.chains}")
    text = args.netlist.read_text()

    # Trace each bad copy
    passed = 1
    for case in CASES:
        copy = NetlistCopy(text)
        pattern = case(copy, chains)
        netlist = args.work / f"{case.__name__}.v"
        copy.write(netlist)
        view = args.work / f"{case.__name__}_chains.txt"
        command = [*trace, "--netlist", netlist, "--out", view, "--compare", good]
        passed += expect_failure(case.__name__, command, args.work / f"{case.__name__}.log", pattern)

        # Shift the swapped netlist as its own view and the good one list it
        # The swap joins two chains' tails, so the traced view stands for a
        # stitch that moved after the stitch's list was written.
        if case is swap and view.is_file():
            scan = [SCRIPTS / "check_scan.py", "--netlist", netlist, "--models", args.models,
                    "--sram-model", args.sram_model, "--work", args.work / "scan"]
            passed += expect_failure("swap against the good list in the scan check",
                                     [*scan, "--chains", view, "--compare", good], args.work / "swap_compare.log",
                                     pattern)
            passed += expect_pass("swap shifted as its view lists", [*scan, "--chains", view],
                                  args.work / "swap_view_scan.log")
            passed += expect_failure("swap shifted as the good list gives", [*scan, "--chains", good],
                                     args.work / "swap_good_scan.log", r"connections differ from the chain list")

    total = len(CASES) + 4
    print(f"test-chain-order: {passed} of {total} cases as expected ({time.monotonic() - start:.0f} s)")
    if passed != total:
        print(f"FAIL: test-chain-order: {total - passed} cases missed")
        sys.exit(1)
    print("PASS: test-chain-order")


if __name__ == "__main__":
    main()
