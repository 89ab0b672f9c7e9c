#!/usr/bin/env python3
"""Port timing sheet"""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib

CORNERS = ("slow", "fast")
ACCEPTED = ("constant", "unread", "held by case analysis", "asynchronous bound")


def budget_entries(paths):
    entries = []
    for path in paths:
        with open(path, "rb") as file:
            entries += tomllib.load(file).get("timing", {}).get("port", [])
    return entries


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


def read_rows(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as file:
            found = list(csv.DictReader(file))
        if not found:
            sys.exit(f"port_sheet: {path} holds no ports")
        print(f"port_sheet: {len(found)} port bits from {path}")
        rows += found
    return rows


def main():
    parser = argparse.ArgumentParser(description="Merge the port timing of each corner into one sheet")
    parser.add_argument("tables", nargs="+", help="CSV tables of scripts/port_sheet.tcl")
    parser.add_argument("--limits", nargs="+", required=True, help="sign-off files with [[timing.port]] budgets")
    parser.add_argument("--out", required=True, help="the sheet")
    args = parser.parse_args()

    entries = budget_entries(args.limits)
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

    lines = []
    misses = 0
    met = 0
    untimed = 0
    header = (f"{'mode':<6} {'port':<18} {'dir':<4} {'bits':>4}  {'clock':<6} {'budget':>7} "
              f"{'used slow':>9} {'used fast':>9} {'setup':>8} {'hold':>7}  verdict")
    lines.append("Port timing, ps. Used = period - budget - setup slack of the worst bit. Setup and hold are the")
    lines.append("worst slack over both corners, against the budget of the specification and a hold budget of 0.")
    lines.append("")
    lines.append(header)
    for (mode, base), port in sorted(ports.items()):
        direction = port["direction"]
        limit = budget(entries, base, mode, direction)
        if limit is None:
            continue
        high = limit[1]
        clocks = set()
        notes = {}
        faults = []
        setup = {corner: None for corner in CORNERS}
        hold = None
        period = None
        for bit, corners in port["bits"].items():
            for corner in CORNERS:
                if corner not in corners:
                    faults.append(f"{bit} has no {corner} row")
                    continue
                row = corners[corner]
                note = row["note"]
                if row["setup_ps"] == "-":
                    if not note.startswith(ACCEPTED):
                        faults.append(f"{bit} {note} at the {corner} corner")
                    notes[note] = notes.get(note, 0) + (corner == "slow")
                    continue
                if note == "asynchronous bound":
                    notes[note] = notes.get(note, 0) + (corner == "slow")
                elif note:
                    faults.append(f"{bit} {note} at the {corner} corner")
                if row["clock"] != "-":
                    clocks.add(row["clock"])
                    period = float(row["period_ps"])
                    if row["register_clock"] not in ("-", row["clock"]):
                        faults.append(f"{bit} is timed on {row['clock']} against a {row['register_clock']} register")
                slack = float(row["setup_ps"])
                setup[corner] = slack if setup[corner] is None else min(setup[corner], slack)
                if row["hold_ps"] != "-":
                    slack = float(row["hold_ps"])
                    hold = slack if hold is None else min(hold, slack)
        if len(clocks) > 1:
            faults.append("bits on several clocks: " + ", ".join(sorted(clocks)))
        clock = "/".join(sorted(clocks)) or "-"
        timed = all(value is not None for value in setup.values())
        if timed:
            margin = min(setup.values())
            if margin < 0:
                faults.append(f"setup slack {margin:.1f} ps")
            if hold is not None and hold < 0:
                faults.append(f"hold slack {hold:.1f} ps")
        if timed and period is not None:
            used = [f"{period - high - setup[corner]:9.1f}" for corner in CORNERS]
        else:
            used = [f"{'-':>9}"] * 2
        text_setup = f"{min(setup.values()):8.1f}" if timed else f"{'-':>8}"
        text_hold = f"{hold:7.1f}" if hold is not None else f"{'-':>7}"
        if faults:
            verdict = "miss: " + "; ".join(faults[:3])
            misses += 1
        elif timed:
            verdict = "met"
            met += 1
        else:
            verdict = "not timed"
            untimed += 1
        if notes:
            verdict += " (" + ", ".join(f"{count} {note}" for note, count in sorted(notes.items())) + ")"
        short = "in" if direction == "input" else "out"
        lines.append(f"{mode:<6} {base:<18} {short:<4} {len(port['bits']):>4}  {clock:<6} {high:7.0f} "
                     f"{used[0]} {used[1]} {text_setup} {text_hold}  {verdict}")

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        print(f"port_sheet: {misses} ports miss, {met} met, {untimed} not timed")
        sys.exit(1)
    print(f"port_sheet: {met} ports met their budgets, {untimed} are tied, unread or held and not timed")


if __name__ == "__main__":
    main()
