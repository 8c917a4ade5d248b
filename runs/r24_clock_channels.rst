r24: core clock branches kept out of the memories
=================================================

r21's routed core_clk tree had 1.014 ns of skew against the 0.8 ns target
(project script, func, slow). The tree is the same from the tree stage to
the final database, so the growth came from wire delay that the tree stage
did not see. At the tree stage the same measure read 0.751 ns.

Cause
-----

- Every sink above 2.6 ns is in the ``u_comb_update`` gated branch (1,188
  sinks, on the top tap). Its clock gate sits below the lower comb memory,
  which spans x 470 to 1,155 um and y 1,490 to 1,710 um.
- The tree builder ignores the memory. It drew five nets of that branch, and
  the net into the clock gate, straight across it, and the router took them
  round it. ``clknet_5_12`` is 0.25 pF and 1.2 kOhm for 320 um of straight
  distance, and its wire delay rose from 0.011 to 0.158 ns.
- The 227 sinks behind these crossings came out of routing 0.25 to 0.54 ns
  later than the placed tree showed (mean 0.33 ns). All other sinks moved by
  0.047 ns on average. Without those 227 sinks r21's routed tree spans 1.836
  to 2.522 ns.
- The builder also moved the top tap from its planned place at (1,275,
  1,405) onto the memory, and legalisation put it in the comb channel.
- The memory clock pins arrive 0.5 to 0.7 ns ahead of the latest register by
  the flow's memory clock window, which leaves about 0.1 ns of the budget for
  the estimate's error.

Fix
---

``flow/grenadine_ftr/clock.tcl`` (f51af76) finds the five channels between
stacked memories from the memory positions. A tree's sinks inside a channel
move to a ``sg13g2_buf_8`` at the channel's mouth towards the spine, which
gets a tree of its own and joins its parent's tree at the level that keeps
its sinks as deep as the parent's. Trunk and channel buffers go back to their
planned places after the builder. Latency balancing reads a global route with
the global-route stage's layers and reserves, and the repairs keep the
placement estimate.

Results
-------

The tree stage ran from r21's chains database, and the following stages
through detailed routing ran under make (r24, checkout of a434b8d with the
new tree script).

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r24
   * - core_clk at the tree stage, global-route estimate (ns)
     - 1.870 to 2.887, skew 1.017
     - 1.839 to 2.570, skew 0.731
   * - core_clk routed, project script, func slow (ns)
     - 1.836 to 2.851, skew 1.014 (final database)
     - 1.667 to 2.498, skew 0.831 (routed, before the ECO rounds)
   * - Lane clocks, routed, worst skew (ns)
     - 0.230
     - 0.230
   * - hclk, routed, skew (ns)
     - 0.021
     - 0.016
   * - Setup WNS after repair at global route (ns)
     - -0.09
     - -0.05
   * - Hold WNS after repair at global route (ns)
     - -0.25
     - +0.02
   * - Tree stage time
     - 426 s
     - 685 s
   * - Detailed route stage time
     - 5,439 s
     - 6,865 s (machine shared with two other runs)

The skew is still 0.031 ns over its target. The earliest sinks are the
memory clock pins, held ahead of the registers by the memory clock window.
One branch link is still blocked by a memory (the lane 2 derotator root,
20 um inside the east column), and some channel feeds are long (765 um for
the lane 1 derotator).

Whole run
---------

r24 then ran ``make signoff OWN_CORES=6`` at f51af76, whose ECO script is
e10afbe's with one comment changed. The func round picked 185 pins (133
nets, 25 resized drivers, 108 driver buffers), 5 port buffers, 17 slow
drivers (16 buffered) and 30 hold buffers. Its incremental global route
overflowed (GRT-0115), and its detailed route was clean after five passes
(2,878, 161, 127, 1, 0; 2,092 s). The shift round added 3 driver fixes and
7 hold buffers (2,007 s). The whole run's verdict lines, from that checkout,
whose pending file and ``signoff.csv`` still held r17's rows:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
     fail pending/*: nothing fails under the pending row grenadine_ftr:electrical: remove the row
   FAIL  slack        42 of 43 items passed
     fail pending/*: nothing fails under the pending row grenadine_ftr:slack: remove the row
   SIGNOFF FAIL grenadine_ftr (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

``record`` failed on two figures, because that checkout's ``signoff.csv``
held r17's (hold -0.250 ns, wire 5.09 m). Setup is met at every corner in both modes, hold by +0.048 ns at the fast
corner, and no pin is over a limit. Every other check passed, DRC included.
Its figures are power 41.2 mW, static IR drop 0.11% (1.33 mV), wire length 4.91 m
and 0 router or DRC violations. ``lock`` was not applicable in that
checkout, which lies outside the project folder. The pending rows are
removed since, and a whole run from the project folder with them removed
has not been made.

Not checked
-----------

The project's own checks on r24's final database, run by the make target:
four-state check and scan shift PASS, clock trees FAIL at func slow
(core_clk 1.668 to 2.490 ns, skew 0.823 ns); Gray buses (12, worst 0.519 ns,
spread 0.067 ns), GDS and bench figures PASS. The tree
stage's third balancing round still added 7 buffers, and the state
after it is not measured again. The tree stage database grew from 51 to
61 MB with the routing guides cleared, and the reason was not found.
