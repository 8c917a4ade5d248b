import os
import re
import sys

build = os.environ["FLOW_BUILD"]
top = os.environ["FLOW_TOP"]
views = os.path.join(build, "views")
outline = {}
with open(os.path.join(views, "outline.txt")) as file:
    for line in file:
        name, *values = line.split()
        outline[name] = values
die = [float(value) for value in outline["die"]]
notch = [float(value) for value in outline["notch"]]
routing_layers = outline["routing"]
supply_layer = outline["supply"][0]

# OVERLAP GEOMETRY
# The macro is the bounding box, and the L is given by two rectangles: the part
# below the notch and the part west of it.
x1, y1, x2, y2 = die
nx1, ny1, nx2, ny2 = notch
if not (nx2 == x2 and ny2 == y2 and x1 < nx1 < x2 and y1 < ny1 < y2):
    sys.exit("the notch must sit in the upper east corner of the die")
rectangles = [(x1, y1, x2, ny1), (x1, ny1, nx1, y2)]


def layer_shapes(layer):
    return "    LAYER %s ;\n" % layer + "".join("      RECT %.3f %.3f %.3f %.3f ;\n" % box for box in rectangles)


with open(os.path.join(views, top + ".raw.lef")) as file:
    text = file.read()

# OBSTRUCTIONS
# The abstract fills the whole bounding box on every layer, the notch and
# TopMetal2 included. The L on the routing layers replaces that, so that the
# search block and the chip's TopMetal2 grid see the space that is theirs.
blocks = re.findall(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
if len(blocks) != 1:
    sys.exit("the abstract has %d OBS sections, not one" % len(blocks))
obstructed = re.findall(r"^\s+LAYER (\S+) ;", blocks[0], re.M)
missing = [layer for layer in routing_layers if layer not in obstructed]
if missing:
    sys.exit("the abstract obstructs no %s" % ", ".join(missing))
replacement = "  OBS\n" + layer_shapes("OVERLAP") + "".join(layer_shapes(layer) for layer in routing_layers) + "  END\n"
text = text.replace(blocks[0], replacement)

# SUPPLY PINS
# The abstract lists each supply's rails and straps on Metal1 and Metal5 as pin
# shapes too. The chip joins the block only on the TopMetal1 straps, and the
# lower layers lie under the obstructions.
supplies = 0
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    body = match.group(2)
    if not re.search(r"^    USE (POWER|GROUND) ;", body, re.M):
        continue
    ports = re.findall(r"^    PORT\n(.*?)^    END\n", body, re.M | re.S)
    kept = []
    for port in ports:
        for layer, shapes in re.findall(r"^      LAYER (\S+) ;\n((?:        RECT .*\n)+)", port, re.M):
            if layer == supply_layer:
                kept.append(shapes)
    if not kept:
        sys.exit("supply pin %s has no shape on %s" % (match.group(1), supply_layer))
    head = re.sub(r"^    PORT\n.*", "", body, flags=re.M | re.S)
    pin = "  PIN %s\n%s    PORT\n      LAYER %s ;\n%s    END\n  END %s\n" % (
        match.group(1), head, supply_layer, "".join(kept), match.group(1))
    text = text.replace(match.group(0), pin)
    supplies += 1
if supplies != 2:
    sys.exit("the abstract has %d supply pins, not VDD and VSS" % supplies)

# CLOCK PINS
# The abstract marks every pin as a signal. The ports that the functional
# constraints define clocks on are marked USE CLOCK, so that the chip's clock
# tree and router treat them as clock pins.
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

with open(os.path.join(views, top + ".lef"), "w") as file:
    file.write(text)
print("FLOW abstract with the L outline: %s" % os.path.join(views, top + ".lef"))
