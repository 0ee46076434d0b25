#!/usr/bin/env python3
# Changed points from eqcheck's report

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="List the points at which two netlists differ")
    parser.add_argument("report", help="eqcheck's report.json")
    parser.add_argument("status", type=int, help="eqcheck's exit status")
    parser.add_argument("out", help="point list to write")
    args = parser.parse_args()

    # Only a refuted equivalence has points to patch
    if args.status == 0:
        sys.exit("eco points: the netlists are equivalent, so there is nothing to patch")
    if args.status != 1:
        sys.exit(f"eco points: eqcheck ended with {args.status}, which is no answer")
    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"eco points: verdict {report.get('verdict')} where NOT-EQUIVALENT was expected")

    # Read the diagnosis
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis:
        sys.exit("eco points: the report has no diagnosis of the failing points")
    failing = diagnosis["failing"]
    if diagnosis.get("undecided", 0):
        sys.exit(f"eco points: {diagnosis['undecided']} points are undecided")
    if diagnosis.get("failing_found", len(failing)) != len(failing):
        sys.exit(f"eco points: {diagnosis['failing_found']} points fail but {len(failing)} are listed")

    # Write one point a line, by its name in the patched netlist
    lines = []
    for point in sorted(failing, key=lambda point: point["candidate"]):
        name, _, kind = point["candidate"].rpartition(":")
        if not name:
            name, kind = point["candidate"], "port"
        lines.append(f"{name} {kind}")
        print(f"eco points: {point['golden']} -> {point['candidate']}")
    with open(args.out, "w") as handle:
        handle.write("# Points at which the patched netlist differs from the release's, from eqcheck\n")
        handle.write("".join(f"{line}\n" for line in lines))
    print(f"eco points: {len(lines)} points written to {args.out}")


if __name__ == "__main__":
    main()
