#!/usr/bin/env python3
# A1 runs on A0's RTL

import json
import sys

A1_RUNS = ("run/test=a1_margin,seed=29", "run/test=a1_flag,seed=31")


def main():
    if len(sys.argv) != 2:
        print("usage: expect_runs.py REPORT_JSON")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        items = {item["name"]: item for item in report["checks"]["bench"]["items"]}
    except (OSError, KeyError, ValueError) as error:
        print(f"expect_runs: FAIL: no bench result in {sys.argv[1]} ({error})")
        return 1

    # Each A1 run must be there and fail
    status = 0
    for name in A1_RUNS:
        if name not in items:
            print(f"expect_runs: FAIL: {name} did not run")
            status = 1
        elif items[name]["status"] != "fail":
            print(f"expect_runs: FAIL: {name} gave {items[name]['status']} on A0's RTL")
            status = 1
        else:
            print(f"expect_runs: {name} fails on A0's RTL: {items[name]['text']}")
    return status


if __name__ == "__main__":
    sys.exit(main())
