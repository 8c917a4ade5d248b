r18: hand-off views of the r17 layout
=====================================

The views target (abstract LEF, timing models and parasitics per corner) had
only run on placed databases. r18 runs its three steps on r17's final
database, one corner per OpenROAD session, with the flow at commit 5b567bd:
``views.tcl`` for slow, typical and fast in turn, then ``abstract.tcl`` and
``overlap_lef.py``. The stages were called directly with ``FLOW_BUILD`` on the
r17 build folder, since ``make views`` in that folder would first rebuild the
layout from the current flow.

Changes that the run called for
-------------------------------

- The three SPEF files of a first pass were one nominal extraction, so the
  slow and fast models took typical wires. Each corner now takes the
  capacitance factor of the flow's own extraction (slow 1.12, typical 1.0,
  fast 0.88) and the kit's cut resistances.
- Corners run side by side (``make -j``) wrote and deleted one shared copy of
  the constraints. Each corner has its own copy now.
- The abstract marked the six clock ports ``USE SIGNAL``. The ports that the
  functional constraints define clocks on are now ``USE CLOCK``; the script
  stops if the constraints define no clock on a port (seen on a copy of the
  constraints without ``create_clock``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - View
     - Slow
     - Typical
     - Fast
   * - Largest clock-to-output arc in the model (ns)
     - 2.714
     - 1.834
     - 1.323
   * - Largest setup constraint on an input (ns)
     - 4.351
     - 2.646
     - 1.656
   * - SPEF size (bytes)
     - 100,120,032
     - 100,133,999
     - 100,174,297

Each model has 534 timing groups, 166 of them setup checks. The abstract has
268 pins, the 2,550 x 2,140 um bounding box and the L on the overlap layer as
two rectangles (0 to 2,550 by 0 to 1,440 um, and 0 to 1,750 by 1,440 to
2,140 um), and marks core_clk, hclk and rx_clk0 to rx_clk3 as clock pins.

Not done: the models were not read back into a timing run against the
block's own sign-off figures, and ``make views`` itself has not run on a
routed database built by make.
