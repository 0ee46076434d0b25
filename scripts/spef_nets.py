#!/usr/bin/env python3
"""Net totals in a SPEF"""

import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def main():
    parser = argparse.ArgumentParser(description="Print the total capacitance and resistance of the nets "
                                     "that the given pins drive.")
    parser.add_argument("spef")
    parser.add_argument("pins", nargs="+", help="driver pins as instance/pin, in the netlist's names")
    args = parser.parse_args()

    # Read the name map and the units
    names = {}
    wanted = {pin.replace("/", ":") for pin in args.pins}
    found = {}
    total_cap = 0.0
    nets = 0
    net = None
    section = None
    cap_unit = res_unit = None
    print(f"spef: reading {args.spef}", file=sys.stderr)
    with open_text(args.spef) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                cap_unit = " ".join(line.split()[1:])
            elif line.startswith("*R_UNIT"):
                res_unit = " ".join(line.split()[1:])
            elif line.startswith("*") and re.match(r"^\*\d+ ", line):
                index, name = line.split(maxsplit=1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = {"name": names.get(name, name), "cap": float(total), "res": 0.0, "resistors": 0, "drivers": []}
                total_cap += float(total)
                nets += 1
                section = None
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.strip()
            elif line.startswith("*END"):
                for driver in net["drivers"]:
                    if driver in wanted:
                        found[driver] = net
                net = None
            elif net is not None and section == "*CONN" and line.startswith("*I"):
                fields = line.split()
                pin = fields[1]
                instance, _, port = pin.rpartition(":")
                pin = names.get(instance, instance) + ":" + port
                if fields[2] == "O":
                    net["drivers"].append(pin)
            elif net is not None and section == "*RES" and line.strip():
                net["res"] += float(line.split()[3])
                net["resistors"] += 1

    # Report each net
    if cap_unit != "1 PF" or res_unit != "1 OHM":
        print(f"FAIL: units {cap_unit} and {res_unit}, not 1 PF and 1 OHM")
        return 1
    missing = 0
    for pin in args.pins:
        net = found.get(pin.replace("/", ":"))
        if net is None:
            print(f"FAIL: no net driven by {pin}")
            missing += 1
            continue
        print(f"{pin} net {net['name']}: total C {net['cap'] * 1000:.3f} fF, R {net['res']:.1f} ohm "
              f"in {net['resistors']} resistors")
    print(f"all {nets} nets: total C {total_cap * 1000:.1f} fF")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
