#!/usr/bin/env python3
"""Power split by group and clock tree stage"""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

CLOCK_NAMES = re.compile(r"^(clkbuf_|clock_|clk_buffer|hclk_buffer|scan_clock_|u_clk\.u_test_mux|u_clk\.u_gate_|u_hclk_mux)")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAP|DECAP)")
MACRO_CELLS = re.compile(r"^fake")
ENABLE_PINS = ("ce_in", "wen_in", "ren_in")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TREE_CLOCKS = ("clk", "div2", "div4")
STAGES = ("root gates and test mux", "trunk roots and branches", "taps", "tap pads", "stems", "branches",
          "leaf buffers", "leaf pads", "register gate copies", "macro gates", "HCLK tree", "scan clock buffer")
ROOT_NAMES = re.compile(r"^(clk_buffer|u_clk\.u_test_mux\.|u_clk\.u_gate_)")
TREE_NAMES = re.compile(r"^clock_(trunk|stem|branch|leaf)_([a-z0-9]+)_(\d+)_(\d+)(_eco\d+)?$")
PAD_NAMES = re.compile(r"^clock_pad_\d+$")
MACRO_BUFFER_NAMES = re.compile(r"^clock_macro_\d+$")
HCLK_NAMES = re.compile(r"^(hclk_buffer|u_hclk_mux\.|clkbuf_)")
SCAN_NAMES = re.compile(r"^scan_clock_")
DRIVER_PINS = {"ICG": ("CLK", "GCLK"), "BUF": ("A", "Y")}


def register_group(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"power_split: {path} has an unknown header: {header}")
        columns = [header.index(name) for name in POWER_COLUMNS if name in header]
        if len(columns) != len(POWER_COLUMNS):
            sys.exit(f"power_split: {path} lacks one of {', '.join(POWER_COLUMNS)}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_split: {path} line {number} has {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(fields[column]) for column in columns)
            except ValueError:
                sys.exit(f"power_split: {path} line {number} has a field that is not a number")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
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


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def read_connections(tokens, start, connections, where):
    index = start
    while index < len(tokens):
        if tokens[index] in ("+", ";"):
            return False
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            sys.exit(f"power_split: {where} has a net connection that cannot be read")
        connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
        index += 4
    return True


def read_def(path):
    masters = {}
    nets = {}
    section = None
    collecting = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
            elif stripped.startswith("END "):
                section = None
                collecting = False
            elif section == "COMPONENTS":
                if stripped.startswith("- "):
                    tokens = stripped.split()
                    if len(tokens) < 3:
                        sys.exit(f"power_split: {path} line {number} has a component that cannot be read")
                    masters[unescape(tokens[1])] = tokens[2]
                elif not stripped.startswith("+"):
                    sys.exit(f"power_split: {path} line {number} cannot be read: {stripped[:80]}")
            elif stripped.startswith("- "):
                tokens = stripped.split()
                connections = nets.setdefault(unescape(tokens[1]), [])
                collecting = read_connections(tokens, 2, connections, f"{path} line {number}")
            elif collecting and stripped.startswith("("):
                collecting = read_connections(stripped.split(), 0, connections, f"{path} line {number}")
    if not masters or not nets:
        sys.exit(f"power_split: {path} has no COMPONENTS or no NETS section")
    return masters, nets


def name_stage(name, cell):
    if ROOT_NAMES.match(name):
        return "root gates and test mux"
    if cell.startswith("ICG"):
        return "gate"
    match = TREE_NAMES.match(name)
    if match:
        kind, clock, level, copied = match.group(1), match.group(2), int(match.group(3)), match.group(5)
        if clock not in TREE_CLOCKS:
            sys.exit(f"power_split: {name} names the clock {clock}, which is none of {', '.join(TREE_CLOCKS)}")
        if copied and kind != "leaf":
            sys.exit(f"power_split: {name} is an ECO copy of a {kind} buffer, where only leaf drivers are copied")
        if kind == "trunk" and level > 2:
            sys.exit(f"power_split: {name} stands on trunk level {level}, below the taps")
        if kind == "trunk":
            return "taps" if level == 2 else "trunk roots and branches"
        return {"stem": "stems", "branch": "branches", "leaf": "leaf buffers"}[kind]
    if PAD_NAMES.match(name):
        return "pad"
    if MACRO_BUFFER_NAMES.match(name):
        return "macro gates"
    if HCLK_NAMES.match(name):
        return "HCLK tree"
    if SCAN_NAMES.match(name):
        return "scan clock buffer"
    sys.exit(f"power_split: {name} ({cell}) is in the clock network but in no tree stage")


def split_clock_tree(rows, def_path):
    cells = {name: cell for name, cell, *_ in rows if classify(name, cell) == "clock network"}
    stages = {name: name_stage(name, cell) for name, cell in cells.items()}

    # Match the clock cells of the power table and the DEF
    masters, nets = read_def(def_path)
    print()
    print(f"power_split: {len(masters)} components and {len(nets)} nets in {def_path}")
    layout_cells = {name: cell for name, cell in masters.items() if classify(name, cell) == "clock network"}
    differences = (("in the power table but not in the DEF", sorted(set(cells) - set(layout_cells))),
                   ("in the DEF but not in the power table", sorted(set(layout_cells) - set(cells))),
                   ("of another cell in the DEF", sorted(name for name in set(cells) & set(layout_cells)
                                                         if cells[name] != layout_cells[name])))
    for label, names in differences:
        if names:
            sys.exit(f"power_split: {len(names)} clock cells are {label}, such as {', '.join(names[:3])}, "
                     f"so the DEF is not the layout of the run")

    # Find the nets on the clock pins
    pin_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in cells:
                pin_nets[(instance, pin)] = net

    def loads(name):
        output = DRIVER_PINS[cells[name][:3]][1]
        net = pin_nets.get((name, output))
        return [] if net is None else [connection for connection in nets[net] if connection != (name, output)]

    def driver(name):
        net = pin_nets.get((name, DRIVER_PINS[cells[name][:3]][0]))
        for instance, pin in nets.get(net, []):
            if instance in cells and DRIVER_PINS.get(cells[instance][:3], ("", ""))[1] == pin:
                return instance
        return None

    # Tell the macro gates from the register gates
    for name, stage in stages.items():
        if stage == "gate":
            to_macro = any(MACRO_CELLS.match(masters.get(instance, "")) for instance, _ in loads(name))
            stages[name] = "macro gates" if to_macro else "register gate copies"

    # Follow each chain of pads to the cells that it drives
    def pad_ends(name, seen):
        if name in seen:
            sys.exit(f"power_split: the pads through {name} form a loop")
        seen.add(name)
        ends = set()
        for instance, _ in loads(name):
            ends |= pad_ends(instance, seen) if stages.get(instance) == "pad" else {instance}
        return ends

    for name in [name for name, stage in stages.items() if stage == "pad"]:
        if cells[name][:3] != "BUF":
            sys.exit(f"power_split: {name} is a {cells[name]}, not a buffer")
        ends = pad_ends(name, set())
        kinds = {stages.get(instance, "no clock cell") for instance in ends}
        if ends and kinds == {"stems"}:
            source = driver(name)
            while source is not None and stages[source] == "pad":
                source = driver(source)
            if source is None or stages[source] != "taps":
                sys.exit(f"power_split: {name} drives stems but is driven from {source or 'no clock cell'}, not a tap")
            stages[name] = "tap pads"
        elif ends and kinds <= {"leaf buffers", "register gate copies"}:
            stages[name] = "leaf pads"
        else:
            sys.exit(f"power_split: {name} reaches neither a stem nor a leaf driver but "
                     f"{', '.join(sorted(ends)[:3]) or 'no cell'} ({', '.join(sorted(kinds)) or 'nothing'})")

    # Count the registers on each leaf driver
    registers = {stage: [] for stage in ("leaf buffers", "register gate copies")}
    for name, stage in stages.items():
        if stage in registers:
            registers[stage].append(sum(1 for instance, _ in loads(name)
                                        if REGISTER_CELLS.match(masters.get(instance, ""))))
    return stages, registers


def print_clock_tree(rows, def_path, figures):
    if figures is not None and "clock_power_mw" not in figures:
        sys.exit("power_split: the report has no clock_power_mw")
    stages, registers = split_clock_tree(rows, def_path)

    # Sum each stage
    totals = {stage: [0, 0.0, 0.0, 0.0, 0.0] for stage in STAGES}
    used = {stage: Counter() for stage in STAGES}
    for name, cell, *power in rows:
        stage = stages.get(name)
        if stage is not None:
            totals[stage] = [totals[stage][0] + 1] + [sum(pair) for pair in zip(totals[stage][1:], power)]
            used[stage][cell] += 1
    sums = [sum(column) for column in zip(*totals.values())]

    # Print the stages
    print()
    print("Clock network by tree stage:")
    print(f"  {'Stage':<26} {'Cells':>6} {'Internal':>11} {'Switching':>11} {'Leakage':>11} {'Total':>11}")
    for stage, (count, *power) in list(totals.items()) + [("all stages", sums)]:
        print(f"  {stage:<26} {count:6d} " + " ".join(f"{value * 1000:8.3f} mW" for value in power))
    if figures is None:
        print("  an estimate of a tree database, with no sign-off figure to compare")
        difference = 0.0
    else:
        difference = sums[4] * 1000 - figures["clock_power_mw"]
        print(f"  sign-off clock_power_mw {figures['clock_power_mw']:.3f} mW, difference {difference:+.4f} mW")

    print()
    print("Cells of each stage:")
    for stage in STAGES:
        cells = sorted(used[stage].items(), key=lambda item: (-item[1], item[0]))
        print(f"  {stage:<26} " + (", ".join(f"{cell} {count}" for cell, count in cells) or "none"))

    print()
    print("Registers on each leaf driver:")
    for stage, counts in registers.items():
        if counts:
            print(f"  {stage:<26} {len(counts)} drivers, min {min(counts)}, mean {sum(counts) / len(counts):.1f}, "
                  f"max {max(counts)}")
        else:
            print(f"  {stage:<26} no drivers")

    if abs(difference) > 0.01:
        sys.exit(f"power_split: the stages sum to {sums[4] * 1000:.3f} mW, {difference:+.3f} mW off the sign-off "
                 f"clock_power_mw of {figures['clock_power_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--report")
    parser.add_argument("--limits")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--tree-only", action="store_true", help="split a tree estimate by stage alone")
    args = parser.parse_args()

    # Split a tree estimate, which has no sign-off figures
    if args.tree_only:
        if not args.def_path or not os.path.isfile(args.def_path):
            sys.exit("power_split: --tree-only needs the tree database's DEF")
        print_clock_tree(read_instances(args.instances), args.def_path, None)
        return
    for name in ("activity", "report", "limits"):
        if getattr(args, name) is None:
            sys.exit(f"power_split: --{name} is needed")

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
    for name, cell, internal, switching, leakage, total in rows:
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

    if args.def_path:
        if not os.path.isfile(args.def_path):
            sys.exit(f"power_split: {args.def_path} does not exist")
        print_clock_tree(rows, args.def_path, figures)


if __name__ == "__main__":
    main()
