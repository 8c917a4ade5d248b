r19: ECO rounds with limit margins on the r16 layout
====================================================

r17 showed that the ECO rounds left no room between the flow's extraction and
sign-off's: a memory output 1.9% over its capacitance limit and a hold path
0.033 ns worse in sign-off than in the round (r17b). r19 takes the routed r16
database (the clean checkout, built by make up to ``route``) through the func
round of commit 952cc22, in the same clone, with ``make signoff``.

Margins in the round
--------------------

The round now treats every pin within 5% of its slew or capacitance limit,
and repairs hold to 0.05 ns instead of 0.02 ns. A first form listed every pin
with ``report_check_types -max_count``: on r16 that took 23 minutes and still
filled 100,000 rows of slew checks, so the round stopped (a list that fills
its rows is an error). The form of commit 952cc22 lowers the design's slew
limit by 5% for one list of violators, and lists the nets on the memories'
pins one by one, since their limits (0.6 ns at the inputs, 64 fF at the
outputs) are tighter than the design's. On r16 without parasitics that took
4 s for 8,816 pins on 2,345 memory nets; with margins of 50% and 75% it picked
0 and 14 nets, so the lists are read. Capacitance away from the memories is
checked against the plain limits.

The func round
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - r16 round (a1a0a25, no margin)
     - r19 round (952cc22)
   * - extracted setup and hold before the round, slow
     - -1.30 ns, -0.54 ns
     - same database
   * - pins picked at slow
     - 263 over
     - 310 within 5% or over (329 violators of the lowered slew limit)
   * - nets, resized drivers, driver buffers
     - 177, 29, 148
     - 202, 30, 172
   * - setup after the driver buffers, then after repair
     - not recorded
     - -0.272 ns on 21 endpoints, then 0.000 ns
   * - hold buffers
     - not recorded
     - 51, worst hold 0.051 ns
   * - cells changed, nets routed again
     - 253, 518
     - 286, 580
   * - detailed-route violations after each pass
     - 8,567, 1,623, 1,280, 673, 657, 491, 389, 384, 243, 177 (stopped)
     - 9,615, 2,115, 1,863, 1,239, 986, 925, 917 (stopped)

The passes took 6 to 20 minutes each, and the later ones ran on about one
thread: elapsed time equalled CPU time, so one region held the work. The run
was stopped after the seventh pass, because it no longer converged.

Where the route stuck
---------------------

The same round was run again from the same database with the detailed route
stopped after three passes (``-droute_end_iter 2``), and its violation report
was read by location. The counts repeated exactly (9,615, 2,115, 1,863).

.. list-table::
   :header-rows: 1

   * - 100 um square (lower left, um)
     - Violations after three passes
   * - (800, 600)
     - 865
   * - (700, 600)
     - 414
   * - (800, 500)
     - 81
   * - (800, 1100)
     - 45
   * - all others
     - 458, none over 29

1,279 of the 1,863 violations lie within x 700 to 900 um, y 600 to 700 um:
the east mouth of the west lane 0 channel, between the two lane 0 capture
memories (x 30 to 814 um, y 571 to 671 um). It is the place where the first
global route of r16 left 19 tracks over. Shorts on Metal2 (714) and Metal3
(499) lead; the nets that recur are the FFT engine's twiddle ROM nets and
placement buffers. Cell area in 40 x 20 um squares of the routed r16
database, at the channel's height, runs 43% to 89% inside the channel (x 520
to 800 um) and 36% to 70% just beyond its mouth (x 840 to 1,000 um).
Both memories of the lane face the channel, so all their pins leave through
that mouth, and the twiddle ROM and lane 1 derotator cells that the placer put
in the channel compete with them for the same horizontal tracks. The round's
own cells are not crowded there: 7 of its 172 driver buffers sit in that box,
and the pin boxes of 25 of their nets reach into it. The mouth was routed at
full use by the main route, whose global route needed the Metal3 reserve cut
to 0.1, so any net that the round reroutes through it has no room.

Tried and dropped
-----------------

A partial placement blockage over each channel and a 40 um band beyond it,
held to 40% density, was written into the floorplan and run there. It was not
taken into a placement: ``place.tcl`` lifts every blockage for global
placement, because the placer counts a blockage against every lane fence and
stops (GPL-0305), so the channel blockages would either be lifted too or stop
the placer.

Open
----

- r19 has no ECO database, GDS or sign-off run. r17 stays the layout of record.
- The channel mouth needs a floorplan answer before an ECO round on this
  netlist can route: fewer cells in the channels that are not tied to the
  memories, or more horizontal tracks at the mouth.
- r20 (``r20_clean_margins.rst``) routes the same placement with the limits
  taken 20% tight at global route, which should leave the round fewer nets.
