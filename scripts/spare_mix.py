#!/usr/bin/env python3
# Control logic cells by kind and drive

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import KIT_CELL, Netlist, NetlistError, fail  # noqa: E402

REGISTERS = (
    "core_reset_q", "desc_load", "desc_ready", "tpl_port_valid", "tpl_read_ptr", "tpl_ready",
    "tpl_write_ptr", "win_port_valid", "win_read_ptr", "win_ready", "win_write_ptr",
)
CONTROL = re.compile(
    r"^(?:(?:u_hypothesis|u_sorter|u_cost|u_ring)[./]|err_|(?:" + "|".join(REGISTERS) + r")(?![A-Za-z0-9_]))"
)
KINDS = (
    ("inverter", r"(CK)?INV"),
    ("buffer", r"BUF|HB"),
    ("NAND2", r"NAND2x"),
    ("NOR2", r"NOR2x"),
    ("AND-OR", r"AOI?\d"),
    ("OR-AND", r"OAI?\d"),
    ("XOR", r"XN?OR2"),
    ("flop", r"S?DFF|SDF|ASYNC_DFF"),
    ("clock gate", r"ICG"),
)
DRIVE = re.compile(r"x(p?\d+)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def classify(master):
    match = KIT_CELL.match(master)
    if not match:
        return "other", "-"
    base = match.group(1)
    drive = DRIVE.search(base)
    for kind, pattern in KINDS:
        if re.match(pattern, base):
            return kind, drive.group(0) if drive else "-"
    return "other", drive.group(0) if drive else "-"


def drive_order(drive):
    if drive == "-":
        return 99.0
    value = drive[1:]
    return float("0." + value[1:]) if value.startswith("p") else float(value)


def main():
    parser = argparse.ArgumentParser(description="Cells of the control logic by function kind and drive.")
    parser.add_argument("--netlist", type=Path, required=True)
    args = parser.parse_args()

    print(f"spare_mix: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, IndexError, ValueError, UnicodeDecodeError) as error:
        fail(f"spare_mix: cannot read {args.netlist}: {error}")
    if not args.netlist.read_text().rstrip().endswith("endmodule"):
        fail(f"spare_mix: {args.netlist} ends before endmodule")
    print(f"spare_mix: {len(netlist.instances)} instances in {netlist.name}", flush=True)

    # Sort the control cells
    counts = Counter()
    thresholds = Counter()
    for name, (master, _) in netlist.instances.items():
        if CONTROL.match(name):
            counts[classify(master)] += 1
            match = KIT_CELL.match(master)
            thresholds[VT_NAMES[match.group(2)] if match else "other"] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f"spare_mix: no control cell in {args.netlist}")

    # Print the table
    drives = sorted({drive for _, drive in counts}, key=drive_order)
    kinds = [kind for kind, _ in KINDS] + ["other"]
    print(f"  {'kind':11}" + "".join(f"{drive:>7}" for drive in drives) + f"{'total':>8}{'share':>8}")
    for kind in kinds:
        row = [counts[(kind, drive)] for drive in drives]
        print(f"  {kind:11}" + "".join(f"{count:>7}" for count in row)
              + f"{sum(row):>8}{100.0 * sum(row) / total:>7.1f}%")
    print("  threshold  " + ", ".join(f"{vt} {count}" for vt, count in sorted(thresholds.items())))
    print(f"spare_mix: {total} control cells")


if __name__ == "__main__":
    main()
