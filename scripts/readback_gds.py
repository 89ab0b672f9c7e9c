# GDS against the abstract

import re
import sys

import pya


# Print the reason and exit with 1, because KLayout exits with 0 on sys.exit with a message
def fail(message):
    print(message)
    sys.exit(1)

gds_file = globals()["gds"]
lef_file = globals()["lef"]
tech_file = globals()["tech"]
top_name = globals()["top"]

# Read the abstract's outline and pin shapes
print(f"readback_gds: {lef_file}")
with open(lef_file) as file:
    lef = file.read()
macro = re.search(rf"^MACRO {re.escape(top_name)}$(.*?)^END {re.escape(top_name)}$", lef, re.M | re.S)
if macro is None:
    fail(f"readback_gds: {lef_file} has no macro {top_name}")
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
if size is None:
    fail(f"readback_gds: {lef_file} gives {top_name} no size")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", macro.group(1), re.M | re.S):
    shapes = []
    for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
        layer = None
        for line in port.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, pya.DBox(*map(float, words[1:5]))))
    pins[pin.group(1)] = shapes
print(f"readback_gds: {top_name} is {width:.3f} x {height:.3f} um with {len(pins)} pins")

# Find the label and pin layers of each metal in the kit's layer map
with open(tech_file) as file:
    tech = file.read()
mapping = {}
for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", tech):
    mapping[name] = (int(layer), int(datatype))
if not any(name.endswith(".LABEL") for name in mapping):
    fail(f"readback_gds: {tech_file} maps no label layers")

# Read the GDS
print(f"readback_gds: {gds_file}")
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [top_name]:
    faults.append(f"top cells {', '.join(tops)}, expected {top_name} alone")
top = layout.cell(top_name)
if top is None:
    fail(f"readback_gds: {gds_file} has no cell {top_name}")

# Compare the outline
box = top.dbbox()
tolerance = layout.dbu
if abs(box.left) > tolerance or abs(box.bottom) > tolerance or abs(box.right - width) > tolerance \
        or abs(box.top - height) > tolerance:
    faults.append(f"bounding box {box}, the abstract is (0,0;{width:.3f},{height:.3f})")
print(f"readback_gds: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

# Gather the labels and pin shapes by layer
labels = {}
pin_shapes = {}
for metal in sorted({layer for shapes in pins.values() for layer, _ in shapes}):
    if f"{metal}.LABEL" not in mapping or f"{metal}.PIN" not in mapping:
        faults.append(f"the layer map has no label or pin layer for {metal}")
        continue
    label_index = layout.find_layer(*mapping[f"{metal}.LABEL"])
    if label_index is not None:
        for shape in top.shapes(label_index).each(pya.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((metal, pya.DPoint(text.x, text.y)))
    pin_index = layout.find_layer(*mapping[f"{metal}.PIN"])
    region = pya.Region()
    if pin_index is not None:
        region = pya.Region(top.begin_shapes_rec(pin_index))
    pin_shapes[metal] = region

# Every pin needs its label on its own layer inside its shape
found = 0
expected = {}
for name, shapes in sorted(pins.items()):
    for layer, rect in shapes:
        expected.setdefault(layer, pya.Region()).insert(pya.Box.from_dbox(rect * (1 / layout.dbu)))
    placed = labels.pop(name, [])
    if not placed:
        faults.append(f"pin {name} has no label")
        continue
    for metal, point in placed:
        if not any(layer == metal and rect.contains(point) for layer, rect in shapes):
            faults.append(f"label {name} on {metal} at {point} lies outside the abstract's pin")
    found += 1

# Every pin rectangle needs a pin shape under it
for layer, region in sorted(expected.items()):
    if layer not in pin_shapes:
        continue
    uncovered = region - pin_shapes[layer]
    for box in uncovered.each():
        faults.append(f"no {layer} pin shape at {box.bbox().to_dtype(layout.dbu)}")
for name in sorted(labels):
    faults.append(f"label {name} names no pin of the abstract")
print(f"readback_gds: {found} of {len(pins)} pins labeled")

if faults:
    for fault in faults[:20]:
        print(f"readback_gds: {fault}")
    fail(f"readback_gds: {len(faults)} faults in {gds_file}")
print(f"readback_gds: {gds_file} matches {lef_file}, outline and {found} pin labels")
