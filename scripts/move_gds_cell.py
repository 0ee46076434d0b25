#!/usr/bin/env python3
# Copy of a GDS file with one instance moved

import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    sys.exit("FAIL: move cell: the klayout module is missing; run with $PYTHON_EXE")

# The LEF/DEF reader stores the DEF instance name as property 1.
NAME_PROPERTY = 1


def fail(message):
    sys.exit(f"FAIL: move cell: {message}")


def find_instance(layout, top, target):
    by_name = [inst for inst in top.each_inst() if inst.property(NAME_PROPERTY) == target]
    if by_name:
        return by_name
    cell = layout.cell(target)
    if cell is None:
        return []
    return [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]


def main():
    parser = argparse.ArgumentParser(description="write a copy of a GDS file with one instance of the top cell moved")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("target", help="instance name, or the name of a cell placed once in the top cell")
    parser.add_argument("dx", type=float, help="shift in x, um")
    parser.add_argument("dy", type=float, help="shift in y, um")
    parser.add_argument("--top", help="top cell (default: the only one)")
    args = parser.parse_args()

    # read the layout
    if not Path(args.input).is_file():
        fail(f"no GDS file {args.input}")
    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        fail(f"cannot read {args.input}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.input} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.input} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    # check the shift against the grid
    shift = db.DVector(args.dx, args.dy)
    steps = shift * (1 / layout.dbu)
    if round(steps.x) == 0 and round(steps.y) == 0:
        fail("the shift is zero, so the copy would not differ")
    if abs(steps.x - round(steps.x)) > 1e-6 or abs(steps.y - round(steps.y)) > 1e-6:
        fail(f"the shift ({args.dx}, {args.dy}) um is off the {layout.dbu} um grid")

    # find exactly one instance
    found = find_instance(layout, top, args.target)
    if len(found) != 1:
        fail(f"{len(found)} instances of {args.target} in {top.name}, expected exactly one")
    instance = found[0]
    if instance.is_regular_array():
        fail(f"{args.target} is an array instance")

    # move it and write the copy
    before = instance.dcplx_trans
    instance.transform(db.Trans(db.Vector(round(steps.x), round(steps.y))))
    print(f"moved {args.target} ({instance.cell.name}) from {before.disp} to {instance.dcplx_trans.disp} um")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
