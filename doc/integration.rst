Grenadine-FTR integration notes
===============================

Grenadine-FTR is hardened flat as ``grenadine_ftr``, a hard block with an L-shaped outline. Its
bounding box is 2,550 by 2,140 um, and the notch at x 1,750 to 2,550 um and y 1,440 to 2,140 um
holds the search block. These notes are for the chip top. They say what the block hands over and
what it needs from its surroundings. The ports and their behaviour are specified in the interface
(Grenadine-FTR interface, section Ports), and the floorplan and clocking in the specification
(Grenadine-FTR block plan, sections Floorplan and Clocks and modes). The layout of record is run
r29, signed off in run r29s, and the views below were built from it.

Hand-off views
--------------

``make views`` builds every view from the final database into ``build/flow/views/``. The abstract
and the timing models are also committed in ``views/``, and every whole sign-off run checks that
they equal a new build. The GDS, the netlists and the SPEF files are built, never committed. Two
builds of one layout give the same bytes in every view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``grenadine_ftr.gds``
     - the block with fill cells, pins labelled on each metal's text layer
   * - Abstract
     - ``grenadine_ftr.lef`` (committed)
     - the L on the overlap layer, obstructions, signal and supply pins, the pin order
   * - Timing models, ``func``
     - ``grenadine_ftr_func_{slow,typ,fast}.lib`` (committed)
     - one corner a session, written without the input driving cell
   * - Timing models, ``shift``
     - ``grenadine_ftr_shift_{slow,fast}.lib`` (committed)
     - as above, from ``constraints/shift.sdc``
   * - Netlist
     - ``grenadine_ftr.v``
     - for timing and equivalence
   * - Netlist with supplies
     - ``grenadine_ftr.pg.v``
     - every supply pin joined to ``VDD`` or ``VSS``, for the chip's LVS
   * - Parasitics
     - ``grenadine_ftr_{slow,typ,fast}.spef``
     - extracted in a session of their own, capacitance 12% over and under nominal at slow and fast
   * - Boundary constraints
     - ``func.sdc``, ``shift.sdc``
     - the block's port budgets by mode (they source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``)

``make check-views`` reads every view back as the top does and fails on any mismatch between the
abstract, the GDS labels and the database, on a pin without timing arcs, and on a connected net
without parasitics.

The models are estimates for planning. They carry no on-chip variation, so they read the
``core_clk`` inputs up to 0.36 ns better and the outputs up to 0.14 ns worse than the flat block at
the slow corner (0.13 and 0.06 ns at fast), once the mean arrival is allowed for (r29's views
against r29s, ``make view-timing``). They also take an ideal edge at each clock pin, which moves the
``hclk`` port figures by 40 to 140 ps at slow (0.26 ns for ``hresetn``'s setup) and the lane port
figures by up to 80 ps against the flat block, in either direction. The chip's sign-off must time the block
flat from the netlist and the SPEF files (``read_spef -path`` with the instance name). A top that
plans with the models keeps 0.4 ns of margin at the ``core_clk`` and ``hclk`` ports at slow and 0.16
ns at fast. The models list ``VDD`` and ``VSS`` as plain inputs without arcs. The reset bound on
``core_rst_n`` is not carried by the models, and is met inside the block with 1.82 ns to spare
(r29s, slow corner).

Outline and what the top leaves alone
-------------------------------------

The abstract gives the L by two rectangles on the overlap layer (x 0 to 2,550 by y 0 to 1,440 um,
and x 0 to 1,750 by y 1,440 to 2,140 um), so that the search block can be placed into the notch.
The same two rectangles obstruct Metal1 to Metal5. The top must leave alone:

* The notch, which belongs to the search block. The block has no rows, cells, grid or wires there.
* Metal1 to Metal5 over the L, which the block uses for its signals and its grid.
* TopMetal1 over the L, where only the block's supply straps lie. The abstract does not obstruct
  the space between the straps, but the block's grid was planned with that layer to itself.

TopMetal2 belongs to the chip. The block draws nothing on TopMetal2 or TopVia2, so the chip's
TopMetal2 spacing rule (TM2.bR) has no shape of ours to meet.

A few shapes end slightly outside the box. The TopMetal1 straps reach 0.63 um below the south edge
and 0.11 um above the north edge, the Metal1 rails 0.22 um below the south edge, and the n-well of
the cells on the west edge 0.24 um past it. The top must keep its own shapes on those layers clear
of these ends.

Pins
----

Signal pins sit on the edge of their group, 0.2 um wide and 1 um deep. Pins on the south edge and
the notch's south edge are on Metal2, pins on the west edge and the notch's west edge on Metal3.

* South edge: the four lanes (lanes 0 and 1 under the west column, lanes 2 and 3 under the east
  column), and ``core_clk``, ``core_rst_n`` and the test pins under the spine.
* West edge: the AHB-Lite slave with ``hclk`` and ``hresetn``.
* Notch south edge (y 1,440 um): the SSB handoff, from the inner corner.
* Notch west edge (x 1,750 um): the report.

The six clock pins are marked ``USE CLOCK`` in the abstract. The tables below list every signal
pin by edge, in order along the edge, as generated from the released abstract.

.. include:: pin_order.rst

Clocks
------

Each clock enters at one pin, and the block's trees are built and balanced inside it. The top brings
each clock to its pin and allows for the insertion below when it balances its own trees against the
block. The models give the insertion from the pin with an ideal edge and without derates. Sign-off's
mean arrival at the registers counts from the clock's source with the input driver and the 5%
derates, and is the figure that the port budgets count from (r29s; the mean arrivals of the lane
clocks come from a session of the view-timing script with the lane clocks added). The model
columns span both clock edges, from the least ``min_clock_tree_path`` value to the greatest
``max_clock_tree_path`` value of each pin, rise and fall alike.

.. list-table:: Clock insertion (ns)
   :header-rows: 1

   * - Clock
     - Models, slow
     - Models, typical
     - Models, fast
     - Mean arrival at the registers, slow and fast
   * - ``core_clk``
     - 1.764 to 2.450
     - 1.106 to 1.557
     - 0.744 to 1.053
     - 2.204, 0.925
   * - ``hclk``
     - 0.307 to 0.442
     - 0.202 to 0.292
     - 0.141 to 0.204
     - 0.586, 0.242
   * - ``rx_clk0``
     - 0.423 to 0.653
     - 0.272 to 0.413
     - 0.187 to 0.274
     - 0.563, 0.233
   * - ``rx_clk1``
     - 0.422 to 0.653
     - 0.272 to 0.410
     - 0.187 to 0.278
     - 0.570, 0.236
   * - ``rx_clk2``
     - 0.423 to 0.611
     - 0.269 to 0.385
     - 0.181 to 0.255
     - 0.563, 0.240
   * - ``rx_clk3``
     - 0.421 to 0.619
     - 0.266 to 0.394
     - 0.180 to 0.263
     - 0.576, 0.242

On r29's final database with sign-off's parasitics the project's own tree script reads
``core_clk`` at 1.910 to 2.630 ns (skew 0.720 ns against the specification's 0.8 ns), ``hclk`` at
0.487 to 0.622 ns and the lane clocks at 0.573 to 0.806 ns (slow corner, run r29s). Each memory
clock pin is placed ahead of the latest register by its own read slack less 0.15 ns (Grenadine-FTR
block plan, section Clock trees). The model columns and the mean arrivals in the table above are
r29's.

The three kinds of clock are asynchronous to each other in ``func``. Each lane clock is forwarded
with its lane's data and must reach its pin matched to that data. ``core_clk`` comes from the board
clock pad and is shared with the search block, and ``hclk`` comes from the chip fabric. In
``shift`` the tester drives all six clocks from one 25 MHz source, and the top must time them as one
group.

Port budgets
------------

Every input is timed with an ``sg13g2_buf_4`` driving it and every output with 20 fF of load. The
budgets of ``func`` are below. In ``shift`` every port has 10.0 ns of input or output delay against
the mean arrival of its own clock (the lanes' ``rx_clkL``, the AHB ports' ``hclk``, all others
``core_clk``) in the 40 ns tester period.

.. list-table:: Port budgets in func (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Counted from
   * - ``laneL_iq``, ``laneL_strobe``
     - ``rx_clkL``, both edges
     - input delay 1.5 to 13.276 from each edge
     - the clock pin
   * - AHB inputs, ``hresetn``
     - ``hclk``
     - input delay 0 to 10.0
     - the mean arrival at the registers
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - output delay 0 to 10.0
     - the mean arrival at the registers
   * - handoff and report inputs
     - ``core_clk``
     - input delay 0 to 3.4
     - the mean arrival at the registers
   * - ``ssb_ready``, report outputs
     - ``core_clk``
     - output delay 0 to 3.4
     - the mean arrival at the registers
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - ``core_clk``
     - input delay 0 to 4.255, with ``test_mode`` and ``scan_en`` held at 0
     - the mean arrival at the registers
   * - ``scan_out``
     - none in ``func``
     - false path, read only in ``shift``
     -
   * - ``core_rst_n``
     - asynchronous
     - at most 4.0 from the pin to the first synchroniser stage, hold not checked
     - the pin

A budget counted from the mean arrival means that the neighbour's registers see the clock at the
same time as the block's. The search block shares ``core_clk``, so the top's tree must reach the
search block's port registers at the block's mean insertion, within the limits below. A clock that
comes early there takes from the hold slack of the handoff inputs and the setup slack of the report
outputs, and one that comes late from the setup slack of the inputs and the hold slack of the
outputs. The limits are the worst of these slacks in sign-off's timing of r29's layout (run r29y),
with the budgets above unchanged.

.. list-table:: Arrival of core_clk at the search block's port registers, from the block's mean insertion (ns)
   :header-rows: 1

   * - Corner
     - Mean insertion
     - Earliest
     - Set by
     - Latest
     - Set by
   * - slow
     - 2.204
     - -0.342
     - hold of ``ssb_cell_id[2]``
     - +0.575
     - hold of ``rpt_timing[5]``
   * - typical
     - 1.388
     - -0.176
     - hold of ``ssb_cell_id[2]``
     - +0.332
     - hold of ``rpt_timing[5]``
   * - fast
     - 0.925
     - -0.087
     - hold of ``ssb_cell_id[2]``
     - +0.206
     - hold of ``rpt_timing[5]``

Timed from the clock pin instead, the handoff inputs read 1.04 (``ssb_valid``) to 1.64 ns
(``ssb_cell_id``) short of hold at slow on r29's models. The AHB budgets are large because the bus
controller is far away.

Resets
------

The reset rules are specified in the block plan (Grenadine-FTR block plan, section Resets). For the
top:

* ``core_rst_n`` is asynchronous and must stay low for at least 100 ns. The block synchronises it
  to each clock. The core asserts and releases its reset on ``core_clk`` edges, and each lane
  asserts at once and releases on its own clock.
* ``hresetn`` must be released on an ``hclk`` edge, as the fabric does, and must stay low for at
  least 4 ``hclk`` cycles (80 ns). The ``hclk`` domain uses it directly and times it as an ``hclk``
  input.
* While the core is in reset, ``ssb_ready`` and ``rpt_valid`` are low. While the register port is
  in reset, the AHB slave answers every transfer with the two-cycle ERROR response and drops
  writes.
* In ``test_mode`` every reset synchroniser passes its input straight through, so that shift does
  not reset flops. ``test_mode`` must be 0 in ``func``.

Scan
----

Full scan is stitched by location into eight chains, ``scan_in[k]`` to ``scan_out[k]``. Every chain
starts on ``core_clk`` flops, so each scan input is timed against ``core_clk`` in both modes.

.. list-table:: Scan chains in r29
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Shift cycles from ``scan_in`` to ``scan_out``
   * - 0
     - 906
     - 1
     - 906
   * - 1 to 4
     - 906 each
     - 2 each
     - 905
   * - 5 to 7
     - 905 each
     - none
     - 905

A lockup latch (``sg13g2_dllrq_1``) sits at each change of clock or clock edge inside a chain, and
no chain ends on a synchroniser's first stage. In ``shift``, ``scan_en`` and ``test_mode`` are held
at 1 and all six clocks run from one 25 MHz source, so one load takes 36 us. ``scan_en`` forces
every clock gate on. In ``func`` both must be held at 0.

Spare cells
-----------

The block holds 81 spare-cell groups for metal-only fixes, spread over the standard-cell area of
the L with 164.6 to 171.6 um between neighbouring groups (169.2 um on average), clear of the notch,
the memory halos, the channels and their mouths. Each group has two ``sg13g2_inv_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_4`` and one
``sg13g2_dfrbp_1``, with three ``sg13g2_tielo`` holding every input low. That is 972 cells and
12,198 um2, 1.05% of the standard-cell area. The gates and ties are dont_touch in the database; a
fix must clear it on the spare and on its tie net before rewiring them. The spare flops are not
scan flops and belong to no chain, and their clock pins are tied low, so the top's timing sees
81 unclocked registers. ``make spare-cells`` lists each spare with its place (r29's final
database).

Power
-----

The supply pins are the block's TopMetal1 straps, 2.2 um wide, 34 for ``VDD`` (x 50.3 um and every
75.6 um) and 34 for ``VSS`` (x 12.5 um and every 75.6 um). East of x 1,750 um they stop at y
1,438.36 um, below the notch. The chip's TopMetal2 grid crosses them and joins them by TopVia2,
with a macro grid that only connects (``add_pdn_connect``).

The static IR-drop limit of 3% per rail is shared between the chip and the block, because their
drops add. In r29's sign-off run (r29s), with the block fed at its TopMetal1 pins and 42.3 mW
from the workload, the block used 0.085% on ``VSS`` and 0.100% on ``VDD``. The chip has the rest,
2.915% and 2.900%, for its own grid, bumps and pads.

Metal fill and density
----------------------

The block is delivered with filler cells in every free site and no metal fill. Metal density and
fill belong to the chip top, because the density rules are judged over windows that span the block
edge and the chip's own wiring, and the chip's fill pass covers the whole die at once. The block's
DRC therefore runs without the density rules. The chip's DRC with fill is the one that judges them.

Crossings at the ports
----------------------

The top's clock-domain crossing check sees the ports as below. Every crossing inside the block
ends on a synchroniser or on a word held still by a Gray pointer, and is covered by the block's own
sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Domain inside the block
     - What the top sees
   * - ``laneL_iq``, ``laneL_strobe``
     - ``rx_clkL`` (capture flops at the pins)
     - synchronous to the lane's forwarded clock. The top must not retime them on another clock.
   * - AHB inputs and outputs, ``hresetn``
     - ``hclk``
     - synchronous to the fabric's ``hclk``
   * - handoff and report
     - ``core_clk`` (port registers at the pins)
     - synchronous to the shared ``core_clk``, so the search block needs no synchroniser
   * - ``core_rst_n``
     - asynchronous, into the reset synchronisers of the core, each lane and each side of the
       register port
     - an asynchronous reset input. The block synchronises it.
   * - ``test_mode``, ``scan_en``
     - static in ``func``
     - constants in ``func``, ``core_clk`` inputs in ``shift``
   * - ``scan_in``, ``scan_out``
     - chain ends, ``core_clk`` at ``scan_in``, any clock at ``scan_out``
     - used in ``shift`` only, where all clocks are one group
