#!/usr/bin/env python3
# DRC windows that named nets cross

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import grid, tally  # noqa: E402


def net_entries(def_path):
    """Each net's entry text by name, and the DEF's units per um"""
    text = def_path.read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path} has no NETS section")
    entries = {match.group(1).replace("\\", ""): match.group(2)
               for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S)}
    return entries, scale


def net_boxes(def_path, names):
    """Points in um of each named net's wire segments and vias"""
    entries, scale = net_entries(def_path)
    boxes = {}
    for name, body in entries.items():
        if name not in names:
            continue
        # Each segment starts anew, and '*' repeats the last point's value
        points = []
        for segment in re.split(r"\bNEW\b", body.partition("+ ROUTED")[2]):
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                if last is None and "*" in (x, y):
                    raise ValueError(f"net {name}: a segment starts with '*'")
                last = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                points.append(last)
        if not points:
            raise ValueError(f"net {name} has no wiring in {def_path}")
        boxes[name] = points
    missing = sorted(set(names) - set(boxes))
    if missing:
        raise ValueError(f"nets not in {def_path}: {' '.join(missing)}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows that named nets' wiring crosses, "
                                     "and which sign-off runs drew each.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True, help="file with one net name a line")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--before", type=Path, help="the layout before the change: the named nets' old wiring "
                        "and the wiring of every net that the change removed count too")
    parser.add_argument("runs", type=Path, nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    try:
        names = [line.strip() for line in args.nets.read_text().splitlines() if line.strip()]
        if not names:
            raise ValueError(f"{args.nets} names no net")
        columns, rows, pitch_x, pitch_y = grid(*args.die)

        # Place every point of the nets' wiring on the window grid
        # The wiring runs straight between its points, so the windows of a
        # segment are those between the windows of its ends.
        wiring = list(net_boxes(args.def_file, names).items())
        if args.before:
            before, _ = net_entries(args.before)
            after, _ = net_entries(args.def_file)
            removed = sorted(set(before) - set(after))
            print(f"net windows: {len(removed)} nets removed by the change: {' '.join(removed)}", flush=True)
            old = [name for name in names if name in before and "+ ROUTED" in before[name]] + removed
            wiring += [(f"{name} (before)", points) for name, points in net_boxes(args.before, old).items()]
        crossed = {}
        for name, points in wiring:
            cells = [(min(int(x // pitch_x), columns - 1), min(int(y // pitch_y), rows - 1)) for x, y in points]
            for (c0, r0), (c1, r1) in zip(cells, cells[1:] + cells[-1:]):
                for column in range(min(c0, c1), max(c0, c1) + 1):
                    for row in range(min(r0, r1), max(r0, r1) + 1):
                        crossed.setdefault((column, row), set()).add(name)
        print(f"net windows: {len(names)} nets cross {len(crossed)} windows", flush=True)
        covered, failed = tally(args.runs, columns, rows, pitch_x, pitch_y, args.jobs)
        if failed:
            return 1
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL: net windows: {error}")
        return 1

    for (column, row), nets in sorted(crossed.items(), key=lambda item: (item[0][1], item[0][0])):
        runs = covered.get((column, row), [])
        how = "drawn by " + ", ".join(str(run) for run in runs) if runs else "undrawn, the own check of undrawn windows"
        print(f"  c{column}_r{row}  x {column * pitch_x:.2f} y {row * pitch_y:.2f} um  {len(nets)} nets  {how}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
