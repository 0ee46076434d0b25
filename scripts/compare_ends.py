#!/usr/bin/env python3
"""Setup slack of the layout tool against the sign-off, end by end"""

import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare the threshold recovery's table of setup slack "
                                     "with the sign-off's timing table and print the layout tool's optimism.")
    parser.add_argument("layout", help="vt_setup_after.txt of the threshold recovery (ps)")
    parser.add_argument("signoff", help="timing/func/SS/sta.tsv of a sign-off run (ns)")
    parser.add_argument("--below-ps", type=float, default=300.0, help="ends under this layout slack")
    args = parser.parse_args()

    # Read both tables
    layout = {}
    for line in open(args.layout):
        if line.startswith("#") or not line.strip():
            continue
        slack, end = line.split()
        layout[end.replace("\\", "")] = float(slack)
    signoff = {}
    for line in open(args.signoff):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "max", "setup"]:
            end = fields[5].replace("\\", "")
            slack = float(fields[4]) * 1000.0
            signoff[end] = min(slack, signoff.get(end, slack))
    print(f"compare: {len(layout)} ends in {args.layout}, {len(signoff)} setup ends in {args.signoff}")
    if not layout or not signoff:
        print("FAIL: an empty table")
        return 1

    # Take the difference at every end of both
    missing = [end for end in layout if end not in signoff]
    pairs = [(layout[end] - signoff[end], end) for end in layout if end in signoff and layout[end] < args.below_ps]
    if missing:
        print(f"compare: {len(missing)} ends of the layout table have no setup slack in this mode's table "
              f"and are left out, such as {missing[0]}")
    if not pairs:
        print("FAIL: no end in both tables")
        return 1
    pairs.sort()
    worst_end = min(signoff, key=signoff.get)
    print(f"sign-off worst setup: {signoff[worst_end]:.2f} ps at {worst_end}")
    print(f"ends under {args.below_ps:g} ps: {len(pairs)}; layout less sign-off: "
          f"max {pairs[-1][0]:+.2f} ps at {pairs[-1][1]} "
          f"({layout[pairs[-1][1]]:.2f} against {signoff[pairs[-1][1]]:.2f} ps), "
          f"median {statistics.median(p for p, _ in pairs):+.2f} ps, min {pairs[0][0]:+.2f} ps")
    for limit in (30.0, 60.0):
        near = [p for p in pairs if layout[p[1]] < limit]
        if near:
            print(f"ends under {limit:g} ps: {len(near)}, max optimism {near[-1][0]:+.2f} ps at {near[-1][1]}")
    print(f"threshold: {signoff[worst_end]:.2f} + {max(0.0, pairs[-1][0]):.2f} = "
          f"{signoff[worst_end] + max(0.0, pairs[-1][0]):.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
