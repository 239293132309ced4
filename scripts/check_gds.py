# ------------------------------------------------------------------
# check_gds.py  Stream of a hand-off GDS, against its abstract
# ------------------------------------------------------------------

# Run as klayout -b -r check_gds.py -rd gds=FILE -rd lef=FILE -rd top=NAME.

import os
import re
import sys
from collections import defaultdict

import pya

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


# ================================================================
# Layer numbers of the kit
# ================================================================
# Pin shapes (PIN) and their labels (NAME .../PIN) as the stream wrote them
kit_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
pin_layer = {}
label_layer = {}
drawing_layer = {}
with open(kit_map) as map_file:
    for line in map_file:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kinds, number, datatype = fields
        if name == "NAME" and kinds.endswith("/PIN"):
            label_layer[(int(number), int(datatype))] = kinds.split("/")[0]
        elif kinds == "PIN,LEFPIN":
            pin_layer[name] = (int(number), int(datatype))
        elif kinds.startswith("NET"):
            drawing_layer[(int(number), int(datatype))] = name
if not label_layer or not pin_layer:
    fail("no pin or label layers read from " + kit_map)

# ================================================================
# Abstract
# ================================================================
# Pin rectangles by name and layer, in microns
lef_pins = defaultdict(list)
lef_size = None
with open(lef) as lef_file:
    pin = None
    layer = None
    for line in lef_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef_size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            lef_pins[pin].append((layer, [float(value) for value in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
print("abstract  %s: %d pins, outline %s" % (lef, len(lef_pins), lef_size))

# ================================================================
# Stream
# ================================================================
layout = pya.Layout()
layout.read(gds)
unit = layout.dbu

top_cells = [cell.name for cell in layout.top_cells()]
print("stream    %s: top cells %s, %d cells, %d layers" % (gds, " ".join(top_cells), layout.cells(), layout.layers()))
if top_cells != [top]:
    fail("expected the single top cell %s, found %s" % (top, " ".join(top_cells)))
    sys.exit(1)
top_cell = layout.cell(top)

# Every drawn routing layer and whether the hierarchy has shapes on it
print("%-10s %-8s %12s" % ("layer", "gds", "top shapes"))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key in drawing_layer:
        count = top_cell.shapes(index).size()
        print("%-10s %-8s %12d" % (drawing_layer[key], "%d/%d" % key, count))

bounds = top_cell.bbox()
outline = (bounds.width() * unit, bounds.height() * unit)
print("bounding box %.3f x %.3f um" % outline)
if lef_size is not None and (abs(outline[0] - lef_size[0]) > 0.01 or abs(outline[1] - lef_size[1]) > 0.01):
    fail("stream outline %.3f x %.3f differs from the abstract's %.3f x %.3f" % (outline + lef_size))

# ================================================================
# Pin labels against the abstract
# ================================================================
labels = defaultdict(list)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in label_layer:
        continue
    for shape in top_cell.shapes(index).each(pya.Shapes.STexts):
        text = shape.text
        labels[text.string].append((label_layer[key], text.x * unit, text.y * unit))


def inside(point, rect, margin=0.001):
    x, y = point
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


matched = 0
for name, rects in sorted(lef_pins.items()):
    if name not in labels:
        fail("pin %s of the abstract has no label in the stream" % name)
        continue
    placed = [(layer, x, y) for layer, x, y in labels[name]
              if any(layer == rect_layer and inside((x, y), rect) for rect_layer, rect in rects)]
    if not placed:
        fail("pin %s: no label lies on its abstract shape (%s)" % (name, labels[name][0]))
        continue
    matched += 1
for name in sorted(set(labels) - set(lef_pins)):
    fail("label %s in the stream is no pin of the abstract" % name)

print("pins with a label on their abstract shape: %d of %d" % (matched, len(lef_pins)))
if failures:
    print("GDS CHECK FAIL  %d findings" % len(failures))
    sys.exit(1)
print("GDS CHECK PASS")
