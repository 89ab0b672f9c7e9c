#!/usr/bin/env python3
"""Timing views against the port sheet"""

import argparse
import csv
import statistics
import sys
import tomllib


def read_csv(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"readback_compare: {path} holds no rows")
    return rows


def uncertainties(path):
    with open(path, "rb") as file:
        clocks = tomllib.load(file).get("timing", {}).get("clock", [])
    found = {clock["name"]: [1000.0 * value for value in clock["uncertainty_ns"]] for clock in clocks}
    if not found:
        sys.exit(f"readback_compare: {path} gives no clock uncertainty")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare slack through the timing views with the port sheet")
    parser.add_argument("--sheet", nargs="+", required=True, help="per-corner tables of scripts/port_sheet.tcl")
    parser.add_argument("--readback", nargs="+", required=True, help="tables of scripts/readback_timing.tcl")
    parser.add_argument("--limits", required=True, help="limits with the clock uncertainties")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--out", required=True, help="the comparison, one row a pin")
    args = parser.parse_args()

    margin = uncertainties(args.limits)
    sheet = {}
    for path in args.sheet:
        for row in read_csv(path):
            if row["mode"] == "func":
                sheet[(row["corner"], row["port"])] = row

    # Compare each pin at each corner
    # The view is timed without clock uncertainty, so the sheet's slack into the block is raised by it.
    rows = []
    worst = {}
    spread = {}
    faults = []
    for path in args.readback:
        found = read_csv(path)
        print(f"readback_compare: {len(found)} pins from {path}")
        for row in found:
            key = (row["corner"], row["port"])
            if key not in sheet:
                faults.append(f"{row['port']} at the {row['corner']} corner is not in the sheet")
                continue
            reference = sheet[key]
            hold_margin, setup_margin = margin[reference["clock"]]
            for check, margin_ps in (("setup", setup_margin), ("hold", hold_margin)):
                expected = float(reference[f"{check}_ps"])
                if row["direction"] == "input":
                    expected += margin_ps
                measured = float(row[f"{check}_ps"])
                difference = measured - expected
                rows.append([row["corner"], row["port"], row["direction"], reference["clock"], check,
                             f"{expected:.1f}", f"{measured:.1f}", f"{difference:.1f}"])
                group = (row["corner"], row["direction"], check)
                spread.setdefault(group, []).append(difference)
                if group not in worst or abs(difference) > abs(worst[group][1]):
                    worst[group] = (row["port"], difference)
                if abs(difference) > args.tolerance:
                    faults.append(f"{row['port']} {check} at the {row['corner']} corner: view {measured:.1f} ps,"
                                  f" sheet {expected:.1f} ps, {difference:+.1f} ps")

    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["corner", "port", "direction", "clock", "check", "sheet_ps", "view_ps", "difference_ps"])
        writer.writerows(rows)

    for (corner, direction, check), (port, difference) in sorted(worst.items()):
        values = spread[(corner, direction, check)]
        outside = sum(abs(value) > args.tolerance for value in values)
        print(f"readback_compare: {corner:<4} {direction:<6} {check:<5} median {statistics.median(values):+6.1f} ps,"
              f" largest {difference:+7.1f} ps ({port}), {outside} of {len(values)} outside")
    if faults:
        for fault in faults[:20]:
            print(f"readback_compare: {fault}")
        print(f"readback_compare: {len(faults)} checks differ from the sheet by more than {args.tolerance:.0f} ps")
        sys.exit(1)
    print(f"readback_compare: {len(rows)} checks within {args.tolerance:.0f} ps of the sheet")


if __name__ == "__main__":
    main()
