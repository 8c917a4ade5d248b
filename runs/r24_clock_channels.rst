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

Not checked
-----------

The tree stage's third balancing round still added 7 buffers, and the state
after it is not measured again. The tree stage database grew from 51 to
61 MB with the routing guides cleared, and the reason was not found.
