#!/usr/bin/env python3
# Expected misses of a testbench run on an older RTL

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Pass when the sign-off's bench failed on exactly the runs named")
    parser.add_argument("report", help="report.json of a sign-off run with the bench group")
    parser.add_argument("--runs", nargs="+", required=True, metavar="RUN",
                        help="bench items that must fail, as the report names them (run/test=...)")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            checks = json.load(handle)["checks"]
        items = checks["bench"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: expected misses: cannot read the bench items of {arguments.report}: {error}")
        return 1

    # Compare the failing items with the list
    failed = sorted(item["name"] for item in items if item["status"] != "pass")
    runs = sorted(item["name"] for item in items if item["name"].startswith("run/"))
    print(f"expected misses: {len(failed)} of {len(items)} bench items failed: {' '.join(failed)}")
    unexpected = sorted(set(failed) - set(arguments.runs))
    missing = sorted(set(arguments.runs) - set(failed))
    unknown = sorted(set(arguments.runs) - set(runs))
    if unknown or unexpected or missing:
        print(f"FAIL: expected misses: not a run {unknown}, failed but not expected {unexpected}, "
              f"expected but passed {missing}")
        return 1
    print(f"expected misses: PASS, the bench fails on the {len(arguments.runs)} runs expected and on no other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
