#!/usr/bin/env python3
# Power report of the hand-off views

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_power  # noqa: E402
from netlist import NetlistError, fail  # noqa: E402

LOADS = {"idle": "idle", "partial": "partial load", "workload": "full load"}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
FOOTER = re.compile(r"^(Layout|Parasitics|Activity) (.*)$", re.M)


def shown(path):
    """Name a file from the repository root where it lies in the checkout or the build folder."""
    repository = Path(__file__).resolve().parents[1]
    path = Path(path)
    for root, prefix in ((repository, ""), ((repository / "build").resolve(), "build/")):
        try:
            return prefix + str(path.resolve().relative_to(root))
        except ValueError:
            continue
    return str(path)


def run_facts(run, reports, work, testbench):
    report = reports / f"power_{run}.rpt"
    rows = check_power.read_report(report)
    footer = dict(FOOTER.findall(report.read_text()))
    for key in ("Layout", "Parasitics", "Activity"):
        if key not in footer:
            raise NetlistError(f"{report} does not name its {key.lower()}")

    # Find the testbench run and its window
    log = work / f"{run}.log"
    if not log.is_file():
        raise NetlistError(f"no simulation log {log}")
    lines = log.read_text(errors="replace").splitlines()
    heading = re.search(r"test=(\S+) seed=(\d+) core_clk (\d+) ps", lines[0] if lines else "")
    if not heading or heading.group(1) != run:
        raise NetlistError(f"{log} does not start with the {run} run's heading")
    if int(heading.group(3)) != check_power.PERIOD_PS:
        raise NetlistError(f"{log} ran core_clk at {heading.group(3)} ps, not {check_power.PERIOD_PS} ps")
    start, end = check_power.window_of(run, lines)
    cycles = round((end - start) / check_power.PERIOD_PS)

    # Read the analysis log for its libraries and annotation
    analysis = work / f"power_{run}.log"
    if not analysis.is_file():
        raise NetlistError(f"no analysis log {analysis}")
    text = analysis.read_text(errors="replace")
    corners = sorted(set(re.findall(r"asap7sc7p5t_\w+?_(TT|SS|FF)_nldm", text)))
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not corners or not annotated or not missing:
        raise NetlistError(f"{analysis} names no Liberty corner or activity annotation")

    # Hold the report to the layout it names
    layout = Path(footer["Layout"])
    parasitics = re.search(r"from (\S+)$", footer["Parasitics"])
    for path in [layout] + ([Path(parasitics.group(1))] if parasitics else []):
        if not path.is_file():
            raise NetlistError(f"{report} names {path}, which is gone")
        if path.stat().st_mtime > report.stat().st_mtime:
            raise NetlistError(f"{report} is older than {path}, so make check-power must run again")

    return {
        "rows": rows, "footer": footer, "seed": heading.group(2), "start": start, "end": end, "cycles": cycles,
        "run": f"{testbench} +test={run}", "corners": corners,
        "activity": f"{annotated.group(1)} of {int(annotated.group(1)) + int(missing.group(1))} pins",
    }


def main():
    parser = argparse.ArgumentParser(description="Write the power report of the hand-off views from the power check's reports.")
    parser.add_argument("--reports", type=Path, required=True, help="folder of power_idle.rpt and the others")
    parser.add_argument("--work", type=Path, required=True, help="the power check's folder of logs")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--limits", type=Path, required=True, help="the specification's limits, for the SRAM budget")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period-ps", type=int, default=check_power.PERIOD_PS,
                        help="core clock period of the power check's runs")
    parser.add_argument("--lanes", type=int, default=16, help="interpolation lanes, which set the block slot")
    args = parser.parse_args()
    check_power.PERIOD_PS = args.period_ps
    check_power.SLOT_CYCLES = check_power.SAMPLES_PER_SLOT // args.lanes

    print(f"power views: reading {args.reports}/power_*.rpt", flush=True)
    try:
        facts = {run: run_facts(run, args.reports, args.work, args.testbench) for run in LOADS}
        budget = tomllib.loads(args.limits.read_text())["power"]["macro_mw"][args.sram]

        # Count the SRAMs in the netlist that was simulated
        listing = args.work / "files.f"
        if not listing.is_file():
            raise NetlistError(f"no file list {listing}")
        netlists = [Path(line.strip()) for line in listing.read_text().splitlines()
                    if line.strip().endswith(".v") and "/tb/" not in line
                    and "/verilog/stdcell/" not in line and not line.strip().endswith("vt_wrappers.v")]
        if len(netlists) != 1 or not netlists[0].is_file():
            raise NetlistError(f"{listing} names no single netlist")
        netlist = netlists[0]
        srams = len(re.findall(rf"^\s*{args.sram}\s+\S+\s*\(", netlist.read_text(), re.M))
        if not srams:
            raise NetlistError(f"{netlist} holds no {args.sram}")
    except (NetlistError, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        fail(f"power views: {error}")

    # Split standard cells from the SRAMs
    def milliwatts(rows, column):
        cells = sum(rows[group][column] for group in CELL_GROUPS)
        return 1e3 * cells, 1e3 * rows["Macro"][column]

    full = milliwatts(facts["workload"]["rows"], 3)[0]
    corners = sorted({corner for fact in facts.values() for corner in fact["corners"]})
    layouts = sorted({fact["footer"]["Layout"] for fact in facts.values()})
    parasitics = sorted({re.sub(r"\S+$", lambda match: shown(match.group(0)), fact["footer"]["Parasitics"])
                         for fact in facts.values()})

    lines = [
        "Lopperon-SPU power at idle, partial and full load",
        "",
        "Generated by scripts/power_views.py from the reports of make check-power:",
        *(f"  {shown(args.reports / f'power_{run}.rpt')}" for run in LOADS),
        "Do not edit.",
        "",
        "Each load is the testbench run that gives its activity, analysed on the final netlist with the",
        f"{'/'.join(corners)} Liberty and the routed parasitics. Standard cells and SRAMs are given apart.",
        "",
        "Standard cells (mW)",
        "",
        f"{'Load':14}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Total':>10}{'Of full load':>14}",
    ]
    for run, load in LOADS.items():
        rows = facts[run]["rows"]
        figures = [milliwatts(rows, column)[0] for column in range(4)]
        lines.append(f"{load:14}{figures[0]:>10.3f}{figures[1]:>11.3f}{figures[2]:>10.3f}{figures[3]:>10.3f}"
                     f"{100.0 * figures[3] / full:>13.1f}%")
    lines += [
        "",
        f"SRAMs, estimates (mW), {srams} x {args.sram}",
        "",
        f"{'Load':14}{'Internal':>10}{'Leakage':>10}{'Total':>10}{'Per SRAM':>10}",
    ]
    for run, load in LOADS.items():
        rows = facts[run]["rows"]
        internal, leakage, total = (milliwatts(rows, column)[1] for column in (0, 2, 3))
        lines.append(f"{load:14}{internal:>10.3f}{leakage:>10.3f}{total:>10.3f}{total / srams:>10.3f}")
    lines += [
        "",
        f"The SRAM figures are estimates, because {args.sram} has a typical-only Liberty and no layout.",
        f"The IR analysis adds a budget of {budget:.1f} mW for each SRAM ({budget * srams:.1f} mW for the {srams}) to",
        "this Liberty power.",
        "",
        "Runs",
        "",
        f"{'Load':14}{'Testbench run':48}{'Window (ns)':>22}{'Cycles':>8}{'Slots':>7}  Activity",
    ]
    for run, load in LOADS.items():
        fact = facts[run]
        window = f"{fact['start'] / 1000:.3f} to {fact['end'] / 1000:.3f}"
        lines.append(f"{load:14}{fact['run'] + ' (seed ' + fact['seed'] + ')':48}{window:>22}{fact['cycles']:>8}"
                     f"{fact['cycles'] // check_power.SLOT_CYCLES:>7}  {fact['activity']}")
    lines += [
        "",
        f"Netlist     {shown(netlist)}",
        f"Layout      {', '.join(shown(layout) for layout in layouts)}",
        f"Parasitics  {', '.join(parasitics)}",
        f"Clock       core_clk at {check_power.PERIOD_PS} ps",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[lines.index("Standard cells (mW)"):]), flush=True)
    print(f"power views: wrote {args.out}")


if __name__ == "__main__":
    main()
