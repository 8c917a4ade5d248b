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

# CLOCK PINS
# The abstract marks every pin as a signal. The ports that the functional
# constraints define clocks on are marked USE CLOCK, so that the chip's clock
# tree and router treat them as clock pins.
import re

clock_ports = []
with open(os.environ["FLOW_SDC_func"]) as file:
    for line in file:
        match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if match:
            clock_ports.append(match.group(1))
if not clock_ports:
    sys.exit("no create_clock on a port in %s" % os.environ["FLOW_SDC_func"])
for port in clock_ports:
    pattern = r"(  PIN %s\n(?:    .*\n)*?    USE )SIGNAL( ;)" % re.escape(port)
    text, count = re.subn(pattern, r"\1CLOCK\2", text, count=1)
    if count != 1:
        sys.exit("the abstract has no signal pin %s" % port)

with open(os.path.join(build, "views", top + ".lef"), "w") as file:
    file.write(text)
print("FLOW abstract with the L outline: %s" % os.path.join(build, "views", top + ".lef"))
