#!/usr/bin/env python3
"""Equivalence report counts"""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="print the compare points of one eqcheck job and judge them")
parser.add_argument("report", help="report_json of the job")
parser.add_argument("--job", required=True)
parser.add_argument("--status", type=int, required=True, help="exit code of eqcheck")
parser.add_argument("--open-list", help="jobs that may end undecided, one a line with its reason")
parser.add_argument("--expect-difference", action="store_true", help="pass only on a difference that eqcheck shows")
arguments = parser.parse_args()


def fail(message):
    print(f"eqcheck: {arguments.job}: {message}")
    sys.exit(1)


# Read the report
try:
    report = json.load(open(arguments.report))
    verdict = report["verdict"]
    exit_code = report["exit_code"]
    end = report["end"]
    claim = report["claim"]
    comparison = report["comparison"]
    points = comparison["compare_points_comparable"]
    compared = comparison["compare_points_compared"]
    differences = comparison["differences_found"]
    designs = {design["role"]: design["compare_points"] for design in report["designs"]}
    left_out = max(points_of["one_sided"] + points_of["agreed_open"] + sum(points_of["skipped"].values())
                   for points_of in designs.values())
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {arguments.report} ({error.__class__.__name__}: {error})")
if set(designs) != {"golden", "candidate"}:
    fail(f"{arguments.report} holds the designs {sorted(designs)}")
if exit_code != arguments.status:
    fail(f"eqcheck exited {arguments.status}, and its report says {exit_code}")

# Count the points
# eqcheck has no verdict that rests on simulation: a point is proved only when the whole job passes with a
# certificate that its checker accepted, and every other point counts as undecided.
certified = "checker accepted the certificate" in claim
passed = exit_code == 0 and verdict == "EQUIVALENT" and end == "pass"
proved = compared if passed and certified else 0
undecided = points - proved - differences
simulated = 0
print(f"eqcheck: {arguments.job}: {verdict} (exit {exit_code}), {points} compare points: {proved} proved, "
      f"{differences} differ, {undecided} undecided, {simulated} by simulation alone, {left_out} left out")
if passed and not certified:
    print(f"eqcheck: {arguments.job}: the pass has no checked certificate: {claim}")
for line in report.get("why", "").splitlines():
    print(f"eqcheck: {arguments.job}: {line}")

# Judge a broken netlist
if arguments.expect_difference:
    if exit_code == 1 and verdict == "NOT-EQUIVALENT" and differences > 0:
        print(f"eqcheck: {arguments.job}: the broken netlist fails with {differences} difference(s), as it must")
        sys.exit(0)
    fail("the broken netlist was not shown to differ")

# Judge the job
listed = {}
if arguments.open_list:
    try:
        lines = open(arguments.open_list).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.open_list} ({error})")
    for line in lines:
        if line.strip() and not line.startswith("#"):
            job, _, reason = line.strip().partition(" ")
            if not reason.strip():
                fail(f"{arguments.open_list} lists {job} without a reason")
            listed[job] = reason.strip()
if exit_code == 1 or differences > 0:
    fail("the netlists differ")
if exit_code not in (0, 2):
    fail("eqcheck refused the job or could not run")
if points == 0:
    fail("the job compared no points")
if exit_code == 2 and arguments.job not in listed:
    fail("eqcheck gave no answer (exit 2), and the job is not listed")
if undecided or left_out:
    if arguments.job not in listed:
        fail(f"{undecided + left_out} compare points are not proved, and the job is not listed")
    print(f"eqcheck: {arguments.job}: listed as open: {listed[arguments.job]}")
