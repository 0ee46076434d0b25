#!/usr/bin/env python3
# Standard-cell power at idle, partial and full load

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from netlist import Netlist, NetlistError, fail  # noqa: E402

PERIOD_PS = 741
# A block slot is the worst-case block's 2,048 samples over the lanes.
SAMPLES_PER_SLOT = 2048
SLOT_CYCLES = SAMPLES_PER_SLOT // 16
# Each window is a whole number of block slots in steady operation. The
# testbench prints the results of blocks 0 to 3, every eighth block and the
# last, so the windows start and end at such results.
WINDOWS = {
    "idle": ("watching an idle unit", 1024),
    "partial": ((1, 5), None),
    "workload": ((8, 16), None),
}
LIMITS = {"idle": 15.0, "partial": 40.0}
RESULT = re.compile(r"^\s*([\d.]+) ns\s+block (\d+) result \S+ ok")
NOTE = re.compile(r"^\s*([\d.]+) ns\s+(.*)$")
ROW = re.compile(r"^(\w+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)")


def window_of(run, lines):
    anchor, length = WINDOWS[run]
    if isinstance(anchor, str):
        for line in lines:
            match = NOTE.match(line)
            if match and match.group(2).startswith(anchor):
                start = round(float(match.group(1)) * 1000)
                return start, start + length * PERIOD_PS
        raise NetlistError(f"the {run} run printed no '{anchor}'")
    times = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            times[int(match.group(2))] = round(float(match.group(1)) * 1000)
    first, last = anchor
    if first not in times or last not in times:
        raise NetlistError(f"the {run} run printed no result of block {first if first not in times else last}")
    return times[first], times[last]


def cut_vcd(source, target, start, end):
    """Copy the part of a VCD between two times, with the state at the start as its dump.

    Values of real variables are left out. They belong to the testbench, and
    the power tool's reader stopped on them (stoll) in the dumps of release
    1.2's layout.
    """
    state = {}
    written = 0
    now = 0
    with open(source, "rb") as vcd, open(target, "wb") as out:
        for line in vcd:
            out.write(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise NetlistError(f"{source} has no $enddefinitions")
        for line in vcd:
            first = line[:1]
            if first == b"#":
                now = int(line[1:])
                if now > start:
                    break
            elif first in b"01xzXZ" and first:
                state[line[1:]] = line
            elif first in b"bB" and first:
                state[line.split(b" ", 1)[1]] = line
        else:
            raise NetlistError(f"{source} ends before the window")
        out.write(b"#0\n$dumpvars\n")
        out.writelines(state.values())
        out.write(b"$end\n")
        state.clear()
        if now > end:
            raise NetlistError(f"{source} has no change inside the window")
        out.write(b"#%d\n" % (now - start))
        last = now
        for line in vcd:
            if line[:1] == b"#":
                now = int(line[1:])
                if now > end:
                    break
                out.write(b"#%d\n" % (now - start))
                last = now
            elif line[:1] not in (b"r", b"R"):
                out.write(line)
                written += 1
        else:
            if now < end:
                raise NetlistError(f"{source} ends at {now} ps, before the window's end at {end} ps")
        if last != end:
            out.write(b"#%d\n" % (end - start))
    return written


def simulate(run, args, listing, repository):
    dump = args.work / f"{run}.vcd"
    lines, seconds = gate_sim.run(args.work, listing, args.bench_top, [f"+test={run}", f"+period_ns={PERIOD_PS / 1000}"],
                                  f"{run}.log", dump=dump, cwd=repository)
    if not gate_sim.bench_passed(lines):
        raise NetlistError(f"the {run} run did not end with BENCH PASS, log {args.work / (run + '.log')}")
    start, end = window_of(run, lines)
    cycles = (end - start) / PERIOD_PS
    if abs(cycles - round(cycles)) > 1e-6 or round(cycles) % SLOT_CYCLES:
        raise NetlistError(f"the {run} window of {cycles:.2f} cycles is no whole number of {SLOT_CYCLES}-cycle slots")
    print(f"  {run}: simulated in {seconds:.0f} s, window {start / 1000:.3f} to {end / 1000:.3f} ns, "
          f"{round(cycles)} cycles = {round(cycles) // SLOT_CYCLES} block slots", flush=True)
    cut_start = time.monotonic()
    window = args.work / f"{run}_window.vcd"
    changes = cut_vcd(dump, window, start, end)
    dump.unlink()
    print(f"  {run}: cut the dump to the window in {time.monotonic() - cut_start:.0f} s, {changes} changes",
          flush=True)
    return window, seconds


def power(run, window, args, environment):
    report = args.reports / f"power_{run}.rpt"
    if report.exists():
        report.unlink()
    log = args.work / f"power_{run}.log"
    env = dict(environment, POWER_VCD=str(window), POWER_REPORT=str(report))
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run([args.openroad, "-exit", "-no_splash", "-no_init", str(args.power_tcl)],
                                stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=3600)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "REPORT " not in text:
        raise NetlistError(f"power analysis of the {run} run failed, log {log}")
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        raise NetlistError(f"no activity annotation in {log}")
    pins = int(annotated.group(1)) + int(missing.group(1))
    if int(missing.group(1)) > 0.005 * pins:
        raise NetlistError(f"{missing.group(1)} of {pins} pins have no activity from the {run} dump")
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M).group(1)
    return report, time.monotonic() - start, parasitics, f"{annotated.group(1)} of {pins} pins"


def read_report(report):
    if not report.is_file():
        raise NetlistError(f"no power report {report}")
    rows = {}
    for line in report.read_text().splitlines():
        match = ROW.match(line.strip())
        if match:
            rows[match.group(1)] = [float(value) for value in match.groups()[1:]]
    for group in ("Total", "Macro", "Pad"):
        if group not in rows:
            raise NetlistError(f"{report} has no {group} row")
    return rows


def main():
    global PERIOD_PS, SLOT_CYCLES
    parser = argparse.ArgumentParser(description="Standard-cell power of the testbench's idle, partial and workload runs.")
    parser.add_argument("--netlist", type=Path, required=True, help="Verilog netlist to simulate")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF for the power analysis")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="routed parasitics, used where the file exists")
    parser.add_argument("--platform", type=Path, required=True, help="ASAP7 platform folder of the flow")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--bench-top", default="lopperon_spu_tb", help="the testbench's top module")
    parser.add_argument("--scope", help="the macro's instance in the dumps (default: BENCH_TOP/dut)")
    parser.add_argument("--lanes", type=int, default=16, help="interpolation lanes, which set the block slot")
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--reuse-reports", action="store_true", help="check the reports already written")
    parser.add_argument("--period-ps", type=int, default=PERIOD_PS, help="core clock period of the runs")
    args = parser.parse_args()
    PERIOD_PS = args.period_ps
    SLOT_CYCLES = SAMPLES_PER_SLOT // args.lanes
    scope = args.scope or f"{args.bench_top}/dut"
    args.power_tcl = Path(__file__).resolve().parent / "power_report.tcl"
    args.work.mkdir(parents=True, exist_ok=True)
    args.reports.mkdir(parents=True, exist_ok=True)
    repository = Path(__file__).resolve().parents[1]
    runs = list(WINDOWS)
    start = time.monotonic()

    try:
        if not args.reuse_reports:
            for path in (args.netlist, args.layout, args.sdc, args.testbench, args.sram_model):
                if not path.is_file():
                    raise NetlistError(f"no file {path}")
            libraries = []
            for vt in ("RVT", "LVT", "SLVT"):
                found = sorted((args.platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"))
                if len(found) != 5:
                    raise NetlistError(f"found {len(found)} typical {vt} libraries, not 5")
                libraries += found
            libraries.append(args.platform / "lib" / "NLDM" / f"{args.sram}.lib")
            lefs = [args.platform / "lef" / "asap7_tech_1x_201209.lef",
                    *(args.platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
                    args.platform / "lef" / f"{args.sram}.lef"]
            for path in [*libraries, *lefs]:
                if not path.is_file():
                    raise NetlistError(f"no file {path}")

            # Constraints for the typical corner
            # The flow writes the slow library's name into the driving cells,
            # so a copy names the typical library instead.
            sdc = args.work / "typical.sdc"
            sdc.write_text(args.sdc.read_text().replace("_SS_nldm_", "_TT_nldm_"))
            spef = args.spef if args.spef and args.spef.is_file() else None
            environment = dict(os.environ, POWER_LEFS=" ".join(map(str, lefs)),
                               POWER_LIBS=" ".join(map(str, libraries)), POWER_DEF=str(args.layout),
                               POWER_SDC=str(sdc), POWER_SPEF=str(spef or ""), POWER_SCOPE=scope,
                               POWER_RC=str(args.platform / "setRC.tcl"))

            # Simulate the three runs
            print(f"power: reading {args.netlist}", flush=True)
            netlist = Netlist(args.netlist)
            listing = gate_sim.file_list(args.work, netlist, args.netlist, args.platform / "verilog" / "stdcell",
                                         args.sram_model, [args.testbench])
            print("power: simulating the testbench on the netlist, typical Liberty for the analysis", flush=True)
            windows = {run: simulate(run, args, listing, repository)[0] for run in runs}

            # Analyse the windows side by side
            print("power: analysing the three windows", flush=True)
            with ThreadPoolExecutor(max_workers=3) as pool:
                jobs = {run: pool.submit(power, run, windows[run], args, environment) for run in runs}
                for run in runs:
                    report, seconds, parasitics, annotation = jobs[run].result()
                    print(f"  {run}: {report} in {seconds:.0f} s, activity on {annotation}, parasitics {parasitics}")
            for window in windows.values():
                window.unlink()

        results = {run: read_report(args.reports / f"power_{run}.rpt") for run in runs}
    except (NetlistError, subprocess.TimeoutExpired) as error:
        fail(f"power: {error}")

    # Compare with full load
    cells = {run: rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3] for run, rows in results.items()}
    if cells["workload"] <= 0:
        fail("power: no standard-cell power at full load")
    print(f"  {'run':10}  {'total mW':>9}  {'macros mW':>9}  {'cells mW':>9}  {'of full':>8}")
    for run in runs:
        rows = results[run]
        print(f"  {run:10}  {1e3 * rows['Total'][3]:>9.3f}  {1e3 * rows['Macro'][3]:>9.3f}  "
              f"{1e3 * cells[run]:>9.3f}  {100.0 * cells[run] / cells['workload']:>7.1f}%")
    misses = []
    for run, limit in LIMITS.items():
        share = 100.0 * cells[run] / cells["workload"]
        print(f"power: {run} standard-cell power is {share:.1f}% of full load (at most {limit:g}%)")
        if share > limit:
            misses.append(f"{run} at {share:.1f}% of full load is over {limit:g}%")
    print(f"power: done in {time.monotonic() - start:.0f} s")
    if misses:
        fail(f"power: {', '.join(misses)}")
    print("PASS: power")


if __name__ == "__main__":
    main()
