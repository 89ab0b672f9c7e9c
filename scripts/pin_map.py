#!/usr/bin/env python3
"""Pin map generator"""

import argparse
import math
import re
import sys

DIE = (567.000, 94.500)
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
EDGE_LAYER = {"north": "M5", "south": "M5", "east": "M4"}
PITCH = 0.144
MARGIN = 1.0

# Regions and their port groups
# A region's groups stand side by side from a fixed anchor, the first group at the anchor, and the region grows
# away from it (+1 towards east or north, -1 towards west or south). Each group has a field of fixed slots, its
# bits from the west or south end and spares after them, so that a wider bus or a new group at the far end moves
# no pin that is already in the map. A field was sized as the bus width and an eighth of it, at least two spares.
REGIONS = [
    ("compression", "north", 2.16, 127.95, 56.0, +1,
     [("comp_data", 180), ("comp_valid", 3), ("comp_ready", 3), ("comp_sof", 3), ("comp_plane", 3),
      ("comp_fb", 5)]),
    ("fetch request", "north", 127.95, 143.95, 142.95, -1,
     [("fetch_req_valid", 3), ("fetch_req_ready", 3), ("fetch_req_plane", 3), ("fetch_req_fb", 5),
      ("fetch_req_tag", 10), ("fetch_req_x", 16), ("fetch_req_y", 16), ("fetch_req_width", 7),
      ("fetch_req_height", 7)]),
    ("fetch response", "north", 396.57, 451.42, 397.57, +1,
     [("div_phase", 4), ("fetch_rsp_valid", 3), ("fetch_rsp_ready", 3), ("fetch_rsp_last", 3),
      ("fetch_rsp_error", 3), ("fetch_rsp_tag", 10), ("fetch_rsp_data", 288)]),
    ("AXI write", "south", 2.16, 119.24, 118.24, -1,
     [("axi_wdata", 144), ("axi_wstrb", 18), ("axi_wlast", 3), ("axi_wvalid", 3), ("axi_wready", 3),
      ("axi_awvalid", 3), ("axi_awready", 3), ("axi_awaddr", 45), ("axi_awid", 8), ("axi_awlen", 10),
      ("axi_awsize", 5), ("axi_awburst", 4), ("axi_awcache", 6), ("axi_awprot", 5), ("axi_bvalid", 3),
      ("axi_bready", 3), ("axi_bid", 8), ("axi_bresp", 4)]),
    ("AXI read", "south", 135.96, 280.50, 279.50, -1,
     [("axi_rdata", 144), ("axi_rvalid", 3), ("axi_rlast", 3), ("axi_rid", 8), ("axi_rresp", 4), ("axi_rready", 3),
      ("axi_arvalid", 3), ("axi_arready", 3), ("axi_araddr", 45), ("axi_arid", 8), ("axi_arlen", 10),
      ("axi_arsize", 5), ("axi_arburst", 4), ("axi_arcache", 6), ("axi_arprot", 5)]),
    ("scan", "south", 286.50, 398.60, 287.50, +1,
     [("scan_en", 3), ("scan_in", 27), ("scan_out", 27)]),
    ("AHB", "east", 0.0, 94.50, 40.0, +1,
     [("hclk", 3), ("hrst_n", 3), ("ahb_hsel", 3), ("ahb_htrans", 4), ("ahb_hwrite", 3), ("ahb_hsize", 5),
      ("ahb_hready", 3), ("ahb_haddr", 14), ("ahb_hwdata", 36), ("ahb_hreadyout", 3), ("ahb_hresp", 3),
      ("ahb_hrdata", 36), ("ahb_irq", 3)]),
]

# Root clock, divider sync, reset and test clock pins at the middle of the south edge, 0.384 um apart
FIXED = [("div_sync", 282.732), ("scan_clk", 283.116), ("clk", 283.500), ("rst_n", 283.884), ("scan_mode", 284.268)]


def read_ports(path, module):
    """Return (name, direction, width) for each port of the module, in declaration order"""
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    header = re.search(rf"\bmodule\s+{module}\b.*?\)\s*\(\s*(.*?)\)\s*;", source, re.S)
    if not header:
        sys.exit(f"pin map: no module {module} in {path}")
    ports = []
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            sys.exit(f"pin map: cannot read the port declaration '{declaration.strip()}'")
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        if high and int(low) != 0:
            sys.exit(f"pin map: {name} does not count from bit 0")
        ports.append((name, direction, width))
    return ports


def on_track(layer, position, rounding=round):
    origin, step = TRACKS[layer]
    return origin + rounding((position - origin) / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/rfc.sv")
    parser.add_argument("--module", default="rfc")
    parser.add_argument("--out", default="flow/pin_map.csv")
    parser.add_argument("--previous", help="map that the new one must keep: a pin of both that moves stops the run")
    args = parser.parse_args()

    ports = read_ports(args.rtl, args.module)
    by_name = {name: (direction, width) for name, direction, width in ports}
    print(f"pin map: {len(ports)} ports, {sum(width for _, _, width in ports)} bits in {args.rtl}")
    rows = []
    used = set()

    # Place the fixed pins
    for name, position in FIXED:
        if name not in by_name or by_name[name][1] != 1:
            sys.exit(f"pin map: fixed pin {name} is not a one-bit port")
        rows.append((name, by_name[name][0], "south", "M5", on_track("M5", position), "fixed"))
        used.add(name)

    # Lay out each region's groups in bit order, each in a field of its own width and spares
    for region, edge, low, high, anchor, direction, groups in REGIONS:
        layer = EDGE_LAYER[edge]
        edge_low = on_track(layer, anchor, math.ceil if direction > 0 else math.floor)
        reach = edge_low
        pins = 0
        for group, slots in groups:
            if group not in by_name:
                sys.exit(f"pin map: group {group} of region {region} is no port")
            if group in used:
                sys.exit(f"pin map: port {group} is in two groups")
            used.add(group)
            port_direction, width = by_name[group]
            if width > slots:
                sys.exit(f"pin map: {group} has {width} bits and its field {slots} slots, so the field must grow and "
                         "every pin beyond it moves")
            if direction > 0:
                first, reach = reach, reach + slots * PITCH
            else:
                reach = reach - slots * PITCH
                first = reach + PITCH
            for bit in range(width):
                name = f"{group}[{bit}]" if width > 1 else group
                rows.append((name, port_direction, edge, layer, first + bit * PITCH, region))
            pins += width
        west, east = sorted((edge_low, reach - direction * PITCH))
        if west < low + MARGIN - 1e-9 or east > high - MARGIN + 1e-9:
            sys.exit(f"pin map: region {region} reaches {west:.3f} to {east:.3f} um, outside {low + MARGIN:.3f} to "
                     f"{high - MARGIN:.3f} um")
        print(f"pin map: {region:15s} {edge:5s} {layer} {len(groups):2d} groups, {pins:3d} pins, "
              f"{west:8.3f} to {east:8.3f} um with spares")

    missing = [name for name, _, _ in ports if name not in used]
    if missing:
        sys.exit(f"pin map: ports without a region: {' '.join(missing)}")

    # Keep every pin of the previous map where it was
    if args.previous:
        previous = {}
        with open(args.previous) as text:
            for line in text:
                if line.strip() and not line.startswith("#") and not line.startswith("port,"):
                    fields = line.strip().split(",")
                    previous[fields[0]] = (fields[2], fields[3], float(fields[4]))
        moved = [name for name, _, edge, layer, position, _ in rows
                 if name in previous and previous[name] != (edge, layer, round(position, 3))]
        gone = [name for name in previous if name not in {row[0] for row in rows}]
        new = [row[0] for row in rows if row[0] not in previous]
        print(f"pin map: against {args.previous}, {len(moved)} pins moved, {len(gone)} gone, {len(new)} new")
        if moved or gone:
            sys.exit(f"pin map: pins of {args.previous} would move or go: {' '.join((moved + gone)[:20])}")

    # Write the map
    with open(args.out, "w") as out:
        out.write(f"# Pin map of {args.module}, generated by scripts/pin_map.py from the ports of {args.rtl}; "
                  "edit the generator, not this file\n")
        out.write("# position_um is the pin centre along its edge, x on the north and south edges and y on the "
                  "east edge\n")
        out.write("port,direction,edge,layer,position_um,region\n")
        for name, direction, edge, layer, position, region in rows:
            out.write(f"{name},{direction},{edge},{layer},{position:.3f},{region}\n")
    print(f"pin map: wrote {len(rows)} pins to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
