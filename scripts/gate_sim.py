# Gate-level simulation runs

import os
import re
import shlex
import subprocess
import time
from pathlib import Path

from netlist import KIT_CELL, NetlistError, base_cell, kit_models, read_cell_pins


def command_template(name):
    template = os.environ.get(name)
    if not template:
        raise NetlistError(f"{name} is not set; run the check through make, which takes it from tools/sim.mk")
    return template


def write_wrappers(netlist, model_dir, path):
    """Write LVT and SLVT cells as wrappers of their RVT models, the only Verilog models of the platform."""
    models = read_cell_pins(kit_models(model_dir))
    masters = sorted({master for master, _ in netlist.instances.values()})
    lines = []
    for master in masters:
        match = KIT_CELL.match(master)
        if not match or match.group(2) not in ("L", "SL"):
            continue
        base = base_cell(master)
        pins = models.get(base)
        if pins is None:
            raise NetlistError(f"no RVT model for {master}")
        ports = [pin for pin in pins if "[" not in pin]
        lines.append(f"module {master} ({', '.join(ports)});")
        lines.extend(f"  {pins[pin]} {pin};" for pin in ports)
        connections = ", ".join(f".{pin}({pin})" for pin in ports)
        lines.append(f"  {base} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return path


def file_list(work, netlist, netlist_path, model_dir, sram_model, extra):
    wrappers = write_wrappers(netlist, model_dir, work / "vt_wrappers.v")
    files = [*extra, sram_model, netlist_path, wrappers, *kit_models(model_dir)]
    for path in files:
        if not Path(path).is_file():
            raise NetlistError(f"no file {path}")
    listing = work / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    return listing


def run(work, listing, top, arguments, log_name, dump=None, cwd=None, timeout=1800):
    """Run one simulation; returns its log lines and the seconds it took."""
    command = command_template("GATE_SIM").format(files=listing, top=top, args=" ".join(arguments))
    if dump:
        command += " " + command_template("GATE_SIM_DUMP").format(dump=dump)
    log = work / log_name
    print(f"  simulating {top} {' '.join(arguments)} (log {log})", flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"simulation of {top} {' '.join(arguments)} ran over {timeout} s")
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode != 0:
        tail = "\n    ".join(lines[-8:])
        raise NetlistError(f"simulation of {top} exited with {result.returncode}, log {log}:\n    {tail}")
    return lines, seconds


def bench_passed(lines):
    """The testbench's own verdict, which it prints as its last line."""
    verdicts = [line.strip() for line in lines if re.match(r"\s*BENCH (PASS|FAIL)", line)]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS"
