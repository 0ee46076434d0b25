#!/usr/bin/env python3
# DRC of the windows that no sign-off draw reached
#
# The sign-off's drc group checks a fifth of the die's windows in each run and
# draws windows over the SRAMs and along the north and south edges far less
# often than those over logic, so further seeds do not reach every window.
# This check stands in for those windows only: it cuts each never-drawn window,
# with every cell and wire that touches it whole plus a margin, out of the
# released GDS, runs the platform's KLayout deck on it, and keeps the markers
# inside the window. A marker fails the check unless its rule also marked the
# windows that the sign-off drew and passed, whose rules it therefore does not
# judge.

import argparse
import multiprocessing
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import grid, tally  # noqa: E402

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    sys.exit("FAIL: undrawn: the klayout module is missing; run with $PYTHON_EXE")

MARGIN_UM = 2.0
# A cut with a short margin can leave out what a rule of long reach needs, such
# as the well tap within 30 um of ACTIVE.LUP.1. A window whose short cut shows
# a marker in a rule that the drawn windows did not show is cut again with a
# margin beyond the deck's longest reach, and judged on that cut.
WIDE_MARGIN_UM = 31.0
DECK_SECONDS = 7200
# The platform's deck runs hierarchically on eight threads. A window is small
# and flat, and many run side by side, so the deck runs in a copy, written into
# the work folder, that only sets the flat mode and one thread.
DECK_SETTINGS = {"deep": "flat", "threads(8)": "threads(1)", "verbose(true)": "verbose(false)"}


def stock_rules(runs):
    """Rules with markers in the drawn windows, from each run's violations.txt."""
    rules = {}
    for run in runs:
        path = run / "violations.txt"
        if not path.is_file():
            raise ValueError(f"no {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            rules[fields[0]] = rules.get(fields[0], 0) + 1
    return rules


def flat_deck(deck, work):
    """A copy of the deck with the settings of DECK_SETTINGS, each of which
    must stand in it once, as a line of its own."""
    lines = deck.read_text().split("\n")
    for old, new in DECK_SETTINGS.items():
        found = [number for number, line in enumerate(lines) if line.rstrip("\r") == old]
        if len(found) != 1:
            raise ValueError(f"{deck} has {len(found)} lines '{old}', not one")
        ending = "\r" if lines[found[0]].endswith("\r") else ""
        lines[found[0]] = new + ending
    path = work / ("flat_" + deck.name)
    path.write_text("\n".join(lines))
    return path


def cut_windows(gds, boxes, work, margin=MARGIN_UM, suffix=""):
    """Write one flat GDS for each window: every shape of the layout, cells'
    shapes included, that touches the window and its margin, cut at the
    margin. The markers that the cut makes lie outside the window."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    paths = []
    for name, box in boxes:
        search = db.DBox(box.left - margin, box.bottom - margin,
                         box.right + margin, box.top + margin).to_itype(layout.dbu)
        cut = db.Region(search)
        out = db.Layout()
        out.dbu = layout.dbu
        cell = out.create_cell(f"{top.name}_{name}")
        shapes = 0
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec_overlapping(index, search)) & cut
            if not region.is_empty():
                cell.shapes(out.layer(layout.get_info(index))).insert(region)
                shapes += region.count()
        if shapes == 0:
            raise ValueError(f"window {name} holds nothing")
        path = work / f"{name}{suffix}.gds"
        out.write(str(path))
        paths.append((name, box, path, shapes))
    return paths


def run_deck(deck, path):
    report = path.with_suffix(".lyrdb")
    log = path.with_suffix(".log")
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=DECK_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return f"the deck ran over {DECK_SECONDS} s"
    if status != 0:
        return f"the deck exited with {status}, see {log}"
    if not report.is_file():
        return f"the deck wrote no {report}"
    return None


def rule_name(category):
    """The rule of a marker category: its name, or where the deck left the
    name blank, the part of its description before ' : '. Where the deck joined
    name and description into one name, the rule stands twice before ' : '."""
    name = category.name().strip()
    if not name:
        name = (category.description or "").split(" : ")[0].strip()
    elif " : " in name:
        name = name.split(" : ")[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    if not name:
        raise ValueError(f"a marker category has neither name nor description: '{category.path()}'")
    return name


def markers_inside(report, box):
    """Markers of the report whose box touches the window, by rule."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    names = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    inside = {}
    for item in database.each_item():
        bound = db.DBox()
        for value in item.each_value():
            if value.is_box():
                bound += value.box()
            elif value.is_polygon():
                bound += value.polygon().bbox()
            elif value.is_edge_pair():
                bound += value.edge_pair().bbox()
            elif value.is_edge():
                bound += value.edge().bbox()
            else:
                raise ValueError(f"{report}: a marker of {names[item.category_id()]} has no shape")
        if bound.empty():
            raise ValueError(f"{report}: a marker of {names[item.category_id()]} has no shape")
        if bound.touches(box):
            rule = names[item.category_id()]
            inside[rule] = inside.get(rule, 0) + 1
    return inside


def read_markers(windows, errors):
    """Each window's markers inside it, and whether any window could not be read."""
    checked = []
    unchecked = False
    for (name, box, path, shapes), error in zip(windows, errors):
        if error:
            print(f"FAIL: undrawn: {name}: {error}")
            unchecked = True
            continue
        try:
            checked.append((name, box, markers_inside(path.with_suffix(".lyrdb"), box)))
        except (OSError, RuntimeError, ValueError) as problem:
            print(f"FAIL: undrawn: {name}: {problem}")
            unchecked = True
    return checked, unchecked


def main():
    parser = argparse.ArgumentParser(description="DRC of the windows that no sign-off run drew")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--gds", type=Path, required=True, help="the released GDS")
    parser.add_argument("--deck", type=Path, required=True, help="the platform's KLayout DRC deck")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", type=lambda text: text.split(","), metavar="WINDOW,...",
                        help="check only these undrawn windows, named cCOLUMN_rROW and separated by commas")
    parser.add_argument("runs", type=Path, nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    for path in (args.gds, args.deck):
        if not path.is_file():
            sys.exit(f"FAIL: undrawn: no file {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    columns, rows, pitch_x, pitch_y = grid(*args.die)
    covered, failed = tally(args.runs, columns, rows, pitch_x, pitch_y, args.jobs)
    if failed:
        sys.exit("FAIL: undrawn: the drawn windows could not all be placed")
    try:
        stock = stock_rules(args.runs)
    except ValueError as error:
        sys.exit(f"FAIL: undrawn: {error}")
    undrawn = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    print(f"undrawn: {len(covered)} of {columns * rows} windows drawn by {len(args.runs)} runs, "
          f"{len(undrawn)} left; {len(stock)} rules marked the drawn windows", flush=True)
    if not undrawn:
        print("undrawn: every window was drawn, so nothing is left to check")
        return

    boxes = [(f"c{column}_r{row}", db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x,
                                          (row + 1) * pitch_y)) for column, row in undrawn]
    if args.only:
        unknown = sorted(set(args.only) - {name for name, _ in boxes})
        if unknown:
            sys.exit(f"FAIL: undrawn: {', '.join(unknown)} are no undrawn windows")
        boxes = [(name, box) for name, box in boxes if name in args.only]
        print(f"undrawn: only {len(boxes)} of the undrawn windows, as asked", flush=True)
    try:
        deck = flat_deck(args.deck, args.work)
    except ValueError as error:
        sys.exit(f"FAIL: undrawn: {error}")
    windows = cut_windows(args.gds, boxes, args.work)
    print(f"undrawn: cut {len(windows)} windows with a {MARGIN_UM} um margin into {args.work}", flush=True)
    with multiprocessing.Pool(args.jobs) as pool:
        errors = pool.starmap(run_deck, [(deck, path) for _, _, path, _ in windows])

    stock_found = {}
    suspects = []
    checked, unchecked = read_markers(windows, errors)
    failed = failed or unchecked
    for name, box, inside in checked:
        if any(rule not in stock for rule in inside):
            suspects.append((name, box, inside))
            continue
        for rule, count in inside.items():
            stock_found[rule] = stock_found.get(rule, 0) + count

    # Cut the suspects again with the wide margin, and judge them on that cut
    judged = 0
    if suspects:
        print(f"undrawn: {len(suspects)} windows show markers in rules that the drawn windows did not show; "
              f"cutting them again with a {WIDE_MARGIN_UM} um margin", flush=True)
        for name, box, inside in suspects:
            rules = ", ".join(f"{rule} {count}" for rule, count in sorted(inside.items()) if rule not in stock)
            print(f"  {name} with {MARGIN_UM} um: {rules}")
        wide = cut_windows(args.gds, [(name, box) for name, box, _ in suspects], args.work,
                           margin=WIDE_MARGIN_UM, suffix="_wide")
        with multiprocessing.Pool(args.jobs) as pool:
            errors = pool.starmap(run_deck, [(deck, path) for _, _, path, _ in wide])
        checked, unchecked = read_markers(wide, errors)
        failed = failed or unchecked
        for name, box, inside in checked:
            for rule, count in sorted(inside.items()):
                if rule in stock:
                    stock_found[rule] = stock_found.get(rule, 0) + count
                else:
                    print(f"FAIL: undrawn: {name} ({box.left:.2f}, {box.bottom:.2f}) um: {count} markers of {rule} "
                          f"with a {WIDE_MARGIN_UM} um margin, a rule that marked no drawn window")
                    judged += count
    for rule, count in sorted(stock_found.items()):
        print(f"  {rule}: {count} markers, a rule that also marked the drawn windows")
    if failed or judged:
        sys.exit(f"FAIL: undrawn: {judged} markers in rules that the drawn windows did not show"
                 + (", and some windows could not be checked" if failed else ""))
    print(f"PASS: undrawn: {len(windows)} windows checked, 0 markers in rules that the drawn windows did not show")


if __name__ == "__main__":
    main()
