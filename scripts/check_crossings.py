# Ring crossing runs with the bound checker

import argparse
import sys
import time
from pathlib import Path

import gate_sim
from netlist import NetlistError, kit_models


def fail(text):
    print(f"FAIL: {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the ring crossing cases with the checker bound to the crossings.")
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the RTL to check")
    parser.add_argument("--bench", type=Path, nargs="+", required=True, help="testbench files, the checker included")
    parser.add_argument("--models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", type=Path, required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--bench-top", default="lopperon_spu_tb", help="the testbench's top module")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # List the files
    try:
        sources = sorted(args.rtl.glob("*.v"))
        if not sources:
            raise NetlistError(f"no RTL in {args.rtl}")
        files = [*args.bench, args.sram_model, *sources, *kit_models(args.models)]
        for path in files:
            if not Path(path).is_file():
                raise NetlistError(f"no file {path}")
        listing = args.work / "files.f"
        listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    except NetlistError as error:
        fail(f"crossings: {error}")
    print(f"crossings: {len(sources)} RTL files from {args.rtl}, bench {' '.join(str(path) for path in args.bench)}",
          flush=True)

    # Run each case from the repository root, which holds the test cases
    failed = []
    for test in args.tests:
        name = test.replace("=", "_").replace(" ", "_")
        try:
            lines, seconds = gate_sim.run(args.work, listing, args.bench_top, [f"+test={test}"],
                                          f"{name}.log", cwd=Path.cwd())
            passed = gate_sim.bench_passed(lines)
        except NetlistError as error:
            print(f"  {test}: {error}", flush=True)
            failed.append(test)
            continue
        misses = [line.strip() for line in lines if line.lstrip().startswith("MISS")]
        for line in misses[:4]:
            print(f"    {line}")
        print(f"  {test}: {'BENCH PASS' if passed else 'no BENCH PASS'}, {len(misses)} misses, {seconds:.0f} s",
              flush=True)
        if not passed or misses:
            failed.append(test)

    print(f"crossings: {len(args.tests) - len(failed)} of {len(args.tests)} runs passed "
          f"({time.monotonic() - start:.0f} s)")
    if failed:
        fail(f"crossings: {', '.join(failed)}")
    print("PASS: crossings")


if __name__ == "__main__":
    main()
