import os
import sys

build = os.environ["FLOW_BUILD"]
top = os.environ["FLOW_TOP"]
outline = {}
with open(os.path.join(build, "views", "outline.txt")) as file:
    for line in file:
        name, *values = line.split()
        outline[name] = [float(value) for value in values]
die = outline["die"]
notch = outline["notch"]

# OVERLAP GEOMETRY
# The macro is the bounding box, and the L is given by two rectangles on the
# overlap layer: the part below the notch and the part west of it.
x1, y1, x2, y2 = die
nx1, ny1, nx2, ny2 = notch
if not (nx2 == x2 and ny2 == y2 and x1 < nx1 < x2 and y1 < ny1 < y2):
    sys.exit("the notch must sit in the upper east corner of the die")
rectangles = [(x1, y1, x2, ny1), (x1, ny1, nx1, y2)]

with open(os.path.join(build, "views", top + ".raw.lef")) as file:
    text = file.read()
marker = "  OBS\n"
if text.count(marker) != 1:
    sys.exit("the abstract has %d OBS sections, not one" % text.count(marker))
overlap = "    LAYER OVERLAP ;\n" + "".join("      RECT %.3f %.3f %.3f %.3f ;\n" % box for box in rectangles)
text = text.replace(marker, marker + overlap)

with open(os.path.join(build, "views", top + ".lef"), "w") as file:
    file.write(text)
print("FLOW abstract with the L outline: %s" % os.path.join(build, "views", top + ".lef"))
