# GDS merge

import re
import sys

import pya


# Print the reason and exit with 1, because KLayout exits with 0 on sys.exit with a message
def fail(message):
    print(message, flush=True)
    sys.exit(1)

# Values from the command line (klayout -rd NAME=VALUE)
tech_file = globals()["tech"]
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds_files"].split()
out_file = globals()["out"]
top_name = globals()["top"]
allow_empty = re.compile(globals()["allow_empty"])

# Read the DEF with the platform's layer map and every LEF by its full path
print(f"gds: {def_file} with {len(lef_files)} LEF files")
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"gds: the DEF has no cell {top_name}")

# Empty the cells that the LEF views made, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's GDS
for gds in gds_files:
    print(f"gds: reading {gds}")
    layout.read(gds)

# Keep the design's own tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Stop on a cell without layout, unless it may stay empty
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error, {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    fail(f"gds: {errors} errors, nothing written")

merged.write(out_file)
print(f"gds: wrote {out_file}")
