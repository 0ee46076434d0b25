#!/usr/bin/env python3
# SLVT share of cells

import argparse
import fnmatch
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import KIT_CELL, PHYSICAL, Netlist, NetlistError, fail  # noqa: E402

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist.")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--max-share", type=float, default=28.0, help="percent of counted cells")
    parser.add_argument("--macros", default="fakeram7_*", help="patterns of macro cells, comma-separated")
    args = parser.parse_args()

    try:
        print(f"slvt: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(f"slvt: {error}")
    macro_patterns = [pattern for pattern in args.macros.split(",") if pattern]

    # Sort the cells
    # Fill, tap and decap cells carry no logic and are placed by the layout
    # at one threshold, in numbers set by the free area. They are left out,
    # so that the share measures the logic and does not fall as rows fill up.
    by_vt = Counter()
    macros = Counter()
    physical = Counter()
    unknown = Counter()
    for master, _ in netlist.instances.values():
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            macros[master] += 1
        elif PHYSICAL.match(master):
            physical[master] += 1
        else:
            match = KIT_CELL.match(master)
            if match:
                by_vt[VT_NAMES[match.group(2)]] += 1
            else:
                unknown[master] += 1
    # Report the share
    if unknown:
        fail(f"slvt: cells of no known threshold: {', '.join(f'{name} ({count})' for name, count in unknown.items())}")
    counted = sum(by_vt.values())
    if counted == 0:
        fail("slvt: the netlist holds no standard cell")

    print(f"  excluded: {sum(macros.values())} macros, {sum(physical.values())} fill, tap and decap cells")
    print(f"  {'threshold':10}  {'cells':>7}  {'share':>6}")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        if by_vt[vt] or vt != "SRAM":
            print(f"  {vt:10}  {by_vt[vt]:>7}  {100.0 * by_vt[vt] / counted:>5.1f}%")
    share = 100.0 * by_vt["SLVT"] / counted
    allowed = int(args.max_share * counted / 100.0)
    print(f"slvt: {by_vt['SLVT']} of {counted} standard cells are SLVT, {share:.3f}% "
          f"(limit {args.max_share:g}%, {allowed} cells)")
    if by_vt["SLVT"] > allowed:
        fail(f"slvt: {by_vt['SLVT']} SLVT cells ({share:.4f}%) are over the {args.max_share:g}% limit of {allowed}")
    print("PASS: slvt")


if __name__ == "__main__":
    main()
