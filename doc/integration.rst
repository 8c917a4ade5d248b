Grenadine-FTR integration notes
===============================

These notes are for the chip top. They say what the block needs from its surroundings and what
the block hands over. The ports and their behaviour are in ``interface.rst``, the floorplan and
clocking in ``plan.rst``.

Hand-off views
--------------

The block is hardened flat as ``grenadine_ftr`` and handed over as these views, all built by
``make`` from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - State
   * - Layout
     - ``build/flow/final.gds``
     - built by ``make flow`` once routing is in the flow
   * - Abstract with the L by its overlap geometry and the pin order
     - ``build/views/grenadine_ftr.lef``
     - not built yet
   * - Timing views, one session per corner
     - ``build/views/grenadine_ftr_{slow,typ,fast}.lib``
     - not built yet
   * - Netlist
     - ``build/flow/final.v``
     - built with the layout
   * - Parasitics
     - from ``signoff``'s extraction
     - not built yet
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - committed

We write each timing view in an OpenROAD session with one corner loaded and from an SDC
without ``set_driving_cell``, because a session with several corners gives every view the slow
corner's clock-to-output and hides hold misses at the top.

Outline and pins
----------------

The outline is an L, the bounding box less a notch at the northeast corner where the search
block sits. The abstract gives the L by an OVERLAP shape, so the top can place the search
block into the notch. The notch holds no rows, no cells, no grid and no wires of ours. The pin
edges are:

* South edge: the four lanes (lanes 0 and 1 under the west column, 2 and 3 under the east
  column), ``core_clk``, ``core_rst_n`` and the test pins under the spine.
* West edge: the AHB-Lite slave beside the register block.
* Notch south edge: the SSB handoff, near the inner corner.
* Notch west edge: the report.

The outline is set again from the synthesised area for a starting utilisation of 53% over the
L, and is fixed at RTL freeze. The current figures are in ``plan.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Insertion and skew targets
     - What the top must do
   * - ``rx_clk0`` to ``rx_clk3``
     - 30.72 MHz, both edges
     - 1.5 ns and 0.5 ns
     - route each lane's forwarded clock from its pad to its pin, matched to its data
   * - ``core_clk``
     - 117.5 MHz
     - 3.0 ns and 0.8 ns
     - drive from the board clock pad; balance against the search block if they share it
   * - ``hclk``
     - 50 MHz
     - 2.7 ns and 0.8 ns
     - drive from the fabric, asynchronous to ``core_clk``

The three kinds of clock are asynchronous in ``func``. In ``shift`` the tester drives all six
from one 25 MHz source and the top must time them as one group. ``hresetn`` must be released on
an ``hclk`` edge, as the fabric does. ``core_rst_n`` is asynchronous and must stay low for at
least 100 ns, ``hresetn`` for at least four ``hclk`` cycles.

The handoff and the report are timed with 3.4 ns outside the block on each side, against the
mean arrival of ``core_clk`` at the port registers. The top's ``core_clk`` tree therefore has to
reach the search block's port registers within the same skew budget as ours.

A handoff must fall in the placement zone that ``interface.rst`` gives, so that arming never
lands inside the lanes' window span. The search block knows the slot timing and can meet it.

Power
-----

The block's supply pins are its TopMetal1 straps (``VDD``, ``VSS``). The chip's TopMetal2 grid
crosses them and connects by vias; the block draws nothing on TopMetal2. The static IR-drop
limit of 3% per rail is shared between the chip grid and the block, because their drops add;
the block's own share is reported by ``signoff`` with the block fed at its TopMetal1 pins.

Scan
----

Eight chains are stitched by location, ``scan_in[k]`` to ``scan_out[k]``, with a lockup latch at
each change of clock or polarity. ``test_mode`` bypasses every reset synchroniser and
``scan_en`` forces every clock gate on. In ``func`` both must be held low.
