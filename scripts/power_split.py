#!/usr/bin/env python3
"""Power split by group"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

CLOCK_NAMES = re.compile(r"^(clkbuf_|clock_|clk_buffer|hclk_buffer|scan_clock_|u_clk\.u_test_mux|u_clk\.u_gate_|u_hclk_mux)")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAP|DECAP)")
MACRO_CELLS = re.compile(r"^fake")
ENABLE_PINS = ("ce_in", "wen_in", "ren_in")


def register_group(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_split: {path} has an unknown header: {header}")
        total_column = header.index("total_w")
        internal_column = header.index("internal_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_split: {path} line {number} has {len(fields)} fields")
            rows.append((fields[0], fields[1], float(fields[internal_column]), float(fields[total_column])))
    if not rows:
        sys.exit(f"power_split: {path} has no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_split: {path} holds no activity")
    return activity


def classify(name, cell):
    if PHYSICAL_CELLS.match(cell):
        return "physical"
    if MACRO_CELLS.match(cell):
        return "macros"
    if CLOCK_NAMES.match(name) or cell.startswith("ICG"):
        return "clock network"
    if REGISTER_CELLS.match(cell):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power_split: {args.report} has no power_mw")
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        sys.exit(f"power_split: {args.limits} gives no macro_mw")

    # Sum each group
    groups = defaultdict(float)
    registers = defaultdict(lambda: [0, 0.0, 0])
    units = defaultdict(float)
    macros = []
    for name, cell, internal, total in rows:
        kind = classify(name, cell)
        groups[kind] += total
        if kind != "physical":
            units[unit_of(name)] += total
        if kind == "registers":
            entry = registers[register_group(name)]
            entry[0] += 1
            entry[1] += total
            if "DFFE" in name or "SDFFCE" in name:
                entry[2] += 1
        elif kind == "macros":
            added = macro_mw.get(cell)
            if added is None:
                sys.exit(f"power_split: no macro_mw for {cell}")
            duty = [activity[f"{name}.{pin}"][1] for pin in ENABLE_PINS if f"{name}.{pin}" in activity]
            if not duty:
                sys.exit(f"power_split: no enable activity for {name}")
            macros.append((name, cell, internal, total, added / 1000.0, duty))
    added_total = sum(entry[4] for entry in macros)
    groups["macros"] += added_total
    units_total = sum(units.values())

    # Print the split
    total = sum(groups.values())
    print(f"power_split: {len(rows)} instances, {total * 1000:.2f} mW with {added_total * 1000:.1f} mW added for "
          f"{len(macros)} macros; the sign-off figure is {figures['power_mw']:.2f} mW")
    print()
    print(f"{'Group':<16} {'Power':>10} {'Share':>7}   sign-off figure")
    own = {"clock network": "clock_power_mw", "registers": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    for kind in ("clock network", "registers", "combinational", "macros"):
        reference = figures.get(own[kind])
        reference_text = f"{own[kind]} {reference:.2f}" if reference is not None else "none"
        print(f"{kind:<16} {groups[kind] * 1000:8.2f} mW {100 * groups[kind] / total:6.1f}%   {reference_text}")

    print()
    print("Units (cells and macros without the added macro power):")
    for unit, value in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:<12} {value * 1000:8.2f} mW {100 * value / units_total:6.1f}%")

    print()
    print(f"Register groups, top {args.top} of {len(registers)} by power:")
    print(f"  {'Group':<44} {'Bits':>6} {'Enabled':>8} {'Power':>10}")
    for group, (bits, value, enabled) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.top]:
        print(f"  {group:<44} {bits:6d} {enabled:8d} {value * 1000:7.3f} mW")
    enabled_bits = sum(entry[2] for entry in registers.values())
    enabled_power = sum(entry[1] * entry[2] / entry[0] for entry in registers.values() if entry[0] >= 8)
    print(f"  registers that load under an enable: {enabled_bits} bits; those in groups of 8 bits or more draw "
          f"{enabled_power * 1000:.2f} mW")

    print()
    print("Macros by power: view internal power, enable duty, and internal power times one less the duty, which is")
    print("the power on edges without an access while the macro clock runs free:")
    print(f"  {'Macro':<44} {'Cell':<20} {'Internal':>10} {'Total':>10} {'Duty':>6} {'Idle edges':>11}")
    idle_total = 0.0
    for name, cell, internal, value, added, duty in sorted(macros, key=lambda item: -item[3]):
        clock_duty = max(duty) if cell.startswith("fakeram") else sum(duty) / len(duty)
        idle = internal * (1.0 - clock_duty)
        idle_total += idle
        print(f"  {name:<44} {cell:<20} {internal * 1000:7.3f} mW {value * 1000:7.3f} mW {clock_duty:6.3f} "
              f"{idle * 1000:8.3f} mW")
    print(f"  internal power times one less the duty, all macros: {idle_total * 1000:.2f} mW")


if __name__ == "__main__":
    main()
