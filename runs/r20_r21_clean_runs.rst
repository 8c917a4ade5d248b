r20 and r21: clean checkouts with global-route margins and thinned channels
==========================================================================

Both runs are ``make signoff OWN_CORES=6`` in fresh clones, each stage built
by make. r20 tests the limits taken 20% tight at global route (commit
45dbcc0) on r16's placement; r21 adds the lane channel rows taken out
(commit 12baded), which changes the placement.

r20: same placement, limits 20% tight at global route
-----------------------------------------------------

The clone of commit e858a9f built synthesis to the ``hold`` stage, then took
commit 45dbcc0 by pull and went on from global route. Its files up to
``hold`` are byte for byte those of r16, built in another clone hours
earlier:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits), r16 and r20
   * - ``synth.v``
     - a2e0b58eff93b17f
   * - ``place.odb``
     - b715882804da829b
   * - ``cts.odb``
     - 5b5fcec2ea57562d
   * - ``hold.odb``
     - 5e3ce3c7674c0e3f

Global route, against r16 on the same placement:

.. list-table::
   :header-rows: 1

   * - Item
     - r16 (margin 5%)
     - r20 (margin 20%, second repair)
   * - first route overflow, then with Metal3 at 0.1
     - 19, then 0
     - 19, then 0
   * - first design repair
     - 70 buffers on 67 nets
     - 165 buffers on 170 nets
   * - design repair after the full route again
     - none
     - 41 buffers on 60 nets
   * - setup and hold after repair (func, scan enable free)
     - -0.04 ns, -1.87 ns
     - -0.30 ns, -0.94 ns
   * - pins over a limit at the end of the stage (report lines)
     - 26
     - 17
   * - stage time
     - 2,778 s
     - 2,971 s

The pins still over at the end of the stage sit on nets that the antenna
diodes, added after the last repair, load further.

Detailed route ended clean after twelve passes (31,699 violations after the
first, 619 after the fourth, none after the twelfth). The antenna rounds
found 70, 4 and 2 nets; the stage took 7,484 s.

The func ECO round (commit 952cc22's script, as in r19) then met half the
work of r19 on r16's routes:

.. list-table::
   :header-rows: 1

   * - Item
     - r19 (r16's routes)
     - r20
   * - extracted setup, TNS and hold at slow before the round
     - -1.30 ns, -21.02 ns, -0.54 ns
     - -2.45 ns, -12.09 ns, -0.03 ns
   * - pins within 5% of a limit or over, at slow
     - 310
     - 130
   * - nets, resized drivers, driver buffers
     - 202, 30, 172
     - 101, 25, 76
   * - setup after the driver buffers, then after repair
     - -0.272 ns, 0.000 ns
     - -0.143 ns, 0.000 ns
   * - hold buffers, worst hold after repair (flow)
     - 51, 0.051 ns
     - 24, 0.052 ns
   * - cells changed, nets routed again
     - 286, 580
     - 153, 312

The round then stopped at its incremental global route with GRT-0232
(routing congestion too high), where r19's round, with nearly twice the
nets, had gone on to detailed routing. Since commit a27271c the incremental
route keeps its routes despite overflow, writes where it is, and leaves the
rest to detailed routing. Taking that commit into the r20 clone by pull also
took the channel change of r21, which would have rebuilt r20 from its
floorplan, so that make was stopped at once and r20's round was run again
outside make, with the same script and the SPEF files that the stopped round
had just extracted from the same database.

Run again, the incremental route ended with overflow (GRT-0115; no report
file was written), and the detailed route converged in five passes: 4,952,
320, 227, 6 and 0 violations, against r19's 9,615 to 917 over seven passes
without converging. The antenna check then found 20 nets; the diode repair
inserted 48 diodes, and the detailed route after it stopped at once with
DRT-0352 (input route guides are congested). The diode repair routes its
diodes with the global router of the same session, which still held the
round's overflow, while the main route's antenna rounds start from guides
read from a file and ran clean. The round's own routes were clean, so the
miss was in the script's antenna step. Since commit 476855e the antenna
step, fill and views run in a session of their own. The round run once more
that way (outside make, as before) repeated its routes exactly (4,952 to 0
in five passes), inserted the diodes for the 20 nets and routed them clean
(728, 28, 12 and 0 violations), and saved r20's func ECO database (272,918
cells with fill). The shift round, GDS and sign-off of r20 were not run.

r21: channel rows taken out
---------------------------

The clone of commit 12baded built every stage. The floorplan takes 10 rows
(600.34 to 642.34 um in the lower channels, 1,103.02 to 1,145.02 um in the
upper ones) out of each of the four lane channels within the columns, and
keeps 5 rows along each memory's pin edge.

.. list-table::
   :header-rows: 1

   * - Item
     - r20 (r16's placement)
     - r21
   * - cell area in the lane 0 channel's middle (y 600 to 640 um, x 520 to
       800 um), 40 x 20 um squares at the ``hold`` stage
     - 45% to 88%
     - 0%
   * - cell area in the kept rows (y 580 to 600 and 640 to 660 um)
     - 41% to 86%
     - 49% to 92%
   * - cell area just beyond the lane 0 mouth (x 840 to 1,000 um)
     - 36% to 70%
     - 44% to 66%
   * - first global route overflow
     - 19, retried with Metal3 at 0.1
     - 0 at Metal3 0.2
   * - setup and TNS before repair at global route
     - -1.88 ns, -90.84 ns
     - -1.63 ns, -78.22 ns
   * - first design repair, second design repair
     - 165 buffers on 170 nets, 41 on 60
     - 82 buffers on 91 nets, 15 on 22
   * - setup, TNS and hold after repair (func, scan enable free)
     - -0.30 ns, -0.42 ns, -0.94 ns
     - -0.09 ns, -0.66 ns, -0.25 ns
   * - pins over a limit at the end of the stage (report lines)
     - 17
     - 15
   * - global route stage time
     - 2,971 s
     - 830 s
   * - place stage time
     - 682 s
     - 514 s

The project's floorplan check (``make check-floorplan`` on each run's
``place.odb``, start stage; 30 passed in both) measures the cells between the
halos of each channel at global placement:

.. list-table::
   :header-rows: 1

   * - Channel
     - r20
     - r21
   * - lane 0, lane 1, lane 2, lane 3
     - 26%, 32%, 20%, 26%
     - 16%, 20%, 14%, 17%
   * - comb (between the two comb memories)
     - 37%
     - 51%
   * - utilisation over the L
     - 54.8%
     - 54.8%

Part of the logic that left the lane channels went to the comb channel, whose
rows were not touched; that mouth is the one to watch in r21's routes.

The channel change is judged at global route: the overflow at the lane 0
mouth is gone without the Metal3 retry, and the stage takes a third of the
time. Whether the detailed route and the ECO rounds converge there is not yet
known.

State when this record was written
----------------------------------

r20 has its func ECO database (above). r21 (with commit a27271c taken by pull
for its ECO rounds) routed clean (29,083 violations after the first pass,
none after the eighth; antenna rounds of 53 and 7 nets; 5,439 s against
r20's 7,484 s). Its func round, under make, picked 164 pins (115 nets, 15
resized drivers, 100 driver buffers, 42 hold buffers), with extracted setup
-1.60 ns, TNS -14.60 ns and hold -0.06 ns before it; its incremental global
route had no overflow, and its detailed route was clean after six passes
(4,201, 307, 234, 1, 1, 0).

r21 then reached GDS under its own ``make signoff``: the func round saved its
database (2,007 s, 9 antenna nets in the round's own session, routed clean),
the shift round found setup met and hold -0.08 ns (TNS -0.15 ns) at the slow
corner before it, picked 42 pins (17 resized drivers, 3 driver buffers),
added 6 hold buffers (0.053 ns in the flow), found no overflow at its
incremental global route and routed clean (969, 60, 28, 0), and the GDS was
streamed (final database 264,116 cells with fill; stage times 1,750 s and
17 s). Stage times from synthesis to GDS add to 12,261 s (3 h 24 min).

The make then wrote its stage timing reports and its layout picture
(``r21_layout.png`` here, drawn by ``flow/lib/layout_image.py``), and stopped
in the project's floorplan check on the final database, which called a wire
method that this OpenROAD lacks (``getShapes``), so the sign-off run did not
start. Since commit 1e8e810 the check reads the wires with the wire decoder;
on r21's final database it passed 31 checks (signals on Metal1 to Metal5),
and with Metal5 taken out of the flow's signal layers it failed as it should.
r21 has no sign-off run yet, and no figure of its final layout is claimed
beyond the flow's own lines above.

The project's clock-tree script on r21's final database (func, slow, its own
extraction at nominal RC, since r21 has no sign-off SPEF) gave core_clk 1.836
to 2.851 ns, skew 1.014 ns (FAIL against 0.8 ns; r17 1.08 ns), hclk 0.610 ns
with 0.021 ns, and lanes 0.754 to 0.803 ns with 0.193 to 0.230 ns (pass).
The memory clock window of the current flow has not brought core_clk within
its skew target. The script's other three sessions were not run.

.. image:: r21_layout.png
   :alt: r21 routed layout: the lane channels between the west and east
         memory columns are empty of cells in their middle rows
