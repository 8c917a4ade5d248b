import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", default="build/flow/final.gds")
parser.add_argument("--setup", default="flow/grenadine_ftr/setup.tcl")
parser.add_argument("--top", default="grenadine_ftr")
parser.add_argument("--report", default="build/own/check_gds.txt")
arguments = parser.parse_args()

lines = []


def finish(passed, reason=""):
    if reason:
        lines.append(reason)
    lines.append("CHECK GDS " + ("PASS" if passed else "FAIL"))
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


# LAYERS
# Names and numbers come from the kit's layer properties.
properties = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
if not properties.is_file():
    finish(False, f"missing layer properties {properties}")
layers = {}
for entry in ElementTree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and (match := re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())):
        layers[name] = (int(match.group(1)), int(match.group(2)))
forbidden = {name: number for name, number in layers.items() if name.split(".")[0] in ("TopMetal2", "TopVia2")}
if "TopMetal2.drawing" not in forbidden or "TopMetal2.pin" not in forbidden or "TopMetal2.text" not in forbidden:
    finish(False, f"the layer properties name no TopMetal2 drawing, pin and text layers: {sorted(forbidden)}")
boundaries = {number for name, number in layers.items() if name.endswith(".boundary") or name.startswith("prBoundary")}

# NOTCH
setup = Path(arguments.setup)
if not setup.is_file():
    finish(False, f"missing flow setup {setup}")
match = re.search(r"^set notch_box \{([-\d. ]+)\}", setup.read_text(), re.M)
if not match or len(match.group(1).split()) != 4:
    finish(False, f"{setup} sets no notch_box of four numbers")
notch = [float(value) for value in match.group(1).split()]

# LAYOUT
gds = Path(arguments.gds)
if not gds.is_file():
    finish(False, f"missing layout {gds}")
layout = db.Layout()
try:
    layout.read(str(gds))
except RuntimeError as error:
    finish(False, f"cannot read {gds}: {error}")
top = layout.cell(arguments.top)
if top is None or top.is_empty():
    finish(False, f"{gds} holds no cell {arguments.top} with content")
lines.append(f"layout {gds}, top cell {arguments.top}, {layout.layers()} layers")

# TOPMETAL2
# Nothing of the block may use TopMetal2, which belongs to the chip level.
upper = 0
for name, (number, datatype) in sorted(forbidden.items()):
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    count = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    if count:
        lines.append(f"{name} ({number}/{datatype}): {count} shapes")
    upper += count
lines.append(f"TopMetal2 and TopVia2 shapes: {upper}")
if upper == 0:
    lines.append("TM2.bR spacing between wide TopMetal2 lines does not apply, because the block draws no TopMetal2")

# NOTCH CONTENT
# A shape that only touches the notch's edge, such as a pin on it, is allowed.
notch_box = db.Box(*[int(round(value / layout.dbu)) for value in notch])
notch_region = db.Region(notch_box)
inside = 0
examples = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in boundaries:
        continue
    iterator = top.begin_shapes_rec_overlapping(index, notch_box)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(iterator.trans())
            if not (db.Region(polygon) & notch_region).is_empty():
                inside += 1
                if len(examples) < 10:
                    examples.append(f"  {info.layer}/{info.datatype} in {layout.cell(iterator.cell_index()).name} at {polygon.bbox().to_dtype(layout.dbu)}")
        iterator.next()
lines.append(f"notch {notch[0]:g} {notch[1]:g} {notch[2]:g} {notch[3]:g} um: {inside} shapes inside")
lines.extend(examples)

finish(upper == 0 and inside == 0)
