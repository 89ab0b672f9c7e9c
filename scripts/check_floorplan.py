#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Targets of the specification's floorplan and scan plan
ASPECT = 6.0
UTILIZATION_TOLERANCE = 0.05
CHANNEL_MIN = 15.0
HEIGHT_MARGIN = 15.0
CHAIN_COUNT = 24
CHAIN_LIMIT = 1000
TOP_SIGNAL_LAYER = 7
MIDDLE_TOLERANCE = 5.0
FETCH_REQUEST_BAND = 16.0
MACRO_UNITS = {"u_pbuf": ("south", 2), "u_hc": ("north", 8), "u_rbuf": ("south", 4), "u_lstore": ("north", 4)}
PIN_EDGES = [
    (r"comp_", "top"),
    (r"fetch_req_", "top"),
    (r"fetch_rsp_", "top"),
    (r"div_phase", "top"),
    (r"axi_", "bottom"),
    (r"(clk|div_sync|rst_n)$", "bottom"),
    (r"scan_", "bottom"),
    (r"(ahb_|hclk$|hrst_n$)", "right"),
]
BROKEN = [r"orientation$", r"pin edge on an M5 track$", r" apart$", r"^pins: clk on the bottom edge",
          r"^pins: comp_data\[3\] off the map$", r"^pins: axi_rdata\[7\] missing$",
          r"^ports: axi_wdata\[5\] on a driver of its own$", r"^ports: axi_wdata\[6\] on a driver of its own$"]
BROKEN_PORTS = BROKEN[4:]
SETTINGS = [
    "platform_dir", "cell_lefs", "macro_cells", "core_utilization", "die_aspect", "channel_width",
    "height_margin", "macro_gap", "signal_layers", "pin_hor_layers", "pin_ver_layers", "scan_chain_count",
    "scan_chain_limit", "scan_domains", "tap_cell", "sync_first_stage",
]

failures = []
opens = []
pending = {}


def check(name, ok, detail="", key=None):
    """Report one check; a miss whose key stands in the pending list is open, not failed"""
    if key in pending:
        if ok:
            print(f"check: {name:<44} FAILED passes, so remove the row {key} from the pending list", flush=True)
            failures.append(name)
        else:
            print(f"check: {name:<44} OPEN {detail}, pending: {pending[key]}", flush=True)
            opens.append(name)
        return
    print(f"check: {name:<44} {'ok' if ok else 'FAILED'} {detail}".rstrip(), flush=True)
    if not ok:
        failures.append(name)


def read_pending(path):
    if not os.path.exists(path):
        return
    with open(path) as text:
        for line in text:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""


def read_settings(path):
    script = f"source {{{path}}}\n"
    for name in SETTINGS:
        script += f'puts "{name}\\t[set {name}]"\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check: cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    return values


def read_lef_sizes(paths):
    sizes, pin_x, site = {}, {}, None
    directions = {}
    for path in paths:
        macro, in_pin, use_power = None, None, False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and site is None and len(words) == 2:
                    site = "pending"
                elif words[0] == "SIZE" and site == "pending":
                    site = (float(words[1]), float(words[3]))
                elif words[0] == "MACRO":
                    macro = words[1]
                    pin_x[macro] = []
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    in_pin, use_power = words[1], False
                elif words[0] == "DIRECTION" and in_pin:
                    directions[(macro, in_pin)] = words[1]
                elif words[0] == "USE" and in_pin:
                    use_power = words[1] in ("POWER", "GROUND")
                elif words[0] == "RECT" and in_pin and not use_power:
                    pin_x[macro].append((float(words[1]), float(words[3])))
                elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                    in_pin = None
    return sizes, pin_x, site, directions


def read_pin_map(path):
    """Return port -> (direction, edge, layer, position in um) from the committed pin map"""
    places = {}
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("port,"):
                continue
            fields = line.split(",")
            if len(fields) != 6:
                sys.exit(f"check: cannot read the pin map line '{line}'")
            places[fields[0]] = (fields[1], fields[2], fields[3], float(fields[4]))
    if not places:
        sys.exit(f"check: {path} holds no pin")
    return places


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "tracks": {}}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "TRACKS" and words[1] == "X" and section is None:
                design["tracks"][words[-2]] = (int(words[2]), int(words[6]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    words = statement.replace("\\", "").split()
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][words[1]] = (words[2], location)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if layer and place:
            design["pins"][words[1]] = (layer.group(1), int(place.group(2)), int(place.group(3)))
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if direction:
            design.setdefault("directions", {})[words[1]] = direction.group(1)
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [int(n) for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
        design["blockages"].append(numbers[:4])
    elif section == "NETS":
        connections = re.split(r"\s\+\s", statement.replace("\\", ""))[0]
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", connections)


def side_of(design, x, y):
    die = design["die"]
    return min((abs(y - die[1]), "bottom"), (abs(die[3] - y), "top"), (abs(x - die[0]), "left"), (abs(die[2] - x), "right"))[1]


def follow(design, loads, net, target, depth=0):
    """Return the number of inverters from a net to a pin, through buffers and inverters, or None"""
    for inst, pin in design["nets"].get(net, []):
        if (inst, pin) == target:
            return 0
        master = design["components"].get(inst, ("", None))[0]
        if depth < 32 and pin == "A" and re.match(r"(BUF|INV|HB)", master):
            out = loads.get((inst, "Y"))
            found = follow(design, loads, out, target, depth + 1) if out else None
            if found is not None:
                return found + (1 if master.startswith("INV") else 0)
    return None


def break_copy(source, target):
    """Write a copy with one macro turned by 180 degrees, one moved off the M5 tracks towards its neighbour, the
    clock pin on the north edge, one pin a track off the map, one pin missing and two outputs on one net"""
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(source) as text:
        lines = text.readlines()
    rotated = moved = shifted = False
    section = None
    for i, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("PINS", "COMPONENTS"):
            section = words[0]
        if section == "COMPONENTS" and not rotated and re.search(r"fakeram|fakeregfile", line):
            lines[i] = re.sub(r"\) (N|FN) ;", ") S ;", line)
            rotated = True
        elif section == "COMPONENTS" and not shifted and "fakeregfile" in line:
            lines[i] = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + 72} {m.group(2)} )", line)
            shifted = True
        if section == "PINS" and re.match(r"\s*- clk \+", line):
            moved = True
        if moved and "PLACED" in line or moved and "FIXED" in line:
            die_top = int(re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", "".join(lines)).group(1))
            lines[i] = re.sub(r"\( (\d+) \d+ \)", lambda m: f"( {m.group(1)} {die_top} )", line)
            moved = False
    text = "".join(lines)
    text, shifted_pin = re.subn(r"(- comp_data\[3\] \+ NET .*?(?:PLACED|FIXED) \( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 48}",
                                text, count=1, flags=re.S)
    text, dropped_pin = re.subn(r"\n\s*- axi_rdata\[7\] \+ NET [^;]*;", "", text, count=1)
    text, unhooked = re.subn(r" \( PIN axi_wdata\[5\] \)", "", text, count=1)
    text, hooked = re.subn(r"(\n\s*- axi_wdata\[6\]) (?=\()", r"\1 ( PIN axi_wdata[5] ) ", text, count=1)
    if not (rotated and shifted and shifted_pin and dropped_pin and unhooked and hooked):
        sys.exit("check: the broken copy could not be written, a statement that it edits is missing")
    with open(target, "w") as out:
        out.write(text)
    print(f"check: broken copy written to {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--pin-map", required=True, help="committed pin map of the floorplan")
    parser.add_argument("--ports-only", action="store_true", help="check only the pins against the map and the output drivers")
    parser.add_argument("--pending", default="signoff/pending", help="list of open misses")
    parser.add_argument("--break-copy", help="check a broken copy, written to this folder, and expect failure")
    args = parser.parse_args()
    if not args.break_copy:
        read_pending(args.pending)

    def_path = args.def_path
    if args.break_copy:
        def_path = os.path.join(args.break_copy, "rfc_placed.def")
        break_copy(args.def_path, def_path)

    if not args.ports_only and not args.chains:
        sys.exit("check: --chains is needed unless --ports-only is given")
    for path in (def_path, args.settings, args.pin_map) + (() if args.ports_only else (args.chains,)):
        if not os.path.exists(path):
            sys.exit(f"check: {path} is missing")
    settings = read_settings(args.settings)
    print(f"check: reading {def_path}", flush=True)
    design = read_def(def_path)
    macro_lefs = [os.path.join(settings["platform_dir"], "lef", f"{cell}.lef") for cell in settings["macro_cells"].split()]
    sizes, pin_x, site, directions = read_lef_sizes(settings["cell_lefs"].split() + macro_lefs)
    dbu = design["dbu"]
    um = lambda value: value / dbu

    if not args.ports_only:
        # Settings against the targets
        check("settings: utilization target", abs(float(settings["core_utilization"]) - 0.5) < 1e-6,
              settings["core_utilization"])
        check("settings: aspect ratio", abs(float(settings["die_aspect"]) - ASPECT) < 1e-6, settings["die_aspect"])
        check("settings: channel width", float(settings["channel_width"]) >= CHANNEL_MIN, settings["channel_width"])
        check("settings: north-south height margin", float(settings["height_margin"]) >= HEIGHT_MARGIN,
              settings["height_margin"])
        top = int(re.search(r"M(\d+)$", settings["signal_layers"]).group(1))
        check("settings: signal layers", top <= TOP_SIGNAL_LAYER, settings["signal_layers"])
        pin_layers = (settings["pin_hor_layers"] + " " + settings["pin_ver_layers"]).split()
        check("settings: pin layers", all(int(layer[1:]) <= TOP_SIGNAL_LAYER for layer in pin_layers), " ".join(pin_layers))
        check("settings: chain count and length", int(settings["scan_chain_count"]) == CHAIN_COUNT
              and int(settings["scan_chain_limit"]) <= CHAIN_LIMIT,
              f"{settings['scan_chain_count']} chains of at most {settings['scan_chain_limit']}")

        # Outline and utilization
        row_height = round(site[1] * dbu)
        core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height]
        width, height = um(core[2] - core[0]), um(core[3] - core[1])
        die_width, die_height = um(design["die"][2] - design["die"][0]), um(design["die"][3] - design["die"][1])
        rounding = ASPECT * um(row_height) + site[0]
        check("outline: die aspect ratio", abs(die_width - ASPECT * die_height) <= rounding,
              f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.3f}, core {width:.3f} x {height:.3f} um")
        area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for name, (master, location) in design["components"].items():
            if master not in sizes:
                check(f"cells: {master} has a LEF size", False)
                continue
            w, h = sizes[master]
            kind = "macros" if master in settings["macro_cells"].split() else "taps" if master == settings["tap_cell"] else "cells"
            area[kind] += w * h
        utilization = sum(area.values()) / (width * height)
        check("outline: utilization", abs(utilization - float(settings["core_utilization"])) <= UTILIZATION_TOLERANCE,
              f"{100 * utilization:.1f}% (cells {area['cells']:.0f}, taps {area['taps']:.0f}, macros {area['macros']:.0f} um2)")
        unplaced = [name for name, (master, location) in design["components"].items() if location is None]
        check("cells: all placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")

        # Macros
        macros = []
        for name, (master, location) in design["components"].items():
            if master in settings["macro_cells"].split():
                x, y, orient = location
                w, h = (round(v * dbu) for v in sizes[master])
                unit = name.split(".")[0].split("/")[0]
                macros.append({"name": name, "unit": unit, "box": (x, y, x + w, y + h), "orient": orient, "master": master})
        gap = round(float(settings["macro_gap"]) * dbu)
        for unit, (edge, count) in MACRO_UNITS.items():
            found = [m for m in macros if m["unit"] == unit]
            check(f"macros: {unit} count", len(found) == count, f"{len(found)} of {count}")
            for m in found:
                x0, y0, x1, y1 = m["box"]
                stacked = any(o is not m and 0 <= y0 - o["box"][3] <= gap and o["box"][0] < x1 and x0 < o["box"][2] for o in found)
                if edge == "south":
                    flush = abs(y0 - core[1]) <= 0.1 * dbu or stacked
                else:
                    flush = abs(y1 - core[3]) <= 0.1 * dbu
                check(f"macros: {m['name']} on the {edge} edge", flush, f"y {um(y0):.3f} to {um(y1):.3f}")
        for m in macros:
            x0, y0, x1, y1 = m["box"]
            check(f"macros: {m['name']} orientation", m["orient"] in ("N", "FN"), m["orient"])
            inside = x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3]
            check(f"macros: {m['name']} inside the core", inside)
            lef_west = all(x < 0.1 for x, _ in pin_x[m["master"]])
            pins_west = lef_west == (m["orient"] == "N")
            origin, step = design["tracks"].get("M5", (0, 0))
            pin_edge = x0 if pins_west else x1
            check(f"macros: {m['name']} pin edge on an M5 track", step > 0 and (pin_edge - origin) % step == 0,
                  f"x {um(pin_edge):.3f}")
            reach = round(CHANNEL_MIN * dbu)
            channel = (x0 - reach, y0, x0, y1) if pins_west else (x1, y0, x1 + reach, y1)
            for other in macros:
                if other is m:
                    continue
                a, b = m["box"], other["box"]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    check(f"macros: {m['name']} overlaps {other['name']}", False)
                elif a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap:
                    check(f"macros: {m['name']} and {other['name']} apart", False, f"closer than {um(gap)} um")
                if channel[0] < b[2] and b[0] < channel[2] and channel[1] < b[3] and b[1] < channel[3]:
                    check(f"macros: {other['name']} in the pin channel of {m['name']}", False)
                if a[0] < b[2] and b[0] < a[2] and (a[3] - a[1]) + (b[3] - b[1]) > (core[3] - core[1]) - HEIGHT_MARGIN * dbu:
                    check(f"macros: {m['name']} and {other['name']} share an x range", False)
            covered = any(b[0] <= channel[0] + 1 and b[2] >= channel[2] - 1 and b[1] <= channel[1] and b[3] >= channel[3]
                          for b in design["blockages"])
            clipped = channel[0] < core[0] or channel[2] > core[2]
            check(f"macros: {m['name']} channel kept out", covered or clipped)
        order = {unit: [m["box"] for m in macros if m["unit"] == unit] for unit in MACRO_UNITS}
        if all(order.values()):
            west_to_east = (max(b[2] for b in order["u_pbuf"]) <= min(b[0] for b in order["u_hc"])
                            and max(b[2] for b in order["u_hc"]) <= min(b[0] for b in order["u_lstore"]))
            stores = sorted(b[0] for b in order["u_lstore"])
            gap = (sorted(b[2] for b in order["u_lstore"])[1], stores[2])
            between = all(gap[0] <= b[0] and b[2] <= gap[1] for b in order["u_rbuf"])
            check("macros: zones west to east", west_to_east and between)

        # Pins
        middle = (design["die"][0] + design["die"][2]) / 2
        regions = {}
        if all(order.values()):
            pbuf_west, pbuf_east = min(b[0] for b in order["u_pbuf"]), max(b[2] for b in order["u_pbuf"])
            hc_west = min(b[0] for b in order["u_hc"])
            regions = {
                r"comp_": (design["die"][0], hc_west),
                r"fetch_req_": (hc_west - round(FETCH_REQUEST_BAND * dbu), hc_west),
                r"(fetch_rsp_|div_phase)": gap,
                r"axi_(aw|w|b)": (design["die"][0], pbuf_west),
                r"axi_(ar|r)": (pbuf_east, middle),
            }
        for port, (layer, x, y) in sorted(design["pins"].items()):
            if port in ("VDD", "VSS"):
                continue
            if int(layer[1:]) > TOP_SIGNAL_LAYER:
                check(f"pins: {port} layer", False, layer)
            side = side_of(design, x, y)
            wanted = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, port)), None)
            if wanted is None:
                check(f"pins: {port} has a side in the plan", False)
            elif side != wanted:
                check(f"pins: {port} on the {wanted} edge", False, f"found {side}")
            for pattern, (west, east) in regions.items():
                if re.match(pattern, port) and not west <= x <= east:
                    check(f"pins: {port} in its zone", False, f"x {um(x):.2f} outside {um(west):.2f} to {um(east):.2f}")
            if re.match(r"(clk|div_sync|rst_n)$", port) and abs(x - middle) > MIDDLE_TOLERANCE * dbu:
                check(f"pins: {port} at the middle", False, f"x {um(x):.2f}, middle {um(middle):.2f}")
        check("pins: sides, zones, layers and the middle", not any(f.startswith("pins:") for f in failures),
              f"{len(design['pins'])} pins")

    # Pins against the pin map
    places = read_pin_map(args.pin_map)
    die = design["die"]
    for port, (direction, edge, layer, position) in sorted(places.items()):
        if port not in design["pins"]:
            check(f"pins: {port} missing", False, f"mapped at {edge} {position:.3f} um on {layer}")
            continue
        found_layer, x, y = design["pins"][port]
        along = um(y) if edge == "east" else um(x)
        side = {"north": "top", "south": "bottom", "east": "right"}[edge]
        if found_layer != layer or side_of(design, x, y) != side or abs(along - position) > 0.0015:
            check(f"pins: {port} off the map", False,
                  f"found {side_of(design, x, y)} {along:.3f} um on {found_layer}, mapped {side} {position:.3f} um on {layer}")
        if design.get("directions", {}).get(port, "").lower() != direction:
            check(f"pins: {port} direction against the map", False,
                  f"{design.get('directions', {}).get(port)} in the layout, {direction} in the map")
    unmapped = [port for port in design["pins"] if port not in places and port not in ("VDD", "VSS")]
    for port in unmapped:
        check(f"pins: {port} off the map", False, "no row in the pin map")
    check("pins: every pin where the map puts it", not any(f.startswith("pins:") and ("map" in f or "missing" in f)
                                                          for f in failures),
          f"{len(places)} mapped, {len(design['pins'])} in the layout")

    # Outputs on drivers of their own
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                net_of[pin] = net
    outputs = [port for port, direction in design.get("directions", {}).items() if direction == "OUTPUT"]
    shared = 0
    for port in sorted(outputs):
        terms = design["nets"].get(net_of.get(port), [])
        ports = [pin for inst, pin in terms if inst == "PIN"]
        cells = [(inst, pin, design["components"].get(inst, ("", None))[0]) for inst, pin in terms if inst != "PIN"]
        drivers = [c for c in cells if directions.get((c[2], c[1])) == "OUTPUT"]
        loads = [c for c in cells if c not in drivers]
        own = len(ports) == 1 and len(drivers) == 1 and not loads
        if not own:
            shared += 1
            check(f"ports: {port} on a driver of its own", False,
                  f"net {net_of.get(port)} with {len(ports)} ports, drivers {[c[2] for c in drivers]}, {len(loads)} loads")
    check("ports: every output on a driver of its own", bool(outputs) and shared == 0,
          f"{len(outputs) - shared} of {len(outputs)} outputs")

    if not args.ports_only:
        # Chains
        chains = {}
        with open(args.chains) as text:
            for line in text:
                words = line.split()
                if words and words[0] == "chain":
                    chains[int(words[1])] = {"domain": words[2], "length": int(words[3]), "in": words[4], "out": words[5], "flops": []}
                elif words and words[0] == "flop":
                    chains[int(words[1])]["flops"].append(words[3])
        check("chains: count", len(chains) == int(settings["scan_chain_count"]), f"{len(chains)}")
        domains = settings["scan_domains"].split()
        scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
        listed = [flop for chain in chains.values() for flop in chain["flops"]]
        check("chains: every scan flop on exactly one chain", sorted(listed) == sorted(scan_flops),
              f"{len(listed)} listed, {len(scan_flops)} scan flops")
        sinks = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                sinks[(inst, pin)] = net
        for index, chain in sorted(chains.items()):
            flops = chain["flops"]
            ok = chain["domain"] in domains and len(flops) == chain["length"]
            hops = [follow(design, sinks, sinks.get(("PIN", chain["in"])), (flops[0], "SI"))]
            hops += [follow(design, sinks, sinks.get((a, "QN")), (b, "SI")) for a, b in zip(flops, flops[1:])]
            hops.append(follow(design, sinks, sinks.get((flops[-1], "QN")), ("PIN", chain["out"])))
            links = [hop is not None and hop % 2 == 0 for hop in hops]
            on_south = all(port in design["pins"] and side_of(design, *design["pins"][port][1:]) == "bottom"
                           for port in (chain["in"], chain["out"]))
            ends_on_sync = fnmatch.fnmatchcase(flops[-1], settings["sync_first_stage"])
            check(f"chains: {index} {chain['domain']}", ok and all(links) and on_south and not ends_on_sync,
                  f"{len(flops)} flops, {links.count(False)} links broken or inverted"
                  + ("" if on_south else ", ports off the south edge") + (", ends on a synchronizer" if ends_on_sync else ""))

        longest = max((len(chain["flops"]) for chain in chains.values()), default=0)
        check("chains: longest chain", longest <= int(settings["scan_chain_limit"]),
              f"{longest} flops, limit {settings['scan_chain_limit']}", key="floorplan-chain-length")

    if failures:
        print(f"check: {len(failures)} failed")
        return 1
    if opens:
        print(f"check: floorplan and scan targets met but for {len(opens)} open, listed in the pending list")
    else:
        print("check: pin map and output drivers met" if args.ports_only else "check: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    status = main()
    if "--break-copy" in sys.argv:
        expected = BROKEN_PORTS if "--ports-only" in sys.argv else BROKEN
        caught = [any(re.search(pattern, name) for name in failures) for pattern in expected]
        if not all(caught):
            print("check: the broken copy passed a defect that it holds, so the check is blind")
            sys.exit(1)
        print("check: the broken copy failed as it must")
        sys.exit(0)
    sys.exit(status)
