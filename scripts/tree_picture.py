"""Picture of the clock tree drivers by stage"""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACED = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    cells = {}
    die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside and text.startswith("- "):
                match = PLACED.match(text)
                if not match:
                    sys.exit(f"tree_picture: unparsed component line in {path}: {text}")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if die is None or not cells:
        sys.exit(f"tree_picture: no die area or no components in {path}")
    return die, cells


def macro_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


# Stages by instance name, drawn in this order so that the few upper cells lie on top
STAGES = [
    ("gates", re.compile(r"^ICG"), None, "#f0a030"),
    ("leaf buffers", None, re.compile(r"^clock_leaf_"), "#30a030"),
    ("pads", None, re.compile(r"^clock_pad_"), "#e02020"),
    ("branches", None, re.compile(r"^clock_branch_"), "#1f4fd0"),
    ("stems", None, re.compile(r"^clock_stem_"), "#8020c0"),
    ("trunk and taps", None, re.compile(r"^clock_trunk_"), "#000000"),
]


def stage_of(name, master):
    for label, by_master, by_name, color in STAGES:
        if by_name is not None and by_name.match(name):
            return label
    if master.startswith("ICG") and not name.startswith("u_clk."):
        return "gates"
    return None


# Read the layout
def_path, lef_dir, picture = sys.argv[1:4]
die, cells = read_def(def_path)
sizes = macro_sizes(lef_dir)
counts = {label: 0 for label, *_ in STAGES}

# Draw the die, macros, other cells and the tree drivers
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tree")
names = ["die", "macro", "cells"] + [label for label, *_ in STAGES]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(db.Box(*die))
for name, (master, x, y, orient) in cells.items():
    if FILL.match(master):
        continue
    width, height = sizes.get(master, (0.5, 0.27))
    stage = stage_of(name, master)
    if width * height > 50:
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
    elif stage is None:
        top.shapes(layers["cells"]).insert(db.Box(x, y, x + 500, y + 270))
    else:
        counts[stage] += 1
        grow = 1800 if stage in ("stems", "trunk and taps") else 900
        top.shapes(layers[stage]).insert(db.Box(x - grow, y - grow, x + grow, y + grow))
print("tree_picture: " + ", ".join(f"{count} {label}" for label, count in counts.items()))
if counts["branches"] == 0 or counts["stems"] == 0:
    sys.exit(f"tree_picture: {def_path} has no branch or stem buffers")

# Render at a fixed width
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = {"die": "#000000", "macro": "#9a9a9a", "cells": "#e4e4e4"}
styles.update({label: color for label, _, _, color in STAGES})
for name in names:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0@1"
    properties.fill_color = int(styles[name][1:], 16)
    properties.frame_color = int(styles[name][1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 260)
print(f"tree_picture: wrote {picture}")
