#!/usr/bin/env python3
"""Point a copy of design.json at the patched sources."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the frozen design")
    parser.add_argument("source", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--bench-plusargs", default="", help="file of plusargs to add to the bench, one a line")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Move every RTL and bench path into the copy
    prefix = args.source.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench["inc"]]

    # Add the patched bench's runs
    if args.bench_plusargs:
        with open(args.bench_plusargs) as handle:
            added = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        for plusarg in added:
            if plusarg in bench["plusargs"]:
                print(f"eco_design: {plusarg} is already a run of the bench", file=sys.stderr)
                return 1
            bench["plusargs"].append(plusarg)
        print(f"eco_design: {len(added)} bench runs added")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} RTL and {len(bench['files'])} bench files under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
