r29: register stage in the comb multiplier, estimate and spare cells
=====================================================================

r29 is the layout of release 1.1, built by ``make flow`` and ``make views``
from an empty build folder at commit 7c9ad77 in one go. Against r28 it has
three changes:

- the comb update's multiplier registers its pre-adders, so the multiplier
  cycle starts at a flop, and the update's comb read moves one cycle later
  with the loop kept at four cycles (54f6a94);
- global-route timing takes Metal5 at its extracted capacitance and each
  corner's extraction factor, balancing chains never pass the latest
  register, and 81 spare-cell groups are placed after global placement
  (4775570);
- the place stage moves a read register that lies behind its memory to the
  memory's pin edge (7a9c114, 7c9ad77).

Trials before the build
-----------------------

Each trial ran from an empty build folder to the tree stage or global route
and was judged there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, change
     - Latest register before balancing (ns)
     - Tree after balancing (ns)
     - Outcome
   * - r29a
     - register stage only (working tree of 54f6a94)
     - 2.876
     - 2.479 to 3.056, skew 0.577
     - global route -1.73 ns before repair, 0.00 after, on the old estimate; the top rose in
       every balancing round
   * - r29b
     - r29a with a fence for the multiplier at the comb channel's east mouth
     - 3.007
     - 3.215 after two rounds
     - stopped in the tree stage
   * - r29c
     - 4775570: Metal5 estimate, bounded balancing chains, spare cells
     - 3.045 (lower comb memory's port A pin gate)
     - 2.524 to 3.084
     - stopped at global route
   * - r29d
     - 7a9c114: read registers behind or beside a memory moved to its pins
     - 3.217 (a capture memory's pin gate)
     - 2.672 to 3.197
     - stopped in the tree stage

On r28 the latest register before balancing was at 2.547 ns.

- r29a: the multiplier's cells spread from x 78 to 1,081 um and y 1,238 to
  1,748 um, south and west of the lower comb memory, as on r28. Balancing
  rounded its chains to the nearest buffer, so a branch just below the top
  could pass it, and the top rose by 0.18 ns over four rounds.
- r29b: the fence (x 1,170 to 1,557 um, y 1,383 to 1,773 um, 55% full) held
  the multiplier and its operand registers at the channel's mouth, beside the
  accumulators. The accumulators followed it into the mouth, and the comb
  channel's clock buffer took 334 sinks of the comb update's gated clock,
  fed from 517 um away.
- r29c: the latest branch before balancing was the clock gate of the lower
  comb memory's port A read registers, 0.36 ns behind the next one. 12 of its
  32 registers lay south of the memory and 20 at its pins in the comb
  channel, so the gated net ran round the memory.
- r29d: the place stage moved every read register on the far side of its
  memory. That also took 18 registers of a capture memory from the spine,
  beside the memory, to its pins, while its clock gate stayed in
  the spine. The rule now moves only registers within the memory's width.

Placement and tree
------------------

The place stage moved 12 read registers of the lower comb memory's port A
from south of the memory to its pin edge in the comb channel. The tree's
latest branch before balancing was then the FFT engine's clock gate at
2.702 ns, and balancing held the top within 0.012 ns over four rounds
(910, 67, 10 and 9 buffers)::

   FLOW balancing round 1: core_clk registers 1.226 to 2.702 ns in 250 branches, 910 buffers added
   FLOW tree after balancing: core_clk registers 2.204 to 2.708 ns, memories 2.007 to 2.465 ns, skew 0.702 ns

The skew at the tree stage, 0.702 ns, is over the 0.66 ns that we hold the
stage to. The two east capture memories set its bottom at 2.007 ns: their
reads had 0.229 and 0.265 ns of slack at the tree stage, so they took no
delay at a read margin of 0.15 ns. On r28 the same reads had 0.67 to
0.86 ns at the tree stage on the old estimate, and the worst of them
ended at +0.027 ns at sign-off. A trial from r29's chains stage with a read
margin of 0.05 ns (r29e) delayed those memories by one buffer and read
0.593 ns of skew, with the worst read at 0.111 ns at the tree stage.

A second trial from the same stage with a read margin of 0.10 ns (r29f) read
0.602 ns at the tree stage and met setup and hold at global route after
repair (0.00 ns on the lockup latches, TNS 0, hold +0.02 ns)::

   FLOW tree after balancing: core_clk registers 2.204 to 2.708 ns, memories 2.106 to 2.465 ns, skew 0.602 ns

Its worst read is again 0.111 ns at the tree stage, on the upper east
capture memory (``g_cap[3].g_sym[1]``), since the next 0.12 ns buffer step
lands on the same count as at 0.05 ns. r29f was then routed and taken
through both ECO rounds and GDS (``make final gds``, after r29r), and its
final database was timed by ``signoff run --only parasitics,slack`` in its
own folder and by the project's tree script:

.. list-table::
   :header-rows: 1

   * - Figure
     - r29 (margin 0.15 ns)
     - r29f (margin 0.10 ns)
   * - core_clk skew, tree stage
     - 0.702
     - 0.602
   * - core_clk skew, final with sign-off's parasitics
     - 0.720
     - 0.680
   * - worst register on the extracted route before the ECO
     - +0.175
     - +0.004
   * - worst register at sign-off (``func``, slow)
     - +0.169
     - +0.051
   * - hold at sign-off (fast)
     - +0.054
     - +0.045
   * - route stage (s)
     - 4,433
     - 2,855

The memory read lost 0.06 ns from the tree stage to sign-off, as on r29, and
ends at +0.051 ns (``cap_rdata[503]``). Before the ECO the worst path is in
the comb update (``tag_pass[5]`` to ``corr_re[24]``, +0.004 ns, r29: +1.356
ns): an ``o21ai_1`` drives 97 fF with a 1.46 ns slew, behind four ``buf_1``
placement buffers on the tag's fanout, and its launch leaf is 0.26 ns later
than its capture leaf. The slow-driver step of the ECO mended it. The tree
grew 0.078 ns in routing (r29: 0.018 ns). So r29f meets the tree aim at the
tree stage and misses both setup aims, and r29 keeps the 0.15 ns margin.

On the routed database with the route's extraction, the project's tree
script read core_clk at 1.912 to 2.631 ns, skew 0.719 ns, so routing added
0.017 ns (r28: 0.126 ns).

The multiplier's 6,873 cells lie at x 72 to 1,077 um and y 1,145 to
1,754 um, south and west of the lower comb memory as on r28. 23 of them
stand in the comb channel: the output registers ``product_re`` and
``product_im``, beside the rotation that they feed. No operand register,
pre-adder or product gate does (r28: 22 operand registers). The operand
registers lie at y 1,198 to 1,255 um (``multiply_a``) and 1,417 to
1,531 um (``multiply_b``).

Global route and the extracted route
------------------------------------

Global route read -2.32 ns before repair and 0.00 ns after (TNS 0; the
lockup latches sit at 0 by borrowed time). The detailed route reached
zero markers in seven passes (26,032 / 8,374 / 7,647 / 97 / 1 / 1 / 0)
and two antenna rounds (196 and 5 nets). The route stage took 4,433 s
beside a second build's route for part of it.

Before the ``func`` ECO, the extracted route read 0.00 ns (TNS 0) at the
slow corner, and the worst register path +0.175 ns
(``u_mem_access.cap_rdata[488]``, a capture memory read). The worst 100
endpoints at global route and on the extracted route:

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (old estimate)
     - r29
   * - Worst register setup on the extracted route (ns)
     - -1.648
     - +0.175
   * - Mean of global route minus route over the worst 100 (ns)
     - +0.60
     - -0.024
   * - RMS of the difference (ns)
     - 1.02
     - 0.053
   * - Of the worst 100 within 0.2 ns
     - 40
     - 100
   * - Nets over twice their estimate
     - 744
     - 14

Of r29's worst 100, 96 are memory reads into ``u_mem_access`` and 4 the
scan lockup latches. The comb update's worst path is +0.483 ns
(``product_re[15]`` to ``rotated[17]``) and the FFT engine's +0.912 ns.
Of the 14 nets over twice their estimate, 13 are short nets inside one
routing cell (at most 3.4 fF) and one is a detour that the global route
planned (81.7 fF).

ECO rounds
----------

The rounds repaired hold, slew and capacitance. Setup repair found only the
four scan lockup latches, at 0 by borrowed time, and changed nothing
(RSZ-0062).

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added or resized
     - Routed again
     - Time (s)
   * - ``func``
     - 64 hold buffers (81 endpoints, -0.050 to +0.051 ns at the fast corner),
       9 driver buffers and 2 resized drivers on nets near the slew or
       capacitance limits, 4 buffers on ``scan_out[1]`` to ``scan_out[4]``,
       4 drivers resized on the lockup latches' paths by the slow-driver step
     - 164 nets, then 11 antenna nets; 0 markers
     - 1,278
   * - ``shift``
     - 5 driver buffers on nets near the slew limit
     - 14 nets; 0 markers
     - 750

The flow stages from synthesis to GDS took 9,174 s and the reports and
views 956 s, beside a second build (r29x) up to the second build's route
and a tree trial (r29e).

Second build
------------

r29x is a clean clone of 7c9ad77 with an empty build folder, started beside
r29. It was stopped in its route stage to give r29 the cores. Its checkout
was then moved to the release commit e2deb3a, whose flow inputs equal
7c9ad77's, and ``make flow`` and ``make views`` resumed it: the stages up to
the shift hold stage at global route matched by content hash and were kept,
and route, the ECO rounds, GDS, reports and views were built, alone on the
machine apart from the release run r29r for its first 1,750 s.

Every file equals r29's byte for byte:

.. list-table::
   :header-rows: 1

   * - Files
     - Result
   * - ``synth.v``, the 15 stage databases from floorplan to ``final.odb``,
       both guide files
     - equal
   * - ``final.gds``
     - equal
   * - views: abstract, raw abstract, five Liberty models, both netlists,
       three SPEF files, both SDC files, GDS, outline
     - equal, and the abstract and models equal the committed ones
   * - reports: timing, cells, congestion, clock trees, scan chains, layout
       picture
     - equal
   * - reports: the route's and the ECO's SPEF files
     - differ only in the ``*DATE`` line
   * - reports: the three global-route logs
     - differ only in the router's run-time line
   * - ``stage_times.txt``
     - differs (wall times)

The stage times of r29x against r29's (the first 12 stages of both ran side
by side):

.. list-table::
   :header-rows: 1

   * - Stages
     - r29x (s)
     - r29 (s)
   * - synthesis to shift hold at global route
     - 2,724
     - 2,692
   * - route
     - 3,251
     - 4,433
   * - ``func`` ECO
     - 1,259
     - 1,278
   * - final (``shift`` ECO and fill)
     - 763
     - 750
   * - flow stages in all
     - 8,011
     - 9,174
   * - reports and views
     - 784
     - 956

Sign-off (r29s)
---------------

r29s is ``make signoff SIGNOFF_FLAGS=--record`` in the project folder at
a9b3e9e, which commits r29's views. It reused every flow and view stage by
content hash and exited 0 after 5,987 s. The sign-off run took 5,096 s on 8 jobs (DRC most of it,
beside the project's view checks)::

   PASS  rebuilt      6 of 6 items passed
   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 5096 s
   SIGNOFF PASS grenadine_ftr: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` is its record. Worst slack by mode and corner, from the
run's timing tables (ns; hold includes the 50 ps uncertainty):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, registers
     - Hold
   * - ``func`` slow
     - +0.169 (``u_mem_access.cap_rdata[502]``, a capture memory read)
     - +0.121
   * - ``func`` typical
     - +1.675
     - +0.092
   * - ``func`` fast
     - +1.801
     - +0.054 (``u_mem_access.cap_rdata[292]``, scan input)
   * - ``shift`` slow
     - +0.687
     - +0.121
   * - ``shift`` fast
     - +2.678
     - +0.054

The recorded setup figure, 0, is the lockup latches' borrowed time. Power
is 42.33 mW on the workload and IR drop 0.100% on ``VDD`` and 0.085% on
``VSS``. Cells are 78,471 with buffers and ties aside (83,858 at synthesis,
7,245 registers), cell area 1.2669 mm2, wire 4.881 m. Coverage is 98.65% of
lines and 97.95% of branches, and 28 of 30 and 17 of 20 mutants are caught.
The survivors are ``comb_update.sv:251`` (a capture read enable held at 1)
and ``sync_2ff.sv:13`` (a synchroniser stage never reset), and in control
``occasion_seq.sv:336``, ``occasion_seq.sv:380`` and ``capture_ctrl.sv:65``.
None lies in the new logic.

The project's checks ran on the same final database with sign-off's SPEF
(``make own-checks`` into a folder of its own while sign-off's DRC ran, and
again within ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - r28s
     - r29s
   * - Four-state, scan shift
     - pass
     - pass
   * - core_clk insertion, skew (ns)
     - 1.865 to 2.541, 0.676
     - 1.910 to 2.630, 0.720
   * - hclk insertion, skew (ns)
     - 0.611, 0.023
     - 0.622, 0.135
   * - Lane clocks, worst insertion and skew (ns)
     - 0.858, 0.265
     - 0.806, 0.225
   * - Gray buses, worst and spread (ns)
     - 0.539, 0.085
     - 0.536, 0.107
   * - GDS, bench figures
     - pass
     - pass
   * - Spare cells
     - none
     - 972 kept, 81 groups 164.6 to 171.6 um apart

``make check-views`` passed in every part and ``make view-timing`` ran at
both corners; their residuals were not tabulated for this record.

Not done in this run
--------------------

- The release run, ``signoff run --release``.
- The comparison of the second build past the shift hold stage.
