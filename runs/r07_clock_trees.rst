r07: scan chains, clock trees and the first global route
========================================================

Eight chains were stitched by location (892 flops in five, 891 in three) with
nine lockup latches, no chain ending on a synchroniser's first stage. The core
tree is a placed ``sg13g2_buf_16`` trunk up the spine with five taps and leaves
of at most eight sinks. After the tree the SDC was read again and setup and
hold repaired against ``func``: setup WNS 0.00, hold WNS +0.03 ns (placement
parasitics).

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Limits (ns)
   * - lanes
     - 0.24 to 1.22
     - 0.44 on one edge, 0.74 across the inverter
     - 1.5 and 0.5
   * - ``core_clk``
     - 0.47 to 2.97
     - 2.49
     - 3.0 and 0.8
   * - ``hclk``
     - 0.27 to 0.73
     - 0.46
     - 2.7 and 0.8

The core skew comes from the memory pin-gate registers, whose shallow
subtrees sit at 0.47 ns while the gated units reach 2.97 ns; the tree builder
does not balance gated branches. The lane skew across the Q-capture inverter is
over the limit.

Global route with adjustments of 0.65, 0.5 and 0.15 and 30 rip-up rounds
overflowed by 1,147 tracks (Metal2 388, Metal3 308, Metal4 339, Metal5 112),
1,144 of them over the west column's capture memories in grid cells of zero
capacity. The east column, mirrored, has none, and the cause is not found yet.
Detailed routing was not started. Shift-mode hold reads -1.34 ns slow and
-0.89 ns fast on hclk-to-core paths, since hold was repaired against ``func``
only. These stages ran from a script outside make with the committed commands;
the next run repeats them through make.
