#!/usr/bin/env python3
"""Passes when a sign-off bench report fails exactly the named runs."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--runs", required=True, nargs="+", help="runs that must fail, as the report names them")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = report["checks"]["bench"]["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL no bench results in {args.report}: {error}")
        return 1
    runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
    failed = sorted(name for name, item in runs.items() if item["status"] != "pass")
    expected = sorted(f"run/{name}" for name in args.runs)
    for name in expected:
        if name not in runs:
            print(f"FAIL {name} is not in the report")
            return 1
    for name in sorted(runs):
        print(f"{runs[name]['status']:5} {name}  {runs[name]['text'][:160]}")
    if failed != expected:
        print(f"FAIL the runs that failed are {failed or 'none'}, expected {expected}")
        return 1
    print(f"PASS exactly {len(expected)} runs failed, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
