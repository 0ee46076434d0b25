#!/usr/bin/env python3
# DRC windows drawn by sign-off runs

import argparse
import math
import multiprocessing
import re
import sys
from pathlib import Path

try:
    import klayout.db as db
    import numpy
except ImportError:
    sys.exit("FAIL: windows: the klayout or numpy module is missing; run with $PYTHON_EXE")

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
SMALL_UM = 2.0
OUTSIDE_UM = 1.0
MOST_OUTSIDE = 0.15
LEAST_GAP = 0.02


def grid(die_width, die_height):
    columns = math.ceil(die_width / WINDOW_UM)
    rows = math.ceil(die_height / WINDOW_UM)
    return columns, rows, die_width / columns, die_height / rows


def locate(path, columns, rows, pitch_x, pitch_y):
    # A window's GDS holds every cell and wire that touches the window, whole,
    # so few small shapes lie more than a micron outside it. The window is the
    # grid cell that leaves the fewest small shapes that far outside.
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    dbu = layout.dbu
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
            if not box.empty() and max(box.width(), box.height()) * dbu <= SMALL_UM:
                boxes.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    if not boxes:
        raise ValueError(f"{path} holds no small shapes")
    left, bottom, right, top_edge = (numpy.array(side) for side in zip(*boxes))
    found = []
    for column in range(columns):
        for row in range(rows):
            x0, x1 = column * pitch_x, (column + 1) * pitch_x
            y0, y1 = row * pitch_y, (row + 1) * pitch_y
            outside_x = numpy.maximum(numpy.maximum(x0 - right, left - x1), 0.0)
            outside_y = numpy.maximum(numpy.maximum(y0 - top_edge, bottom - y1), 0.0)
            found.append((int(numpy.count_nonzero(numpy.maximum(outside_x, outside_y) > OUTSIDE_UM)), (column, row)))
    found.sort()
    return found[0], found[1], len(boxes)


def tally(runs, columns, rows, pitch_x, pitch_y, jobs):
    """The grid cells that the runs' window GDS files cover, as {cell: [run, ...]},
    and whether any run or window could not be placed."""
    failed = False
    work = []
    for run in runs:
        windows = sorted(run.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not windows:
            print(f"FAIL: windows: no window GDS in {run}")
            failed = True
        work.extend((run, path) for path in windows)
    with multiprocessing.Pool(jobs) as pool:
        found = pool.starmap(locate, [(path, columns, rows, pitch_x, pitch_y) for _, path in work])

    covered = {}
    drawn = {run: set() for run in runs}
    for (run, path), ((outside, cell), (second, other), shapes) in zip(work, found):
        if outside > MOST_OUTSIDE * shapes or second < 2 * outside + LEAST_GAP * shapes:
            print(f"FAIL: windows: {path}: of {shapes} small shapes, {outside} lie over {OUTSIDE_UM} um outside "
                  f"grid cell {cell} and {second} outside {other}, which does not settle the window")
            failed = True
            continue
        drawn[run].add(cell)
        covered.setdefault(cell, []).append(run)
    for run in runs:
        count = sum(1 for item in work if item[0] == run)
        print(f"  {run}: {count} windows, {len(drawn[run])} located", flush=True)
    return covered, failed


def main():
    parser = argparse.ArgumentParser(description="Which DRC windows the sign-off runs drew, and which none did.")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--jobs", type=int, default=4, help="windows located at a time")
    parser.add_argument("runs", type=Path, nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    columns, rows, pitch_x, pitch_y = grid(*args.die)
    print(f"windows: die {args.die[0]} x {args.die[1]} um, {columns} x {rows} = {columns * rows} windows "
          f"of {pitch_x:.2f} x {pitch_y:.2f} um", flush=True)
    covered, failed = tally(args.runs, columns, rows, pitch_x, pitch_y, args.jobs)
    if failed:
        sys.exit(1)

    total = columns * rows
    print(f"windows: {len(covered)} of {total} drawn ({100.0 * len(covered) / total:.1f}%)")
    # Draws of each window, north at the top, one character a window: '.' for
    # none, 1 to 9, and '+' for ten or more
    print("draws by window, north row first, west column first:")
    for row in reversed(range(rows)):
        counts = [len(covered.get((column, row), [])) for column in range(columns)]
        print(f"  row {row:2d}  " + "".join("." if count == 0 else str(count) if count < 10 else "+"
                                          for count in counts))
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    for column, row in missing:
        print(f"  never drawn: column {column} row {row}, x {column * pitch_x:.2f} to {(column + 1) * pitch_x:.2f}, "
              f"y {row * pitch_y:.2f} to {(row + 1) * pitch_y:.2f} um")


if __name__ == "__main__":
    main()
