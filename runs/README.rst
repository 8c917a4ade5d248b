Runs
====

One row per run that reached a stage. Timing is the slow corner in ``func``
(setup and hold WNS and TNS in ns) unless noted, overflow is the global-route
estimate in tracks, area is standard cells in mm2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - 4edb142
     - synthesis (two recipes, BUTTERFLIES 1 and 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.89 to 1.06
     - `r01_first_synthesis.rst`_
   * - r02
     - 3b648a8
     - detailed placement, first outline
     - -6.635
     - -7.356
     - -0.214
     - not run
     - not run
     - 1.229
     - `r02_first_placement.rst`_
   * - r03
     - 06e42de
     - detailed placement, first outline
     - -0.053
     - -0.089
     - -0.229
     - 2,475
     - not run
     - 1.229
     - `r02_first_placement.rst`_
   * - r04
     - ecdad99
     - sign-off ``coverage`` and ``mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r04_first_mutants.rst`_
   * - r05
     - def3a3b
     - sign-off ``mutants`` after the new tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r05_mutants_pass.rst`_
   * - r06
     - 4e7489a
     - global placement, outline set from synthesis (CI flow)
     - -0.262
     - -2.273
     - -0.399
     - not run
     - not run
     - 1.093 after scan swap
     - `r06_outline.rst`_
   * - r07
     - 4e7489a
     - clock trees, global route stopped on overflow
     - 0.00
     - 0.00
     - +0.03
     - 1,147
     - not run
     - n/a
     - `r07_clock_trees.rst`_
   * - r08
     - 8f37614
     - clock trees balanced, shift hold, global route stopped on overflow
     - -0.38
     - -22.41
     - +0.03
     - 2,738
     - not run
     - n/a
     - `r08_r09_global_route.rst`_
   * - r09
     - 594653d
     - fenced lane channels, global route stopped on overflow
     - -0.13
     - -0.73
     - +0.03
     - 15,757
     - not run
     - n/a
     - `r08_r09_global_route.rst`_
   * - r10
     - dc06ef8
     - routed, GDS and a whole sign-off run
     - -2.468 (extracted)
     - see record
     - -0.714
     - 0
     - DRC clean, 1 short
     - 1.26 after the trees
     - `r10_route.rst`_
   * - r11
     - 14983ab
     - routed with repair at global route, antenna rounds
     - -1.222 (extracted)
     - see record
     - -0.046 (fast)
     - 0
     - not run
     - 1.27 after global route
     - `r11_repair_eco.rst`_
   * - r11e
     - dba8220
     - r11 after the func and shift ECO rounds, GDS, whole sign-off run
     - -0.025 (extracted)
     - -0.025
     - met
     - 0
     - see record
     - 1.27 after global route
     - `r11_repair_eco.rst`_
   * - r12
     - a57b993
     - bench CPU time, sign-off ``bench``, ``coverage`` and ``mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r12_bench_seconds.rst`_
   * - r13
     - 0fb1fbf, dba8220
     - memory clock window and core Metal5 straps, global route stopped on overflow
     - -2.45 before repair
     - -107.08 before repair
     - -0.60 before repair
     - 1 after repair (50 and 100 rounds)
     - not run
     - n/a
     - `r11_repair_eco.rst`_
   * - r14
     - 478a2ce (grid), 3c0532c
     - r13 with the core Metal5 straps out of the lane channels; global route clean, detailed route stopped at 51 violations after guide-tile passes of 20 to 40 minutes
     - -0.00 (global route)
     - -0.00
     - -0.83 (global route, scan enable free)
     - 0
     - 51 (stopped)
     - 1.27 after global route
     - `r16_clean_run.rst`_
   * - r15
     - c676a98, 6e3212f
     - sign-off ``bench``, ``coverage`` and ``mutants`` after the r11e survivor tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r15_mutant_survivors.rst`_
   * - r16
     - 9c076f2, 967a551 (global route), a1a0a25 (ECO)
     - clean checkout with ``make signoff``: repeatable synthesis, global-route retry, detailed route clean, ECO rounds
     - -0.04 (global route)
     - -0.16
     - -0.15 (shift, global route)
     - 19, then 0 with Metal3 at 0.1
     - 0 (router)
     - 1.28 after global route
     - `r16_clean_run.rst`_
   * - r17
     - 830cc73 (ECO), r11 layout
     - r11e through func and shift ECO rounds with driver buffers, GDS, whole sign-off run
     - met (extracted)
     - 0
     - -0.250 (fast, one scan path)
     - 0
     - clean (kit deck)
     - 1.27 after global route
     - `r17_driver_buffers.rst`_
   * - r17b
     - a1a0a25 (ECO)
     - r17 through a third ECO round (shift), sign-off timing, electrical, routing, antenna and clocks
     - met (extracted)
     - 0
     - -0.013 (fast, same path)
     - 0
     - not run
     - 1.27 after global route
     - `r17_driver_buffers.rst`_
   * - r18
     - 5b567bd (views), r17 layout
     - hand-off views of r17: abstract with the L, timing models and SPEF at slow, typical and fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r18_views.rst`_
   * - r19
     - 952cc22 (ECO), r16 layout
     - r16 through the func ECO round with 5% limit margins and 0.05 ns hold; detailed route stopped, not converging, at the west lane 0 channel mouth
     - -1.30 before the round, 0.000 after repair (extracted)
     - see record
     - 0.051 after repair (flow)
     - 0
     - 917 after 7 passes (stopped)
     - 1.28 after global route
     - `r19_eco_margin.rst`_
   * - r20
     - e858a9f (to ``hold``), 45dbcc0
     - clean checkout, r16's placement byte for byte, limits 20% tight at global route, detailed route clean, func ECO round (outside make) clean
     - -0.30 (global route)
     - -0.42
     - -0.94 (global route, scan enable free)
     - 19, then 0 with Metal3 at 0.1
     - 0 (router)
     - 1.28 after global route
     - `r20_r21_clean_runs.rst`_
   * - r21
     - 12baded, a27271c (ECO)
     - clean checkout with the lane channels' middle rows taken out: ``make signoff`` to GDS (detailed route and both ECO rounds clean)
     - -0.09 (global route), -1.60 (extracted, before the ECO round)
     - -0.66
     - -0.25 (global route, scan enable free)
     - 0
     - 0 (router)
     - 1.27 after global route
     - `r20_r21_clean_runs.rst`_
   * - r21s
     - a434b8d (sign-off) on r21's GDS
     - whole ``signoff`` run: every layout and logic check passed, slack and electrical open
     - -0.332 (one start register)
     - -2.881
     - +0.052 (shift, fast)
     - n/a
     - 0 (deck)
     - 1.28
     - `r21_signoff.rst`_
   * - r21e
     - fc234f5 (ECO) on r21's routed database
     - func and shift ECO rounds under make, judged by ``signoff --only parasitics,slack,electrical``
     - -0.010 (one memory read path)
     - -0.010
     - +0.052
     - n/a
     - 0 (router)
     - 1.28
     - `r21e_eco_trials.rst`_
   * - r22
     - a434b8d, d02e5f8 (ECO)
     - clean checkout: route byte-identical to r21, func ECO round (stopped in the shift round)
     - -0.319 (after the func round, sign-off's extraction)
     - n/a
     - -0.037 (shift, fast, before the shift round)
     - overflow at the round's incremental route
     - 0 (router)
     - n/a
     - `r21e_eco_trials.rst`_
   * - r23
     - a434b8d, e10afbe (ECO)
     - clean checkout: ``make signoff`` to GDS, whole ``signoff`` run and own checks
     - -0.024 (3 endpoints)
     - -0.048
     - +0.052 (shift, fast)
     - 0
     - 0 (deck)
     - 1.28
     - `r23_clean_signoff.rst`_
   * - r24
     - f51af76 (tree) from r21's chains database
     - clock tree with channel buffers, global and detailed route under make
     - -0.05 (global route)
     - -0.05
     - +0.02 (global route)
     - 0
     - 0 (router)
     - 1.26 after global route
     - `r24_clock_channels.rst`_
   * - r24s
     - f51af76 (make signoff in r24's build)
     - ECO rounds, GDS and whole ``signoff`` run: every check passed, failures only on stale pending rows and ``record``
     - met (whole run)
     - 0
     - +0.048 (fast)
     - n/a
     - 0 (deck)
     - 1.27
     - `r24_clock_channels.rst`_
   * - r25
     - 8cd5bce (views of r24's final database)
     - hand-off views, read back, models timed in a wrapper top against the flat block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.27 (r24)
     - `r25_views.rst`_
   * - r24p
     - bd90f08 (whole run of r24's final layout from the project folder)
     - ``signoff`` with ``--record``: SIGNOFF PASS, lock applied
     - met (whole run)
     - 0
     - +0.048 (fast)
     - n/a
     - 0 (deck)
     - 1.27
     - `r24p_project_signoff.rst`_
   * - r24 repeat
     - fb4dc42 (make signoff from an empty build folder)
     - stopped in detailed routing; synthesis to shift hold at global route equal to r24 byte for byte
     - -0.05 (global route)
     - -0.05
     - +0.02 (global route)
     - 0
     - n/a
     - 1.27
     - `r26_memory_clocks.rst`_
   * - r26
     - bd90f08 (make signoff from an empty build folder)
     - memory clocks by read slack; tree-stage skew 0.584 ns; detailed routing still at 3 violations in its 53rd pass when the session stopped
     - 0.00 (global route)
     - 0
     - +0.02 (global route)
     - 0
     - n/a
     - 1.28 (global route)
     - `r26_memory_clocks.rst`_
   * - r26t
     - aac3ede plus a placement region for the comb multiplier (trial)
     - global route, stopped: tree 2.310 to 3.159 ns, -4.93 ns before repair
     - -4.93 (before repair)
     - -298
     - n/a
     - n/a
     - n/a
     - n/a
     - `r26_memory_clocks.rst`_
   * - r27
     - 5c9a694 (make flow, build seeded with r26's stages, which a clean build of 5c9a694 repeated byte for byte)
     - stopped in detailed routing: 11 markers after 20 passes, 14 after a rip-up round, all within 7 um of a capture memory's pin edge
     - 0.00 (global route)
     - 0
     - +0.02 (global route)
     - 0
     - 14 (router)
     - 1.28 (global route)
     - `r27_route_markers.rst`_
   * - r28
     - a673445 (make flow from an empty build folder), restarted from the shift hold stage at c5f78f9
     - GDS: memory straps 15 um clear of the pin edges; tree-stage skew 0.550 ns; detailed route at zero markers in 6 passes; ECO rounds
     - -0.09 (global route)
     - -0.35
     - +0.01 (global route)
     - 0
     - 0 (router)
     - 1.28
     - `r28_memory_straps.rst`_
   * - r28s
     - 1832333 (make signoff with ``--record`` from the project folder, r28's stages reused by content hash)
     - ``signoff``: SIGNOFF PASS, lock applied; every project check passes, core_clk skew 0.676 ns
     - +0.027
     - 0
     - +0.049 (fast)
     - n/a
     - 0 (deck)
     - 1.28
     - `r28_memory_straps.rst`_
   * - r28r
     - edfa94c (``signoff --release`` on r28's build from the project folder)
     - release 1.0: SIGNOFF PASS, release bars and the record compared
     - +0.027
     - 0
     - +0.049 (fast)
     - n/a
     - 0 (deck)
     - 1.28
     - `r28r_release.rst`_
   * - r28b
     - a85ab7c (clean clone, empty build folder, ``make signoff`` alone on a separate machine)
     - ``signoff``: SIGNOFF PASS without the lock beside it; every project check passes; 9,690 s in all
     - +0.027
     - 0
     - +0.049 (fast)
     - n/a
     - 0 (deck)
     - 1.28
     - `r28b_clean_rebuild.rst`_
   * - r29a
     - working tree of 54f6a94 (register stage only), trial
     - global route; tree top 2.876 ns before balancing, 3.056 ns after
     - 0.00 (global route)
     - 0
     - -0.01 (global route)
     - 0
     - n/a
     - n/a
     - `r29_register_stage.rst`_
   * - r29b
     - r29a with a multiplier fence, trial
     - tree stage, stopped (top 3.007 ns, 3.215 ns after two rounds)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r29_register_stage.rst`_
   * - r29c
     - 4775570, trial
     - global route, stopped (tree top 3.045 ns at a split comb read branch)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r29_register_stage.rst`_
   * - r29d
     - 7a9c114, trial
     - tree stage, stopped (top 3.217 ns at a capture memory's pin gate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r29_register_stage.rst`_
   * - r29
     - 7c9ad77 (empty build folder, one go)
     - GDS and views; +0.175 ns on the extracted route before the ECO; tree 0.702 ns at the tree stage
     - 0.00 (route, before ECO; worst register +0.175)
     - 0
     - -0.05 (route, before ECO)
     - 0
     - 0 (router)
     - 1.27
     - `r29_register_stage.rst`_
   * - r29e
     - r29's chains stage with a read margin of 0.05 ns, trial
     - global route; tree 0.593 ns at the tree stage
     - 0.00 (global route)
     - 0
     - +0.01 (global route)
     - 0
     - n/a
     - n/a
     - `r29_register_stage.rst`_
   * - r29f
     - r29's chains stage with a read margin of 0.10 ns, trial
     - GDS; tree 0.602 ns at the tree stage, 0.680 ns final; worst register +0.004 ns before the ECO, +0.051 ns at sign-off's slack check
     - 0.00 (sign-off slack; worst register +0.051)
     - 0
     - +0.045 (fast)
     - 0
     - 0 (router)
     - 1.27
     - `r29_register_stage.rst`_
   * - r29x
     - 7c9ad77, resumed at e2deb3a (second clean clone, empty build folder)
     - GDS and views; every stage database, the GDS and every view equal to r29's byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r29_register_stage.rst`_
   * - r29s
     - a9b3e9e (make signoff with ``--record`` from the project folder, r29's stages reused by content hash)
     - ``signoff``: SIGNOFF PASS, lock and locked testbench applied; every project check passes, core_clk skew 0.720 ns
     - +0.169
     - 0
     - +0.054 (fast)
     - n/a
     - 0 (deck)
     - 1.27
     - `r29_register_stage.rst`_
   * - r29r
     - e2deb3a (``signoff --release`` on r29's build from the project folder)
     - release 1.1: SIGNOFF PASS, release bars and the record compared
     - +0.169
     - 0
     - +0.054 (fast)
     - n/a
     - 0 (deck)
     - 1.27
     - `r29r_release.rst`_
   * - r29y
     - e651b8e (``make signoff`` in an empty build folder on a new machine, without ``--record``)
     - third build of r29: abstract and models equal the committed ones; SIGNOFF PASS, record 18 of 18; every project check passes; start utilisation 52.9% and 54.4%; port slacks of the handoff and report
     - +0.169
     - 0
     - +0.054 (fast)
     - n/a
     - 0 (deck)
     - 1.27
     - `r29y_third_build.rst`_

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_first_placement.rst: r02_first_placement.rst
.. _r04_first_mutants.rst: r04_first_mutants.rst
.. _r05_mutants_pass.rst: r05_mutants_pass.rst
.. _r06_outline.rst: r06_outline.rst
.. _r07_clock_trees.rst: r07_clock_trees.rst
.. _r08_r09_global_route.rst: r08_r09_global_route.rst
.. _r10_route.rst: r10_route.rst
.. _r11_repair_eco.rst: r11_repair_eco.rst
.. _r12_bench_seconds.rst: r12_bench_seconds.rst
.. _r15_mutant_survivors.rst: r15_mutant_survivors.rst
.. _r16_clean_run.rst: r16_clean_run.rst
.. _r17_driver_buffers.rst: r17_driver_buffers.rst
.. _r18_views.rst: r18_views.rst
.. _r19_eco_margin.rst: r19_eco_margin.rst
.. _r20_r21_clean_runs.rst: r20_r21_clean_runs.rst
.. _r21_signoff.rst: r21_signoff.rst
.. _r21e_eco_trials.rst: r21e_eco_trials.rst
.. _r23_clean_signoff.rst: r23_clean_signoff.rst
.. _r24_clock_channels.rst: r24_clock_channels.rst
.. _r25_views.rst: r25_views.rst
.. _r24p_project_signoff.rst: r24p_project_signoff.rst
.. _r26_memory_clocks.rst: r26_memory_clocks.rst
.. _r27_route_markers.rst: r27_route_markers.rst
.. _r28_memory_straps.rst: r28_memory_straps.rst
.. _r28r_release.rst: r28r_release.rst
.. _r28b_clean_rebuild.rst: r28b_clean_rebuild.rst
.. _r29_register_stage.rst: r29_register_stage.rst
.. _r29r_release.rst: r29r_release.rst
.. _r29y_third_build.rst: r29y_third_build.rst
