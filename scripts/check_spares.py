#!/usr/bin/env python3
# Spare cell check of a later layout

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
from check_floorplan import (SPARE_NAME, CheckError, check_spare_cells, read_def, read_lef, read_text,  # noqa: E402
                             report, spare_instances)


def read_reference(path):
    """Spares of a spare list or of a DEF: name, cell, origin in um and orientation"""
    text = read_text(path, "spare reference")
    if re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M):
        return {name: (component["master"], component["x"], component["y"], component["orientation"])
                for name, component in spare_instances(read_def(path)["components"]).items()}
    spares = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not SPARE_NAME.fullmatch(fields[0]) or fields[2] != SPARE_NAME.fullmatch(fields[0]).group(1):
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        try:
            x, y = float(fields[3]), float(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed location '{line.strip()}'") from None
        if fields[0] in spares:
            raise CheckError(f"{path}:{number}: {fields[0]} twice")
        spares[fields[0]] = (fields[1], x, y, fields[5])
    return spares


def read_change(path):
    """Pin edits of a metal-only change file: (instance, pin, net or None)"""
    edits = []
    for number, line in enumerate(read_text(path, "change file").splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] in ("create_net", "reroute_net"):
            continue
        names = [word.strip("{}") for word in words[1:]]
        if words[0] == "connect_pin" and len(names) == 3:
            edits.append((names[0], names[1], names[2]))
        elif words[0] == "disconnect_pin" and len(names) == 2:
            edits.append((names[0], names[1], None))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not edits:
        raise CheckError(f"{path} edits no pin")
    return edits


def check_change(design, edits):
    """Each pin that the change file connects or opens is so in the layout"""
    pin_nets = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            pin_nets[pin] = net
    wrong = []
    for instance, pin, net in edits:
        if instance not in design["components"]:
            wrong.append(f"{instance} is not in the layout")
        elif pin_nets.get((instance, pin)) != net:
            wrong.append(f"{instance}/{pin} on {pin_nets.get((instance, pin)) or 'no net'}, not {net or 'no net'}")
    spares = sorted({instance for instance, _, _ in edits if SPARE_NAME.fullmatch(instance)})
    report("change connections", f"{len(edits) - len(wrong)} of {len(edits)} pin edits as the change file says, "
           f"{len(spares)} spares used {spares[:4]}; {wrong[:3]}", not wrong)
    return spares


def main():
    parser = argparse.ArgumentParser(description="Check a layout's spare cells against a reference")
    parser.add_argument("def_file", help="layout to check (DEF)")
    parser.add_argument("--reference", required=True, help="spare list or DEF that holds the spares as placed")
    parser.add_argument("--lefs", required=True, help="cell LEFs, separated by spaces")
    parser.add_argument("--connected", nargs="+", default=[], metavar="NAME",
                        help="spares connected on purpose, checked for presence and place only")
    parser.add_argument("--change", help="metal-only change file whose pin edits the layout must show; "
                        "the spares that it names count as connected on purpose")
    arguments = parser.parse_args()

    try:
        macros = {}
        lef_files = arguments.lefs.split()
        for path in lef_files:
            read_lef(path, macros)
        print(f"check: read {len(macros)} cells and macros from {len(lef_files)} LEF files")
        print(f"check: reference {arguments.reference}")
        reference = read_reference(arguments.reference)
        if not reference:
            raise CheckError(f"{arguments.reference} holds no spare")
        edits = read_change(arguments.change) if arguments.change else []
        connected = set(arguments.connected) | {instance for instance, _, _ in edits if SPARE_NAME.fullmatch(instance)}
        unknown = sorted(connected - set(reference))
        if unknown:
            raise CheckError(f"{len(unknown)} names after --connected are no spare of the reference {unknown[:3]}")
        print(f"check: reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        print(f"check: {len(design['components'])} components, {len(design['nets'])} nets, "
              f"{len(reference)} spares in the reference")

        check_spare_cells(design, macros, {name: spare[0] for name, spare in reference.items()},
                          sorted(connected))
        if edits:
            check_change(design, edits)

        # Compare each origin and orientation with the reference to the DEF's grid
        components = design["components"]
        moved = []
        for name, (_, x, y, orientation) in sorted(reference.items()):
            component = components.get(name)
            if component is None:
                continue
            if not component["placed"] or abs(component["x"] - x) > 5e-4 or abs(component["y"] - y) > 5e-4 \
                    or component["orientation"] != orientation:
                where = (f"({component['x']:.3f} {component['y']:.3f}) {component['orientation']}"
                         if component["placed"] else "unplaced")
                moved.append(f"{name} at {where}, not ({x:.3f} {y:.3f}) {orientation}")
        present = sum(1 for name in reference if name in components)
        report("spare place", f"{present - len(moved)} of {present} at the reference's origin and orientation, "
               f"{len(moved)} moved {moved[:3]}", not moved)
    except CheckError as error:
        print(f"SPARE CHECK FAIL: {error}")
        return 2

    if check_floorplan.failures:
        print(f"SPARE CHECK FAIL: {len(check_floorplan.failures)} misses ({', '.join(check_floorplan.failures)})")
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
