#!/usr/bin/env python3
# Size of each unit in the synthesized netlist

import argparse
import collections
import pathlib
import re
import sys

MACRO_CELLS = ["fakeram7_128x64", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"]
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
REGISTER_TYPE = re.compile(r"^(DFF|SDF|DHL|DLL)")
ANONYMOUS = re.compile(r"^_\d+_$")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# Cells on a clock path that start at these ports belong to the instance that builds the clock
CLOCK_SOURCES = {"clk": "u_clk", "hclk": "u_hclk_mux"}

TOP = "(top level)"
BETWEEN = "(between units)"


def fail(message):
    print(f"unit_size: {message}", file=sys.stderr)
    sys.exit(1)


# Read sizes, bus widths and output pins from the kit's LEF
def read_lef(paths):
    area = {}
    outputs = collections.defaultdict(set)
    widths = collections.defaultdict(collections.Counter)
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
        macro = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                area[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                if "[" in pin:
                    widths[macro][pin.split("[")[0]] += 1
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return area, outputs, widths


# Read the instances and output ports of the flat netlist
# A macro's bus pin is connected by a concatenation, most significant bit first, and each bit is kept as a pin of
# its own, such as wd_in[63].
def read_netlist(path, widths):
    text = path.read_text()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(");") + 2:]
    output_ports = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M):
        if match.group(1):
            low, high = sorted((int(match.group(1)), int(match.group(2))))
            output_ports.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
        else:
            output_ports.add(match.group(3))
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this script does not follow")
    cells = []
    statement = re.compile(r"^  (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        kind, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if not net.startswith("{"):
                connections[pin] = net
                continue
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            if len(bits) != widths[kind][pin]:
                fail(f"{name} connects {len(bits)} bits to {pin}, which has {widths[kind][pin]} in the LEF of {kind}")
            for number, bit in enumerate(reversed(bits)):
                connections[f"{pin}[{number}]"] = bit
        cells.append((kind, name, connections))
    declared = len(re.findall(r"^  (?!wire |input |output )\S+ \S+.*\($", body, re.M))
    if declared != len(cells):
        fail(f"{path}: {declared} instance headers but {len(cells)} instances parsed")
    return cells, output_ports


# Name the top-level instances and their modules from the RTL
def read_units(path):
    text = re.sub(r"//.*", "", path.read_text())
    units = {}
    pattern = r"^\s*(rfc_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\("
    for match in re.finditer(pattern, text, re.M):
        units[match.group(2)] = match.group(1)
    return units


def unit_of(name):
    return name.split(".")[0]


# Order the unnamed cells so that each comes after every cell that it depends on
def walk_order(count, named, neighbours):
    state = [0] * count
    order = []
    for start in range(count):
        if named[start] or state[start]:
            continue
        stack = [(start, iter(neighbours(start)))]
        state[start] = 1
        while stack:
            index, rest = stack[-1]
            step = next(rest, None)
            if step is None:
                stack.pop()
                state[index] = 2
                order.append(index)
            elif state[step] == 1:
                fail(f"combinational loop through cell {step}")
            elif state[step] == 0:
                state[step] = 1
                stack.append((step, iter(neighbours(step))))
    return order


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area of each unit")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--kit", type=pathlib.Path, required=True, help="the kit's platform folder")
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl/rfc.sv"))
    parser.add_argument("--array-bits", type=int, default=256, help="smallest register group to list")
    args = parser.parse_args()

    print(f"unit_size: reading the kit's LEF in {args.kit / 'lef'}", file=sys.stderr)
    area, outputs, widths = read_lef([args.kit / "lef" / name for name in CELL_LEFS]
                                     + [args.kit / "lef" / f"{name}.lef" for name in MACRO_CELLS])
    print(f"unit_size: reading {args.netlist}", file=sys.stderr)
    cells, output_ports = read_netlist(args.netlist, widths)
    if not cells:
        fail(f"no instances in {args.netlist}")
    unknown = sorted({kind for kind, name, pins in cells if kind not in area})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown)}")
    rtl_units = read_units(args.rtl)
    if not rtl_units:
        fail(f"no unit instances found in {args.rtl}")

    # Connect drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs[kind]:
                driver[net] = index
            else:
                loads[net].append((index, pin))
    named = [not ANONYMOUS.match(name) for kind, name, pins in cells]
    is_macro = [kind in MACRO_CELLS for kind, name, pins in cells]
    units = sorted({unit_of(cells[index][1]) for index in range(len(cells)) if named[index]})
    for unit in CLOCK_SOURCES.values():
        if unit not in units:
            units.append(unit)
    bit = {unit: 1 << number for number, unit in enumerate(units)}
    unit_name = {mask: unit for unit, mask in bit.items()}
    own = [bit[unit_of(cells[index][1])] if named[index] else 0 for index in range(len(cells))]
    output_nets = [[net for pin, net in pins.items() if pin in outputs[kind]] for kind, name, pins in cells]
    input_nets = [[net for pin, net in pins.items() if pin not in outputs[kind]] for kind, name, pins in cells]

    # Find the units that each unnamed cell feeds and is fed by
    # Named cells (registers, macros and clock gates) end the walk in both directions.
    def next_cells(index):
        return [load for net in output_nets[index] for load, pin in loads.get(net, []) if not named[load]]

    def previous_cells(index):
        return [driver[net] for net in input_nets[index] if net in driver and not named[driver[net]]]

    reaches = [0] * len(cells)
    clocks = [False] * len(cells)
    live = [False] * len(cells)
    for index in walk_order(len(cells), named, next_cells):
        for net in output_nets[index]:
            live[index] |= net in output_ports
            for load, pin in loads.get(net, []):
                if named[load]:
                    reaches[index] |= own[load]
                    live[index] = True
                    clocks[index] |= pin in CLOCK_PINS
                else:
                    reaches[index] |= reaches[load]
                    live[index] |= live[load]
                    clocks[index] |= clocks[load]
    fed = [0] * len(cells)
    for index in walk_order(len(cells), named, previous_cells):
        for net in input_nets[index]:
            source = driver.get(net)
            if source is not None:
                fed[index] |= own[source] if named[source] else fed[source]

    # Give every cell one unit
    def single(mask):
        return mask != 0 and mask & (mask - 1) == 0

    rules = collections.Counter()
    assigned = [None] * len(cells)
    for index, (kind, name, pins) in enumerate(cells):
        if named[index]:
            assigned[index] = unit_of(name)
            rules["named in the netlist"] += 1
            continue
        sources = [CLOCK_SOURCES[net] for net in input_nets[index] if net in CLOCK_SOURCES]
        feeds, fed_by = reaches[index], fed[index]
        if clocks[index] and len(set(sources)) == 1:
            assigned[index] = sources[0]
            rules["on the path from a clock port"] += 1
        elif single(feeds):
            assigned[index] = unit_name[feeds]
            rules["feeds one unit"] += 1
        elif single(feeds & fed_by):
            assigned[index] = unit_name[feeds & fed_by]
            rules["feeds and is fed by one unit"] += 1
        elif single(fed_by):
            assigned[index] = unit_name[fed_by]
            rules["is fed by one unit"] += 1
        elif feeds == 0 and fed_by == 0:
            assigned[index] = TOP
            rules["touches ports and ties only"] += 1
        else:
            assigned[index] = BETWEEN
            rules["several units both ways"] += 1

    # Classify the cells
    register_outputs = {}
    for index, (kind, name, pins) in enumerate(cells):
        if REGISTER_TYPE.match(kind):
            for pin in ("Q", "QN"):
                if pin in pins:
                    register_outputs[pins[pin]] = index
    output_inverters = set()
    for index, (kind, name, pins) in enumerate(cells):
        if kind.startswith("INV") and any(net in register_outputs for net in input_nets[index]):
            output_inverters.add(index)
    hold_muxes = set()
    for index, (kind, name, pins) in enumerate(cells):
        if not REGISTER_TYPE.match(kind) or pins.get("D") not in driver:
            continue
        own_outputs = {pins.get("Q"), pins.get("QN")} - {None}
        source = driver[pins["D"]]
        for net in input_nets[source]:
            upstream = driver.get(net)
            if net in own_outputs or (upstream in output_inverters and set(input_nets[upstream]) & own_outputs):
                hold_muxes.add(source)
                break
    dead = {index for index in range(len(cells)) if not named[index] and not live[index]}

    # Sum up each unit
    totals = collections.defaultdict(collections.Counter)
    for index, (kind, name, pins) in enumerate(cells):
        unit = assigned[index]
        if is_macro[index]:
            totals[unit]["macros"] += 1
            totals[unit]["macro area"] += area[kind]
            continue
        totals[unit]["cells"] += 1
        totals[unit]["area"] += area[kind]
        if REGISTER_TYPE.match(kind):
            totals[unit]["registers"] += 1
        if index in output_inverters:
            totals[unit]["inverters"] += 1
        if index in hold_muxes:
            totals[unit]["holds"] += 1
        if index in dead:
            totals[unit]["dead"] += 1
    grand = collections.Counter()
    for counts in totals.values():
        grand.update(counts)
    if grand["cells"] + grand["macros"] != len(cells):
        fail(f"the units hold {grand['cells'] + grand['macros']} instances, the netlist {len(cells)}")

    # Print the unit table
    print(f"Units of {args.netlist}: {len(cells):,} instances, {grand['cells']:,} standard cells and "
          f"{grand['macros']} macros. Areas are LEF width times height.")
    print()
    ranked = sorted(totals, key=lambda unit: (unit in (TOP, BETWEEN), -totals[unit]["area"]))
    missing = sorted(set(rtl_units) - {unit.split("[")[0] for unit in totals})
    header = ["Unit", "Module", "Cells", "Registers", "Area (um2)", "Share", "Macros", "Macro area (um2)"]
    rows = []
    for unit in ranked:
        counts = totals[unit]
        module = rtl_units.get(unit.split("[")[0], "")
        rows.append([unit, module, f"{counts['cells']:,}", f"{counts['registers']:,}", f"{counts['area']:,.1f}",
                     f"{100 * counts['area'] / grand['area']:.1f}%", str(counts["macros"] or ""),
                     f"{counts['macro area']:,.1f}" if counts["macros"] else ""])
    for unit in missing:
        rows.append([unit, rtl_units[unit], "0", "0", "0.0", "0.0%", "", ""])
    rows.append(["Total", "", f"{grand['cells']:,}", f"{grand['registers']:,}", f"{grand['area']:,.1f}", "100.0%",
                 str(grand["macros"]), f"{grand['macro area']:,.1f}"])
    print_table(header, rows)

    # Print how the unnamed cells were placed
    print()
    print("Registers, macros and clock gates keep their RTL names. Every other cell was given a unit as follows:")
    print()
    print_table(["Rule", "Cells"], [[rule, f"{count:,}"] for rule, count in rules.most_common()])

    # Print the kinds of cell
    print()
    logic = grand["cells"] - grand["registers"] - grand["inverters"] - grand["holds"]
    kinds = [["Registers", f"{grand['registers']:,}"],
             ["Inverters on a register output", f"{grand['inverters']:,}"],
             ["Hold multiplexers in front of a register", f"{grand['holds']:,}"],
             ["Other cells", f"{logic:,}"],
             ["Total", f"{grand['cells']:,}"]]
    print_table(["Kind", "Cells"], kinds)
    print()
    dead_units = [f"{unit} {totals[unit]['dead']}" for unit in ranked if totals[unit]["dead"]]
    print(f"Cells that drive no register, macro or port: {len(dead):,} "
          f"({sum(area[cells[index][0]] for index in dead):.1f} um2)" + "".join(", " + text for text in dead_units))

    # Count the clock gates of each domain by the root gate or mux that clocks them
    root_domains = {"u_clk.u_gate_main": "CLK", "u_clk.u_gate_div2": "DIV2", "u_clk.u_gate_div4": "DIV4"}

    def domain_of(index):
        net = cells[index][2].get("CLK")
        for step in range(64):
            source = driver.get(net)
            if source is None:
                return None
            name = cells[source][1]
            for root, domain in root_domains.items():
                if name.startswith(root + "."):
                    return domain
            if assigned[source] == CLOCK_SOURCES["hclk"]:
                return "HCLK"
            inputs = input_nets[source]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    gate_domains = collections.Counter()
    gate_kinds = collections.Counter()
    for index, (kind, name, pins) in enumerate(cells):
        if not kind.startswith("ICG") or name.startswith("u_clk."):
            continue
        domain = domain_of(index)
        if domain is None:
            fail(f"no domain found for the clock gate {name}")
        feeds_macro = any(is_macro[load] for net in output_nets[index] for load, pin in loads.get(net, []))
        gate_domains[domain] += 1
        gate_kinds[(domain, "macro" if feeds_macro else "register")] += 1
    print()
    print("Clock gates by domain, besides the three root gates of u_clk:")
    print()
    gate_rows = [[domain, f"{gate_kinds[(domain, 'register')]:,}", f"{gate_kinds[(domain, 'macro')]:,}",
                  f"{gate_domains[domain]:,}"] for domain in ("CLK", "DIV2", "DIV4", "HCLK")]
    gate_rows.append(["Total", f"{sum(gate_kinds[key] for key in gate_kinds if key[1] == 'register'):,}",
                      f"{sum(gate_kinds[key] for key in gate_kinds if key[1] == 'macro'):,}",
                      f"{sum(gate_domains.values()):,}"])
    print_table(["Domain", "Register gates", "Macro gates", "Total"], gate_rows)

    # Print the largest register groups
    groups = collections.Counter()
    for kind, name, pins in cells:
        if REGISTER_TYPE.match(kind):
            groups[re.sub(r"(\[\d+\])*\$.*$", "", name)] += 1
    print()
    print(f"Register groups of at least {args.array_bits} bits, by RTL name:")
    print()
    print_table(["Register", "Bits"], [[group, f"{count:,}"] for group, count in groups.most_common()
                                       if count >= args.array_bits])

    if missing:
        fail(f"no cell found for {', '.join(missing)}")
    print("unit_size: every instance counted in exactly one unit", file=sys.stderr)


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
