#!/usr/bin/env python3
"""Setup slack by path class, and each class's shortfall at a shorter period"""

import argparse
import fnmatch
import sys
from pathlib import Path

# Classes in order of precedence
# A path falls in the first class whose start and end patterns both match.
# Ports are told apart by interface, so that each takes the change of its own
# time inside the macro when the period shrinks.
CLASSES = [
    ("res_ready to desc_ready cone", ["res_ready"], ["desc_ready$*", "reserved[[]*", "results_taken[[]*"]),
    ("reset pin", ["core_rst_n"], ["*"]),
    ("window input", ["win_*"], ["*"]),
    ("template input", ["tpl_*"], ["*"]),
    ("descriptor input", ["desc_*"], ["*"]),
    ("result input", ["res_ready"], ["*"]),
    ("ring and scan input", ["ring_*", "ring_rst_n", "scan_*"], ["*"]),
    ("window output", ["*"], ["win_ready"]),
    ("template output", ["*"], ["tpl_ready"]),
    ("descriptor output", ["*"], ["desc_ready"]),
    ("result output", ["*"], ["res_valid", "res_data*"]),
    ("other output", ["*"], ["ring_out", "scan_out*"]),
    ("descriptor decode", ["desc_port_data*"], ["u_hypothesis.remaining*", "err_index*"]),
    ("scan input", ["*"], ["*/SI"]),
    ("SRAM read", ["*u_ram/*"], ["*"]),
    ("SRAM write", ["*"], ["*u_ram/*"]),
    ("clock gate enable", ["*"], ["*u_icg/ENA"]),
    ("crossing", ["u_ring.cfg_*", "u_ring.st_*"], ["u_ring.*"]),
    ("lane filter", ["*"], ["gen_lane*_l[1234][[]*", "gen_lane*_l[1234]$*"]),
    ("lane difference", ["*"], ["gen_lane*_l5*"]),
    ("lane other", ["*"], ["gen_lane*"]),
    ("cost tree", ["*"], ["u_cost.*"]),
    ("sorter", ["*"], ["u_sorter.*"]),
    ("window and issue", ["*"], ["u_window_buffer.*", "u_hypothesis.*"]),
    ("ring", ["*"], ["u_ring.*"]),
    ("top control", ["*"], ["*"]),
]

# Classes whose start is a port, and those whose end is one
# Registers of the port interfaces carry the same prefixes, so a port is a
# name without a pin, and a register's start or end always has one.
PORT_STARTS = {"res_ready to desc_ready cone", "reset pin", "window input", "template input",
               "descriptor input", "result input", "ring and scan input"}
PORT_ENDS = {"window output", "template output", "descriptor output", "result output", "other output"}

# Loss of time inside the macro at the shorter period, by class
# Paths between registers lose the whole change of period. A port path loses
# the change of its interface's own share, the period's change less that of
# its budget. Ring, reset and scan pins keep their budgets on other clocks or
# bounds, and their paths are listed without a loss.
PORT_LOSS = {
    "window": 300 - 270,
    "template": 370 - 333,
    "descriptor": 333 - 300,
    "result": 370 - 333,
}


def loss_ps(name, period_change):
    if period_change == 0:
        return 0
    first = name.split()[0]
    if first in PORT_LOSS and ("input" in name or "output" in name):
        return period_change - PORT_LOSS[first]
    if name == "res_ready to desc_ready cone":
        return period_change - PORT_LOSS["result"]
    if name == "reset pin":
        # Bound of two periods, less the input delay of 40% of one
        return 1.6 * period_change
    if name in ("ring and scan input", "other output"):
        return 0
    return period_change


def classify(start, end):
    for name, starts, ends in CLASSES:
        if name in PORT_STARTS and "/" in start:
            continue
        if name in PORT_ENDS and "/" in end:
            continue
        if any(fnmatch.fnmatchcase(start, pattern) for pattern in starts) \
                and any(fnmatch.fnmatchcase(end, pattern) for pattern in ends):
            return name
    raise ValueError(f"no class for {start} -> {end}")


def read_paths(path):
    """Worst setup path of each end from a sign-off timing table (slack in ns)."""
    paths = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: classes: cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[:2] != ["slack", "max"]:
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL: classes: {path}:{number}: unparsed line {line!r}")
        try:
            slack_ps = 1000 * float(fields[4])
        except ValueError:
            sys.exit(f"FAIL: classes: {path}:{number}: unparsed slack {fields[4]!r}")
        paths.append((slack_ps, fields[6], fields[5]))
    if not paths:
        sys.exit(f"FAIL: classes: {path} holds no setup slack")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off timing table (timing/func/SS/sta.tsv)")
    parser.add_argument("--period-change", type=float, default=75.0,
                        help="the period's reduction in ps (741 to 666 by default)")
    arguments = parser.parse_args()

    # Group ends by class
    print(f"classes: reading {arguments.table}")
    worst = {}
    counts = {}
    short = {}
    for slack, start, end in read_paths(arguments.table):
        try:
            name = classify(start, end)
        except ValueError as error:
            sys.exit(f"FAIL: classes: {error}")
        counts[name] = counts.get(name, 0) + 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
        if slack - loss_ps(name, arguments.period_change) < 0:
            short[name] = short.get(name, 0) + 1

    # Print the table, worst first at the shorter period
    # At the layout's own period the loss and the slack after it are left out.
    change = arguments.period_change
    if change:
        print(f"{'class':30s} {'ends':>6s} {'slack ps':>9s} {'loss ps':>8s} {'after':>8s} {'short':>6s}  worst path")
    else:
        print(f"{'class':30s} {'ends':>6s} {'slack ps':>9s} {'short':>6s}  worst path")
    rows = sorted(worst, key=lambda name: worst[name][0] - loss_ps(name, change))
    for name in rows:
        slack, start, end = worst[name]
        loss = loss_ps(name, change)
        figures = f"{slack:9.1f} {loss:8.1f} {slack - loss:8.1f}" if change else f"{slack:9.1f}"
        print(f"{name:30s} {counts[name]:6d} {figures} {short.get(name, 0):6d}  {start} -> {end}")
    print(f"classes: {sum(counts.values())} ends, {sum(short.values())} short{' after the change' if change else ''}")


if __name__ == "__main__":
    main()
