#!/usr/bin/env python3
# Respin A1 design description

import json
import sys

A1_RUNS = ["+test=a1_margin +seed=29", "+test=a1_flag +seed=31"]


def moved(path, source):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def main():
    if len(sys.argv) != 4:
        print("usage: a1_design.py DESIGN_JSON SOURCE_FOLDER OUT_JSON")
        return 2
    design_path, source, out_path = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)

    # Point the RTL, bench and model at the patched copy
    design["files"] = [moved(path, source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], source)

    # Add A1's own runs
    for run in A1_RUNS:
        if run in design["bench"]["plusargs"]:
            print(f"a1_design: {design_path} already has the run {run}")
            return 1
        design["bench"]["plusargs"].append(run)

    with open(out_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"a1_design: {out_path} with {len(design['bench']['plusargs'])} bench runs, sources in {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
