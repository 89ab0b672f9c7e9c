#!/usr/bin/env python3
"""Hold buffers by check, mode and port group"""
import argparse
import collections
import csv
import re
import sys

GROUPS = ("axi_", "fetch_", "comp_", "ahb_", "scan_", "div_", "hrst_n", "rst_n")


def read_paths(path):
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_buffers: {path} has no rows")
    return {row["buffer"]: row for row in rows}


def group(point):
    kind, name = point.split(" ", 1)
    if kind != "port":
        return None
    for prefix in GROUPS:
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return "other"


def classify(row):
    start, end = group(row["start"]), group(row["end"])
    if start and end:
        return "port to port", start
    if start:
        return "input to register", start
    if end:
        return "register to output", end
    target = row["end"].split(" ", 1)[1].rsplit("/", 1)[-1]
    return ("register to scan input" if target == "SI" else "register to register"), "-"


def read_areas(lef_files):
    areas = {}
    for path in lef_files:
        name = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    areas[name] = float(found.group(1)) * float(found.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--added", required=True, help="buffer and master, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    added = {}
    with open(args.added) as text:
        for line in text:
            if line.strip():
                name, master = line.split()
                added[name] = master
    areas = read_areas(args.lef)
    func, shift = read_paths(args.func), read_paths(args.shift)
    missing = sorted(set(added) - set(func) - set(shift))
    if missing:
        sys.exit(f"hold_buffers: {len(missing)} buffers have no row, {missing[0]} first")

    counts = collections.Counter()
    area = collections.Counter()
    unknown = [master for master in added.values() if master not in areas]
    if unknown:
        sys.exit(f"hold_buffers: no size for {unknown[0]}")
    for name, master in sorted(added.items()):
        rows = [row for row in (func.get(name), shift.get(name)) if row and row["slack_ps"] != "-"]
        if not rows:
            key = ("none", "on no timed hold path", "-", "-")
        else:
            row = min(rows, key=lambda item: float(item["slack_ps"]))
            check, port_group = classify(row)
            key = (row["mode"].replace("rfc_", ""), check, port_group, row["end_clock"])
        counts[key] += 1
        area[key] += areas[master]

    print(f"hold_buffers: {len(added)} buffers, {sum(areas[m] for m in added.values()):.2f} um2")
    print(f"{'mode':6} {'check':24} {'group':6} {'clock':9} {'buffers':>7} {'area um2':>9}")
    for key, number in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{key[0]:6} {key[1]:24} {key[2]:6} {key[3]:9} {number:7d} {area[key]:9.2f}")


if __name__ == "__main__":
    main()
