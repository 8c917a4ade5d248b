# ECO
# A change asked for as an ECO runs on the frozen routed database, whose RTL
# and scripts stay as they are.
#
# Each round
#   Read the database and the sign-off parasitics of each corner, remove the
#   fillers, start an incremental global route, make the edits or run the
#   timing repair, legalise with the unchanged cells locked, destroy the wires
#   of every net whose pins changed, end the incremental route, route in detail,
#   fill and connect the supplies again.
#
# RTL changes
#   A functional change is a patch in eco/ that make applies to a copy of the
#   RTL. The changed registers' fan-in cones are copied from its synthesis into
#   the database by register name, and the dead gates are swept.
