#!/usr/bin/env python3
"""Design description of a speed grade

Writes the design description of a speed grade from design.json: everything is copied, and only the root clock's
period and target change to the grade's. The 1.25 GHz grade (designs/rfc_1250.json) is generated so and committed.
With --check, compares the committed copy with what would be written and fails if they differ.
"""
import argparse
import json
import sys

GRADES = {"1250": 0.8}


def derive(base, grade):
    derived = json.loads(json.dumps(base))
    clocks = [clock for clock in derived["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: design.json has no single clk entry")
    clocks[0]["period_ns"] = GRADES[grade]
    clocks[0]["target_ns"] = GRADES[grade]
    return json.dumps(derived, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--grade", choices=sorted(GRADES), default="1250")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.base) as text:
        wanted = derive(json.load(text), args.grade)
    if args.check:
        try:
            with open(args.out) as text:
                found = text.read()
        except OSError as error:
            sys.exit(f"grade_design: {args.out} cannot be read: {error}")
        if found != wanted:
            sys.exit(f"grade_design: {args.out} differs from what {args.base} gives for grade {args.grade}")
        print(f"grade_design: {args.out} matches {args.base} at grade {args.grade}")
        return
    with open(args.out, "w") as text:
        text.write(wanted)
    print(f"grade_design: wrote {args.out}")


if __name__ == "__main__":
    main()
