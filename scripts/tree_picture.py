"""Picture of a functional ECO"""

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
                    sys.exit(f"eco_picture: unparsed component line in {path}: {text}")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if die is None or not cells:
        sys.exit(f"eco_picture: no die area or no components in {path}")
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


# Read both layouts
start_def, edited_def, lef_dir, picture = sys.argv[1:5]
die, start = read_def(start_def)
_, edited = read_def(edited_def)
sizes = macro_sizes(lef_dir)
added = [name for name, cell in edited.items() if name not in start and not FILL.match(cell[0])]
removed = [name for name, cell in start.items() if name not in edited and not FILL.match(cell[0])]
print(f"eco_picture: {len(added)} cells added, {len(removed)} removed")

# Draw the die, macros, kept cells, removed and added cells
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "kept", "removed", "added"], 1)}
top.shapes(layers["die"]).insert(db.Box(*die))
for name, (master, x, y, orient) in edited.items():
    if FILL.match(master):
        continue
    width, height = sizes.get(master, (0.5, 0.27))
    if width * height > 50:
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))
    elif name not in start:
        top.shapes(layers["added"]).insert(db.Box(x - 600, y - 600, x + 1100, y + 870))
    else:
        top.shapes(layers["kept"]).insert(db.Box(x, y, x + 500, y + 270))
for name in removed:
    master, x, y, orient = start[name]
    top.shapes(layers["removed"]).insert(db.Box(x - 600, y - 600, x + 1100, y + 870))

# Render at a fixed width
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = {"die": ("#000000", 1), "macro": ("#9a9a9a", 0), "kept": ("#d8d8d8", 0), "removed": ("#1f4fd0", 0),
          "added": ("#e02020", 0)}
for name, (color, hollow) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 260)
print(f"eco_picture: wrote {picture}")
