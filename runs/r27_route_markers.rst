r27: detailed routing markers at the memory pin edges
=====================================================

r27 is ``make flow`` of commit 5c9a694 in the project folder. Its build
folder was seeded with r26's databases up to the shift hold stage at global
route, whose inputs 5c9a694 leaves unchanged. A clean build of the same commit
from an empty folder (c1, run alongside at low priority) gave byte-identical
``synth.v``, ``chains.odb``, ``cts.odb``, ``hold.odb``, ``groute.odb``,
``hold_groute.odb`` and guide files, and was stopped once it reached detailed
routing. 5c9a694 stops each detailed route after 20 passes and routes the nets
named by the markers left again from their guides, in up to three rounds.

What the router did
-------------------

The first 20 passes repeated r26's pass for pass::

    34454 12899 11602 1809 1052 943 883 773 672 601
    194 180 126 98 52 52 13 17 17 11 11

They took 1 h 43 min on 14 threads. The first rip-up round routed the 11
named nets again and ended with 14 markers after another 20 passes (51 min),
in the same places. The second round was stopped at its fourth pass (71
markers), since the rip-up gave back the markers it removed.

.. list-table:: Markers after the first rip-up round
   :header-rows: 1

   * - Layer
     - Place (um)
     - Nets
     - Lies
   * - Metal5
     - 769.7 to 813.2, y 672.3 to 674.6 (4 markers)
     - among them ``cap_rdata`` inputs from repair buffers in lane 0's
       channel and a hold buffer's output into the channel
     - between the pin edge of lane 0's upper memory (y 671.34) and its first
       strap (y 675.34)
   * - Metal4
     - x 572.5 and 1,781.7, y 674.8 to 678.0 (6 markers, two places)
     - a ``cap_rdata`` input and a repair-buffer net against VDD and VSS
     - on the upper memories' Metal4 supply pins where that first strap
       crosses them, lanes 0 and 3
   * - Metal5
     - 703.6 to 1,800.5, y 1,070.5 to 1,072.4 (4 markers)
     - a ``cap_rdata`` input, ``A_ADDR`` nets of both memories
     - between the first strap (y 1,068.68) and the pin edge (y 1,074.02) of the
       lower memories of lanes 1 and 2

After the second pass the 12,899 markers already crowded the channel mouths:
x 600 to 850 um at y 600 to 700 and 1,050 to 1,100 um, and x 1,700 to
1,900 um at the same heights, with up to 358 markers in a 50 um square. The
west channel mouths hold twice r24's hold buffers (109 and 105 against 51 and
50), on the memory inputs, because the memory clocks now come closer to the
register clocks (0.26 to 0.52 ns ahead of the latest register at the tree
stage, against 0.5 to 0.7 ns on r24). r26 has 893 hold buffers and 1,417 clock delay buffers against 531 and
1,045 on r24.

Cause and fix
-------------

Every memory grid put its first Metal5 strap 5 um inside the macro from its
bottom edge and repeated it every 10 um, so the strap nearest the pin edge
stood 4 um inside it (5.34 um on memories whose pin edge is on top). The
wires that leave a crowded channel mouth over the memory have only that
corridor to turn and to drop their vias in, and the router kept shorting
there. Rip-up cannot fix a marker that the layout forces, so the rounds only
cost time.

a673445 builds a grid for each memory type and orientation and keeps the
strap nearest the pin edge 15 um inside it (25 um on the comb memory with its
pin edge on top). The straps still cross the short ``VDD!`` pins, which run
38.8 um in from the pin edge, and the pdn stage's grid check passes. The
rip-up rounds stay in the flow for markers that a route leaves in the open.

Not run
-------

r27 did not reach the ECO rounds, so it has no routed skew, no timing after
routing and no sign-off run.
