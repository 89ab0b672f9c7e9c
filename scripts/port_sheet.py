#!/usr/bin/env python3
"""Port timing sheet"""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib

CORNERS = ("slow", "fast")

# Clock and root edges of each port group in the functional mode, from the interface chapter's port list.
# A divided-clock port is driven and sampled on the root edges that div_phase marks.
INTERFACE = (
    ("axi_*", "CLK", "every"),
    ("div_sync", "CLK", "every"),
    ("div_phase*", "CLK", "every"),
    ("fetch_*", "DIV2", "div_phase 0, 2"),
    ("comp_*", "DIV4", "div_phase 0"),
    ("ahb_*", "HCLK", "-"),
    ("hrst_n", "HCLK", "-"),
)

# Reasons for a port bit without a timed path
UNTIMED = ("constant", "unread", "held by case analysis", "clock pin")

# Largest difference between a clock period of the tables and the limits, ps
# The limits round a period to 0.1 ps (0.8889 ns for the constraints' 888.888 ps).
PERIOD_TOLERANCE = 0.5

# Ports that the constraints bound with a maximum delay in every mode instead of a budget
BOUNDED = ("rst_n", "scan_in", "scan_out")


def budget_entries(paths):
    """Port budgets, clock periods in ps by mode and clock, and the listed constant or unread bits."""
    entries = []
    periods = {}
    allowed = {"constant_output": set(), "unread_input": set()}
    for path in paths:
        with open(path, "rb") as file:
            config = tomllib.load(file)
        ports = config.get("timing", {}).get("port", [])
        clocks = config.get("timing", {}).get("clock", [])
        allows = [entry for entry in config.get("allow", []) if entry.get("what") in allowed]
        if not ports and not clocks and not allows:
            sys.exit(f"port_sheet: {path} holds no port budget, clock or allowed port")
        entries += ports
        for clock in clocks:
            for mode in clock.get("modes", ["func", "shift"]):
                periods.setdefault((mode, clock["name"]), 1000.0 * clock["period_ns"])
        for entry in allows:
            allowed[entry["what"]].update(entry.get("names", []))
        print(f"port_sheet: {len(ports)} port budgets, {len(clocks)} clocks and {len(allows)} allowances from {path}")
    if not entries:
        sys.exit("port_sheet: the limits give no port budget")
    if not periods:
        sys.exit("port_sheet: the limits give no clock period")
    return entries, periods, allowed


def budget(entries, port, mode, direction):
    """First entry that names the port, the mode and the direction binds."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port, entry["name"]):
            low, high = entry[key]
            return 1000.0 * low, 1000.0 * high
    return None


def interface_clock(port, mode):
    if mode == "shift":
        return "SCLK", "-"
    for pattern, clock, edges in INTERFACE:
        if fnmatch.fnmatchcase(port, pattern):
            return clock, edges
    return None, "-"


def read_rows(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as file:
            found = list(csv.DictReader(file))
        if not found:
            sys.exit(f"port_sheet: {path} holds no ports")
        for number, row in enumerate(found, start=2):
            if None in row.values() or None in row:
                sys.exit(f"port_sheet: {path} line {number} does not have the header's columns")
        print(f"port_sheet: {len(found)} port bits from {path}")
        rows += found
    return rows


def number(text):
    return None if text == "-" else float(text)


def cell(value, width, digits=1):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.{digits}f}"


def check_port(mode, base, port, limit, periods, allowed):
    """Gather one port's bits over both corners and list its faults."""
    direction = port["direction"]
    expected, edges = interface_clock(base, mode)
    faults = []
    notes = {}
    clocks = set()
    setup = {corner: None for corner in CORNERS}
    hold = {corner: None for corner in CORNERS}
    register = {}
    period = None
    timed_periods = set()
    for bit, corners in sorted(port["bits"].items()):
        for corner in CORNERS:
            if corner not in corners:
                faults.append(f"{bit} has no {corner} row")
                continue
            row = corners[corner]
            note = row["note"]
            if note == "clock pin":
                clocks.add(row["clock"])
                notes[note] = notes.get(note, 0) + (corner == "slow")
                continue
            if row["setup_ps"] == "-":
                if not note.startswith(UNTIMED):
                    faults.append(f"{bit} {note} at the {corner} corner")
                elif limit is not None and note.startswith("constant") and direction == "output" \
                        and not {bit, base} & allowed["constant_output"]:
                    faults.append(f"{bit} is {note} and not listed as a constant output")
                elif limit is not None and note == "unread" and not {bit, base} & allowed["unread_input"]:
                    faults.append(f"{bit} is unread and not listed as an unread input")
                notes[note] = notes.get(note, 0) + (corner == "slow")
                continue
            if note == "asynchronous bound":
                notes[note] = notes.get(note, 0) + (corner == "slow")
                if base not in BOUNDED:
                    faults.append(f"{bit} is bounded, not timed against a budget")
                elif float(row["setup_ps"]) < 0:
                    faults.append(f"{bit} misses its bound by {-float(row['setup_ps']):.1f} ps at the {corner} corner")
                continue
            if note:
                faults.append(f"{bit} {note} at the {corner} corner")
            if row["clock"] == "-":
                continue
            clocks.add(row["clock"])
            period = float(row["period_ps"])
            timed_periods.add((row["clock"], period))
            if row["register_clock"] not in ("-", row["clock"]):
                faults.append(f"{bit} is timed on {row['clock']} against a {row['register_clock']} register")
            slack = float(row["setup_ps"])
            if setup[corner] is None or slack < setup[corner]:
                setup[corner] = slack
                register[corner] = row["register"].rsplit("/", 1)[0]
            slack = number(row["hold_ps"])
            if slack is not None and (hold[corner] is None or slack < hold[corner]):
                hold[corner] = slack

    # Hold the periods to the grade's limits, so that a table timed at another grade misses
    for name, value in sorted(timed_periods):
        if (mode, name) not in periods:
            faults.append(f"timed on {name}, which the limits do not give in the {mode} mode")
        elif abs(value - periods[(mode, name)]) > PERIOD_TOLERANCE:
            faults.append(f"timed on {name} at {value:.1f} ps, the limits give {periods[(mode, name)]:.1f} ps")
    if len(clocks) > 1:
        faults.append("bits on several clocks: " + ", ".join(sorted(clocks)))
    clock = "/".join(sorted(clocks)) or "-"
    timed = any(value is not None for value in setup.values())
    if limit is None and timed:
        faults.append(f"timed on {clock} without a budget")
    if timed and expected is not None and clock != expected:
        faults.append(f"timed on {clock}, the interface gives {expected}")
    if timed:
        for corner in CORNERS:
            if setup[corner] is None:
                faults.append(f"no setup path at the {corner} corner")
            elif setup[corner] < 0:
                faults.append(f"setup slack {setup[corner]:.1f} ps at the {corner} corner")
            if hold[corner] is None:
                faults.append(f"no hold check at the {corner} corner")
            elif hold[corner] < 0:
                faults.append(f"hold slack {hold[corner]:.1f} ps at the {corner} corner")
    return {
        "direction": direction, "clock": clock, "edges": edges if timed else "-", "period": period,
        "setup": setup, "hold": hold, "register": register.get("slow", register.get("fast", "-")),
        "timed": timed, "faults": faults, "notes": notes,
    }


def main():
    parser = argparse.ArgumentParser(description="Merge the port timing of each corner into one sheet")
    parser.add_argument("tables", nargs="+", help="CSV tables of scripts/port_sheet.tcl")
    parser.add_argument("--limits", nargs="+", required=True, help="the grade's limits and the implementation file, with port budgets and clock periods")
    parser.add_argument("--out", required=True, help="the sheet")
    parser.add_argument("--bits", help="a CSV of every port bit at both corners")
    args = parser.parse_args()

    entries, periods, allowed = budget_entries(args.limits)
    rows = read_rows(args.tables)

    # Gather every bit by mode, port and corner
    ports = {}
    for row in rows:
        base = re.sub(r"\[\d+\]$", "", row["port"])
        port = ports.setdefault((row["mode"], base), {"direction": row["direction"], "bits": {}})
        port["bits"].setdefault(row["port"], {})[row["corner"]] = row

    modes = sorted({mode for mode, _ in ports})
    for mode in modes:
        for corner in CORNERS:
            if not any(row["mode"] == mode and row["corner"] == corner for row in rows):
                sys.exit(f"port_sheet: no {corner} table for the {mode} mode")

    lines = [
        "Port timing, ps. Used = period - budget - setup slack of the worst bit. Slack is taken against the",
        "budget of the specification and a hold budget of 0, at SS and FF. The register is the first or last",
        "register of the worst setup bit at SS.",
        "",
        (f"{'mode':<6} {'port':<18} {'dir':<4} {'bits':>4}  {'clock':<6} {'root edges':<15} {'budget':>6} "
         f"{'used SS':>8} {'used FF':>8} {'setup SS':>8} {'hold SS':>8} {'setup FF':>8} {'hold FF':>8}  "
         f"{'register':<44} verdict"),
    ]
    misses = met = listed = 0
    for (mode, base), port in sorted(ports.items()):
        limit = budget(entries, base, mode, port["direction"])
        result = check_port(mode, base, port, limit, periods, allowed)
        high = None if limit is None else limit[1]
        used = {corner: None for corner in CORNERS}
        if result["period"] is not None and high is not None:
            for corner in CORNERS:
                if result["setup"][corner] is not None:
                    used[corner] = result["period"] - high - result["setup"][corner]
        if result["faults"]:
            verdict = "miss: " + "; ".join(result["faults"][:3])
            misses += 1
        elif result["timed"]:
            verdict = "met"
            met += 1
        else:
            verdict = "no budget" if high is None else "bounded" if "asynchronous bound" in result["notes"] \
                else "no path"
            listed += 1
        if result["notes"]:
            verdict += " (" + ", ".join(f"{count} {note}" for note, count in sorted(result["notes"].items())) + ")"
        short = "in" if result["direction"] == "input" else "out"
        lines.append(
            f"{mode:<6} {base:<18} {short:<4} {len(port['bits']):>4}  {result['clock']:<6} {result['edges']:<15} "
            f"{cell(high, 6, 0)} {cell(used['slow'], 8)} {cell(used['fast'], 8)} "
            f"{cell(result['setup']['slow'], 8)} {cell(result['hold']['slow'], 8)} "
            f"{cell(result['setup']['fast'], 8)} {cell(result['hold']['fast'], 8)}  "
            f"{result['register']:<44} {verdict}")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Write every bit
    if args.bits:
        with open(args.bits, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["mode", "port", "direction", "clock", "root_edges", "budget_ps", "setup_ss_ps",
                             "hold_ss_ps", "setup_ff_ps", "hold_ff_ps", "register", "note"])
            for (mode, base), port in sorted(ports.items()):
                limit = budget(entries, base, mode, port["direction"])
                for bit, corners in sorted(port["bits"].items()):
                    slow = corners.get("slow", {})
                    fast = corners.get("fast", {})
                    timed = slow.get("clock", "-") not in ("-", "") and slow.get("note") != "clock pin"
                    writer.writerow([
                        mode, bit, port["direction"], slow.get("clock", "-"),
                        interface_clock(base, mode)[1] if timed else "-",
                        "-" if limit is None else f"{limit[1]:.0f}",
                        slow.get("setup_ps", "-"), slow.get("hold_ps", "-"),
                        fast.get("setup_ps", "-"), fast.get("hold_ps", "-"),
                        slow.get("register", "-").rsplit("/", 1)[0], slow.get("note", "")])
        print(f"port_sheet: every bit written to {args.bits}")

    if misses:
        print(f"port_sheet: {misses} ports miss, {met} met, {listed} listed without a timed path")
        sys.exit(1)
    print(f"port_sheet: {met} ports met their budgets at both corners, {listed} listed without a timed path")


if __name__ == "__main__":
    main()
