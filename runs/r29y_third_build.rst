r29y: third build of r29, port slacks and start utilisation
===========================================================

r29y is ``make signoff`` at e651b8e, whose flow inputs equal r29's (e2deb3a), in an
empty build folder on a new machine. The flow ran at its pinned thread counts (8, and 14
for route and the ECO rounds), then the views, ``signoff run`` on 8 jobs without
``--record``, and the project's checks.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - abstract and the five Liberty models
     - equal to the committed ones byte for byte
   * - layout picture
     - equal to ``runs/layout.png`` byte for byte
   * - ``signoff``
     - SIGNOFF PASS, 31 passed, ``record`` 18 of 18 against ``runs/signoff.csv``
   * - figures
     - as r29s: worst register +0.169 ns (func slow), hold +0.054 ns (fast), 42.33 mW,
       IR drop 0.100%, 78,471 cells (83,858 at synthesis), mutants 28 of 30 and 17 of 20
       with the same five survivors, worst occasion 48,503 cycles
   * - project checks
     - all pass: X check, scan shift (chains of 906 and 905 flops), clock trees
       (``core_clk`` 1.910 to 2.630 ns, skew 0.720 ns, slow), Gray buses, GDS, spare cells,
       bench figures

Stage times on this machine: 4,686 s of flow stages (route 1,959 s, ``func`` ECO 745 s,
final 423 s, tree 496 s) and 532 s of reports and views. The sign-off run took 2,352 s,
DRC the longest part.

Start utilisation
-----------------

``make check-floorplan`` with ``FLOORPLAN_STAGE=start`` on three of r29y's stage
databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Utilisation of the L (4.897 mm2), spare cells aside
     - Check
   * - ``floorplan.odb``, before the scan swap
     - 50.8%
     - fails the 53% +- 2 window, as expected before the swap
   * - ``scan.odb``, after the scan swap
     - 52.9%
     - pass
   * - ``place.odb``, global placement
     - 54.4% (47.5% and 49.0% of the box at the last two)
     - pass

The README's row takes 52.9% and 54.4%. r11 gave 53.0% and 54.8% with 7,133
registers; r29 has 7,245 and the comb update's added register stage.

Port slacks of the handoff and report
-------------------------------------

From sign-off's slack tables (``timing/func/CORNER/sta.tsv``), the worst slack of the
ports ``ssb_*`` and ``rpt_*`` by kind, in ns::

   corner  input setup         input hold              output setup       output hold
   slow    1.517 ssb_valid     0.342 ssb_cell_id[2]    3.523 ssb_ready    0.575 rpt_timing[5]
   typ     2.874 ssb_valid     0.176 ssb_cell_id[2]    4.031 ssb_ready    0.332 rpt_timing[5]
   fast    3.618 ssb_valid     0.087 ssb_cell_id[2]    4.322 ssb_ready    0.206 rpt_timing[5]

A neighbour clocked early takes from the input hold and output setup slacks, and one
clocked late from the input setup and output hold slacks. The neighbour's clock may
therefore arrive from 0.342 ns early to 0.575 ns late at slow, 0.176 to 0.332 ns at
typical and 0.087 to 0.206 ns at fast, against the block's mean insertion (2.204, 1.388
and 0.925 ns). These limits are in the integration notes, section Port budgets.

``make view-timing`` ran on the same layout and parasitics, and a flat session of its
script at the typical corner was run by hand. Its worst flat figures of each kind above
equal sign-off's at all three corners, and its mean arrivals equal the integration notes' (``core_clk`` 2.204
and 0.925 ns, ``hclk`` 0.586 and 0.242 ns). The typical mean insertion, 1.388 ns, comes
from that session.
