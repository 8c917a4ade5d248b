r16: clean checkout, repeatable synthesis and the global-route retry
=====================================================================

We built the layout from a fresh clone of commit 9c076f2 with ``make
signoff``, to show that the committed files alone reach GDS. The clone took
the global-route fix (967a551) before its global route and the ECO scripts
(a1a0a25) before its ECO rounds. A stage runs again only when the content of
its inputs changes, so every stage ran the scripts of a1a0a25. Two
problems came up on the way, and detailed routing was slow.

Synthesis did not repeat
------------------------

The clone's netlist differed from the one that r11 and r14 had placed,
although the inputs' hash was the same: identical cells (85,456 instances),
different internal names, and so 1,840 tie cells after splitting against
1,855 and a different placement. Two runs in one folder differed too. The
RTLIL written right after generic synthesis was identical in every run, and
mapping that file in a fresh session gave identical netlists, so the order
varied inside the elaborating session. ``read_slang --threads 1`` and
``YOSYS_MAX_THREADS=1`` did not help. Since commit 9c076f2 the mapping runs
in a second Yosys session from ``generic.il``. Three runs in three folders
then gave byte-identical netlists.

Global route left 19 tracks over
--------------------------------

The new netlist's placement stopped at the first global route (50 rounds)
with 19 tracks over, all horizontal, in one column of routing cells at x 806
to 814 um, y 562 to 670 um. That is the east mouth of the west lane 0
channel, where the lane's read data, its derotator and part of the FFT
engine's twiddle ROM leave the channel. r14's placement had routed there with
none. Commit 967a551 routes once more with the Metal3 adjustment at 0.1 where
a full route leaves overflow:

.. code-block:: text

   FLOW global route first: overflow of 19, Metal3 adjustment lowered to 0.1
   FLOW after repair at global route
   worst slack max -0.04
   tns max -0.16

The run then went on from the saved ``hold`` database with the same stages.

Detailed route
--------------

Detailed routing on eight threads ended clean after 97 minutes: 31,828
violations after the first pass, 614 after the fourth, 41 after two
guide-tile passes, and none after the second stubborn-tile pass. The first
antenna round found 67 nets and the second 7.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31828.     (first pass)
   [INFO DRT-0199]   Number of violations = 614.       (fourth pass)
   [INFO DRT-0199]   Number of violations = 0.         (9th, stubborn tiles)
   FLOW antenna round 1: 67 nets
   FLOW antenna round 2: 7 nets

r14, the same flow on the older netlist, was routed again from its global
routes. Its guide-tile passes took 20 to 40 minutes each, mostly on one
thread, and left 69, 53 and 51 violations, so it was stopped without a routed
database.

ECO rounds
----------

The route stage took 8,342 s with its three antenna rounds. Extracted at sign-off's RC corners, the routed
database read setup -1.30 ns (TNS -21.02 ns) and hold -0.54 ns in func before
the ECO rounds, against the -1.22 ns that sign-off read on r11. The func round, with the
driver buffers of commit cbfc1cd, found 263 pins over their limits at the slow
corner and treated 177 nets (148 buffers, 29 resized drivers), changing 253
cells and routing 518 nets again. Its detailed route converged slowly, from
8,567 violations after the first pass to 657 after the fifth and 177 after
the ninth, at 7 to 10 minutes a pass. r17's func round, with 279 nets, went
from 4,171 to none in five passes.

Not recorded here: the end of the ECO rounds, the GDS and a whole sign-off
run of r16, which had not finished when this record was written. Until then
r17 stays the layout of record.
