import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/flow/views")
parser.add_argument("--setup", default="flow/grenadine_ftr/setup.tcl")
parser.add_argument("--top", default="grenadine_ftr")
parser.add_argument("--report", default="build/own/check_views_gds.txt")
arguments = parser.parse_args()

# The grid's rails and straps end up to 0.63 um past the south and north die
# edges, as pdngen draws them. A shape further out, or any shape in the notch,
# fails.
OVERHANG_UM = 1.0

lines = []
failures = []


def fail(text):
    failures.append(text)
    lines.append("FAIL " + text)


def finish():
    lines.append("CHECK VIEWS gds " + ("FAIL" if failures else "PASS"))
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def need(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
        finish()
    return Path(path)


# OUTLINE
setup = need(arguments.setup).read_text()
outline = {}
for name in ("die_box", "notch_box"):
    match = re.search(r"^set %s \{([-\d. ]+)\}" % name, setup, re.M)
    if not match or len(match.group(1).split()) != 4:
        fail(f"{arguments.setup} sets no {name} of four numbers")
        finish()
    outline[name] = [float(value) for value in match.group(1).split()]
die = db.DBox(*outline["die_box"])
notch = db.DBox(*outline["notch_box"])

# LAYERS
# Names and numbers come from the kit's layer properties.
properties = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
layers = {}
for entry in ElementTree.parse(need(properties)).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and (match := re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())):
        layers[name] = (int(match.group(1)), int(match.group(2)))
for metal in ("Metal2", "Metal3", "TopMetal1", "TopMetal2"):
    for purpose in ("drawing", "pin", "text"):
        if f"{metal}.{purpose}" not in layers:
            fail(f"the layer properties name no {metal}.{purpose}")
if failures:
    finish()
boundaries = {number for name, number in layers.items() if name.endswith(".boundary") or name.startswith("prBoundary")}
chip_layers = {number for name, number in layers.items() if name.split(".")[0] in ("TopMetal2", "TopVia2")}

# ABSTRACT
lef = need(Path(arguments.views) / f"{arguments.top}.lef").read_text()
macro = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (arguments.top, arguments.top), lef, re.M | re.S)
if not macro:
    fail(f"the abstract has no macro {arguments.top}")
    finish()
body = macro.group(1)
size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
if not size or (float(size.group(1)), float(size.group(2))) != (die.width(), die.height()):
    fail(f"abstract size {size.groups() if size else None} against the die {die}")


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        if match := re.match(r"\s+LAYER (\S+) ;", line):
            layer = match.group(1)
        elif match := re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
            found.append((layer, db.DBox(*[float(value) for value in match.groups()])))
        elif re.match(r"\s+(POLYGON|PATH|VIA)\b", line):
            fail(f"the abstract has a shape this check cannot read: {line.strip()}")
    return found


pins = {}
uses = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    pins[match.group(1)] = shapes(match.group(2))
    use = re.search(r"^\s+USE (\S+) ;", match.group(2), re.M)
    uses[match.group(1)] = use.group(1) if use else "SIGNAL"
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
obstructions = shapes(obstruction.group(1)) if obstruction else []
lines.append(f"abstract: {len(pins)} pins, {len(obstructions)} obstruction shapes")

# THE L
the_l = db.Region(die.to_itype(0.001)) - db.Region(notch.to_itype(0.001))
overlap = db.Region([box.to_itype(0.001) for layer, box in obstructions if layer == "OVERLAP"])
if (overlap ^ the_l).merged().area() != 0:
    fail("the abstract's overlap geometry is not the die less the notch")
else:
    lines.append(f"overlap: the L, {the_l.area() / 1e6:.0f} um2 of the {die.area():.0f} um2 box")
for layer, box in [(layer, box) for name in pins for layer, box in pins[name]] + obstructions:
    if box.overlaps(notch):
        fail(f"abstract shape on {layer} at {box} in the notch")
    if layer in ("TopMetal2", "TopVia2"):
        fail(f"abstract shape on {layer} at {box}")

# LAYOUT
gds = need(Path(arguments.views) / f"{arguments.top}.gds")
layout = db.Layout()
layout.read(str(gds))
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"the GDS has top cells {tops}, not {arguments.top} alone")
    finish()
top = layout.top_cell()
dbu = layout.dbu


def layer_index(name):
    number = layers[name]
    return layout.find_layer(number[0], number[1])


# LABELS AGAINST PINS
# Each signal pin of the abstract has its label on its layer's text purpose,
# inside a pin shape equal to the abstract's.
labels = {}
for name, number in layers.items():
    if not name.endswith(".text"):
        continue
    index = layout.find_layer(*number)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, []).append((name.split(".")[0], shape.text.trans.disp.to_dtype(dbu)))
signal = 0
for name, pin_shapes in sorted(pins.items()):
    if uses[name] in ("POWER", "GROUND"):
        continue
    signal += 1
    for layer, box in pin_shapes:
        found = [point for metal, point in labels.get(name, []) if metal == layer and box.contains(point)]
        if not found:
            fail(f"pin {name}: no {layer} label inside {box}, labels {labels.get(name)}")
            continue
        index = layer_index(f"{layer}.pin")
        region = db.Region(top.begin_shapes_rec_overlapping(index, db.DBox(found[0], found[0]).enlarged(0.001, 0.001))) if index is not None else db.Region()
        boxes = [polygon.bbox().to_dtype(dbu) for polygon in region.merged().each()]
        if box not in boxes:
            fail(f"pin {name}: GDS pin shapes {boxes} at its label, abstract {box}")
for name in labels:
    if name not in pins:
        fail(f"GDS label {name} is not a pin of the abstract")
lines.append(f"labels: {signal} signal pins, each labelled on its own layer inside a pin shape equal to the abstract's")

# SUPPLY PINS
index = layer_index("TopMetal1.pin")
supply_region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
for supply in ("VDD", "VSS"):
    if not any(metal == "TopMetal1" for metal, point in labels.get(supply, [])):
        fail(f"supply {supply} has no TopMetal1 label")
    straps = db.Region([box.to_itype(dbu) for layer, box in pins.get(supply, [])])
    if straps.is_empty() or not (straps - supply_region).is_empty():
        fail(f"supply pin {supply}: the abstract's straps are not all TopMetal1 pin shapes of the GDS")
    else:
        lines.append(f"supply {supply}: {straps.count()} TopMetal1 straps of the abstract drawn as pin shapes and labelled")

# CHIP LAYERS, NOTCH AND BOX
notch_region = db.Region(notch.to_itype(dbu))
reach = db.DBox()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    number = (info.layer, info.datatype)
    extent = top.dbbox_per_layer(index)
    if extent.empty():
        continue
    if number in chip_layers:
        fail(f"shapes on {number}, a layer that belongs to the chip, within {extent}")
    if number in boundaries:
        if extent != die:
            fail(f"boundary {number} is {extent}, not the die {die}")
        continue
    inside = db.Region(top.begin_shapes_rec_overlapping(index, notch)) & notch_region
    if not inside.is_empty():
        fail(f"{inside.count()} shapes on {number} in the notch, first {inside[0].bbox().to_dtype(dbu)}")
    reach += extent
overhang = max(die.left - reach.left, die.bottom - reach.bottom, reach.right - die.right, reach.top - die.top)
if overhang > OVERHANG_UM:
    fail(f"shapes reach {overhang:.2f} um past the die ({reach})")
lines.append(f"layout: {reach} against the die {die}, {overhang:.2f} um of overhang at most, nothing in the notch or on TopMetal2")
finish()
