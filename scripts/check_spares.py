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


def main():
    parser = argparse.ArgumentParser(description="Check a layout's spare cells against a reference")
    parser.add_argument("def_file", help="layout to check (DEF)")
    parser.add_argument("--reference", required=True, help="spare list or DEF that holds the spares as placed")
    parser.add_argument("--lefs", required=True, help="cell LEFs, separated by spaces")
    parser.add_argument("--connected", nargs="+", default=[], metavar="NAME",
                        help="spares connected on purpose, checked for presence and place only")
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
        unknown = sorted(set(arguments.connected) - set(reference))
        if unknown:
            raise CheckError(f"{len(unknown)} names after --connected are no spare of the reference {unknown[:3]}")
        print(f"check: reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        print(f"check: {len(design['components'])} components, {len(design['nets'])} nets, "
              f"{len(reference)} spares in the reference")

        check_spare_cells(design, macros, {name: spare[0] for name, spare in reference.items()},
                          arguments.connected)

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
