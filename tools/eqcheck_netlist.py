#!/usr/bin/env python3
"""Equivalence copy of a netlist"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy a Verilog netlist with outputs of its top turned into wires")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--remove", action="append", default=[], help="output port of the top, without its range")
parser.add_argument("--change", metavar="CELL=OTHER", help="give the first instance of CELL the cell OTHER")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# Find the top module
header = re.search(rf"\bmodule\s+\\?{re.escape(arguments.top)}\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"eqcheck_netlist: no module {arguments.top} in {arguments.netlist}")
end = text.find("endmodule", header.end())
body = text[header.end():end]

# Drop the ports from the header
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.lstrip("\\") not in arguments.remove]
if len(ports) - len(kept) != len(arguments.remove):
    sys.exit(f"eqcheck_netlist: {arguments.top} lacks some of the ports {' '.join(arguments.remove)}")
new_header = f"module {arguments.top} ({', '.join(kept)});"

# Declare them as wires
for name in arguments.remove:
    pattern = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?{re.escape(name)}\s*;)"
    body, count = re.subn(pattern, r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_netlist: found no output declaration of {name}")

# Change one gate's function
# Both cells must have the same pins, or the copy is refused later as a netlist that cannot be read.
if arguments.change:
    cell, _, other = arguments.change.partition("=")
    if not cell or not other:
        sys.exit(f"eqcheck_netlist: --change wants CELL=OTHER, not {arguments.change}")
    instance = re.search(rf"^(\s*){re.escape(cell)}(\s+(\S+)\s*\()", body, re.M)
    if not instance:
        sys.exit(f"eqcheck_netlist: no instance of {cell} in {arguments.top}")
    body = body[:instance.start()] + instance.group(1) + other + instance.group(2) + body[instance.end():]
    print(f"eqcheck_netlist: {instance.group(3)} changed from {cell} to {other}")

with open(arguments.copy, "w") as copy:
    copy.write(text[:header.start()] + new_header + body + text[end:])
print(f"eqcheck_netlist: wrote {arguments.copy}" + (f" without {' '.join(arguments.remove)}" if arguments.remove else ""))
