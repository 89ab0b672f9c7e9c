#!/usr/bin/env python3
"""Compare the port timing of two layouts, bit by bit, from the port sheets' CSV files."""

import argparse
import csv
import re
import sys

COLUMNS = ["setup_ss_ps", "hold_ss_ps", "setup_ff_ps", "hold_ff_ps"]


def read_sheet(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows[(row["mode"], row["port"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="port sheet CSV of the earlier layout (port_sheet_GRADE.csv)")
    parser.add_argument("after", help="port sheet CSV of the later layout, at the same grade")
    args = parser.parse_args()

    before = read_sheet(args.before)
    after = read_sheet(args.after)
    if not before or set(before) != set(after):
        print("port_sheet_diff: the sheets are empty or list different port bits")
        return 1

    # Keep the largest change of each port and column, with the worst slack after
    ports = {}
    for key in sorted(before):
        mode, bit = key
        port = re.sub(r"\[\d+\]$", "", bit)
        for column in COLUMNS:
            old, new = before[key][column], after[key][column]
            if old == "-" or new == "-":
                continue
            change = float(new) - float(old)
            entry = ports.setdefault((mode, port, column), [0.0, None])
            if abs(change) >= abs(entry[0]):
                entry[0] = change
            entry[1] = float(new) if entry[1] is None else min(entry[1], float(new))
    print(f"{'mode':6} {'port':18} {'slack':12} {'largest change':>15} {'worst after':>12}")
    for (mode, port, column), (change, worst) in sorted(ports.items()):
        print(f"{mode:6} {port:18} {column:12} {change:+15.1f} {worst:12.1f}")
    largest = max(abs(change) for change, worst in ports.values())
    print(f"port_sheet_diff: {len(before)} port bits, largest change {largest:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
