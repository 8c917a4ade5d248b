r25: hand-off views of r24, read back and timed in a top
=========================================================

r25 builds the hand-off views of r24, the layout of record, with ``make views``
on r24's final database. The checkout carried r24's stage files, and every
stage hash equalled the new flow's, so no stage from synthesis to the final
ECO round ran again. Only the GDS stage ran once more, after the stream script
stopped writing the time into the file. KLayout's layout comparison finds the
new GDS equal to the one that r24's sign-off run judged.

Changes that the run called for
-------------------------------

- The abstract of ``write_abstract_lef -bloat_occupied_layers`` obstructed the
  whole bounding box on all seven metal layers, TopMetal2 and the notch
  included. It now obstructs the L on Metal1 to Metal5 only, beside the L on
  the overlap layer.
- The supply pins listed the Metal1 rails and Metal5 straps at the west edge
  as pin shapes. They now hold the 34 TopMetal1 straps of each supply.
- The ``shift`` models are new. The first ``shift`` session wrote its model
  as ``rx_clk3.lib``, because ``constraints/shift.sdc`` sets ``name`` in its
  clock loop and the view script used the same variable. The script now forms
  its file names again after the constraints are read.
- A netlist with supplies (``grenadine_ftr.pg.v``) is written for the chip's
  LVS, and the SPEF of each corner comes from a session of its own.
- The GDS carried the time of writing. Two builds now give the same bytes.

Reproducibility
---------------

A second build of every view in another folder gave the same bytes for the
abstract, the five models, both netlists and the three SPEF files (the
SPEF header's date is blanked). The models carry no date or path. Two GDS
streams of the same database are equal since the change above.

Read-back
---------

``make check-views`` reads the views as a chip top does. On r25 every part
passed::

    obstructions: OVERLAP, Metal1, Metal2, Metal3, Metal4, Metal5, each 4897000 um2 (the L)
    signal pins: 266 in the layout, 266 in the abstract
    supply pin VDD: 34 TopMetal1 straps, as in the layout
    edges: 266 pins on the edge and layer of their group
    model shift_fast 268 pins, 161 with checks, 92 with clock-to-output, clocks core_clk,hclk,rx_clk0,rx_clk1,rx_clk2,rx_clk3, held constant scan_en,test_mode
    parasitics slow: grenadine_ftr_slow.spef, 0 connected nets without parasitics, 384 open drivers with nothing to extract
    netlist with supplies: build/flow/views/grenadine_ftr.pg.v, 263966 instances, 527942 supply pins, 0 unconnected
    labels: 266 signal pins, each labelled on its own layer inside a pin shape equal to the abstract's
    layout: (-0.24,-0.63;2550,2140.11) against the die (0,0;2550,2140), 0.63 um of overhang at most, nothing in the notch or on TopMetal2

The 384 open drivers are the five unread inputs and the outputs of the clock
tree's load cells, whose nets reach no other pin. On a copy of the views with
``rpt_valid`` moved 10 um north in the abstract, one net's parasitics removed
from the slow SPEF and the arcs of ``rpt_ready`` removed from the ``func``
slow model, the check failed in each part that reads them::

    FAIL pin rpt_valid: abstract {Metal3 {1749.000 1749.960 1750.000 1750.160}}, layout {Metal3 {1749.000 1739.960 1750.000 1740.160}}
    FAIL slow: 1 drivers of connected nets have no parasitics, first u_comb_update.u_complex_conj_multiply._20678_/Y
    FAIL pin rpt_valid: no Metal3 label inside (1749,1749.96;1750,1750.16), labels [('Metal3', 1749.5,1740.06)]
    FAIL func_slow: input rpt_ready has no setup or hold arc

Models against the flat block
-----------------------------

``make view-timing`` puts the ``func`` model of each corner into a wrapper top
whose ports carry the block's pin names, reads ``constraints/func.sdc`` there
unchanged, and lists the worst setup and hold slack at every port. The flat
figures come from r24's final database with the SPEF of r24's sign-off run,
one corner a session. The table gives the worst port of each group in ns.
"Mean" is the mean clock arrival at the block's registers, which the flat
budgets count from, and "left" is what remains of the difference after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup flat
     - Setup model
     - Hold flat
     - Hold model
     - Mean
     - Left, setup and hold
   * - lane inputs (52)
     - slow
     - 1.458
     - 1.510
     - 0.958
     - 1.034
     - 0 (pin)
     - -0.051, -0.075
   * - AHB inputs (52)
     - slow
     - 7.531
     - 8.189
     - 0.398
     - -0.084
     - 0.582
     - -0.076, -0.100
   * - ``hresetn``
     - slow
     - 4.099
     - 4.936
     - 0.713
     - 0.239
     - 0.582
     - -0.255, -0.108
   * - AHB outputs (34)
     - slow
     - 8.093
     - 7.547
     - 0.504
     - 1.000
     - 0.582
     - -0.036, +0.086
   * - handoff inputs (51)
     - slow
     - 0.315
     - 2.794
     - 0.695
     - -1.141
     - 2.086
     - -0.393, -0.250
   * - ``ssb_ready``
     - slow
     - 3.634
     - 1.476
     - 0.958
     - 2.910
     - 2.086
     - +0.071, +0.134
   * - ``rpt_ready``
     - slow
     - 1.271
     - 3.679
     - 1.259
     - -0.549
     - 2.086
     - -0.322, -0.277
   * - report outputs (49)
     - slow
     - 3.574
     - 1.417
     - 0.528
     - 2.480
     - 2.086
     - +0.071, +0.134
   * - ``scan_in`` (8)
     - slow
     - 1.521
     - 3.896
     - 0.439
     - -1.421
     - 2.086
     - -0.289, -0.225
   * - ``core_rst_n``
     - slow
     - 1.090
     - 1.823
     - none
     - none
     - 0 (pin)
     - -0.732
   * - lane inputs (52)
     - fast
     - 1.804
     - 1.832
     - 1.256
     - 1.283
     - 0 (pin)
     - -0.028, -0.027
   * - AHB inputs (52)
     - fast
     - 8.705
     - 8.986
     - 0.126
     - -0.082
     - 0.242
     - -0.039, -0.034
   * - ``hresetn``
     - fast
     - 7.416
     - 7.761
     - 0.191
     - -0.015
     - 0.242
     - -0.104, -0.036
   * - AHB outputs (34)
     - fast
     - 8.910
     - 8.671
     - 0.171
     - 0.389
     - 0.242
     - -0.002, +0.024
   * - handoff inputs (51)
     - fast
     - 3.223
     - 4.253
     - 0.217
     - -0.560
     - 0.878
     - -0.152, -0.101
   * - ``ssb_ready``
     - fast
     - 4.397
     - 3.484
     - 0.329
     - 1.155
     - 0.878
     - +0.035, +0.052
   * - ``rpt_ready``
     - fast
     - 3.507
     - 4.517
     - 0.441
     - -0.324
     - 0.878
     - -0.132, -0.113
   * - report outputs (49)
     - fast
     - 4.388
     - 3.475
     - 0.184
     - 1.010
     - 0.878
     - +0.035, +0.052
   * - ``scan_in`` (8)
     - fast
     - 3.021
     - 4.022
     - 0.145
     - -0.642
     - 0.878
     - -0.123, -0.091
   * - ``core_rst_n``
     - fast
     - 2.871
     - 3.180
     - none
     - none
     - 0 (pin)
     - -0.309

``scan_out`` has a false path in ``func``, and ``scan_en`` and ``test_mode``
are held by case analysis, so neither side times them. "Left" is the flat
figure less the model's, with the mean added back for an input's setup and an
output's hold and taken off for the other two.

Every difference over 50 ps has one of these causes:

- The mean arrival. The AHB, handoff, report and test ports are budgeted from
  the mean clock arrival at the registers (2.086 ns for ``core_clk`` at slow,
  0.878 ns at fast, 0.582 and 0.242 ns for ``hclk``). The wrapper top has no
  registers, so its budgets count from the clock pin. This is why the model
  reads the handoff inputs 1.1 ns short of hold at slow. A top that times the
  block by its model must give the neighbour's clock the block's insertion.
- Derates. The models written with and without the 5% derates of
  ``func.sdc`` are equal byte for byte, so the models carry no OCV.
  Sign-off derates the reference register's arrival (0.10 ns of the 2.09 ns
  at slow), the paths and the capture clock inside the block. With the
  derates taken out of both sides, the handoff, report and scan inputs and
  outputs agreed within 32 ps, the AHB inputs and lanes within 46 ps, and the
  AHB outputs within 62 ps (slow).
- The clock pin's edge. The models are written without the input driving
  cell, so each tree starts from an ideal edge at the pin, and their arcs do
  not depend on the slew there. In the flat block the ``sg13g2_buf_4`` gives
  ``hclk`` a 0.136 ns edge into a first buffer that drives 0.198 pF, and
  ``rx_clk0`` a 0.089 ns edge into the lane inverter. With the derates taken
  out, the model's shortest ``hrdata[0]`` arc is 1.013 ns against 1.067 ns
  from the pin in the flat block, and its ``lane0_iq[0]`` hold check 0.097 ns
  against 0.127 ns. This is the rest of the AHB outputs' 86 ps and of the
  lane inputs' 70 ps of hold. Writing the models with the driving cell would
  count its delay into every arc instead, so the views keep the ideal edge.
- The reset bound. ``core_rst_n`` is bounded by ``set_max_delay 4.0
  -ignore_clock_latency``. A Liberty check subtracts the capture clock's
  insertion, which that bound ignores, so the model reads the bound looser by
  the insertion of the synchroniser's clock (setup arcs of 0.769 ns to
  ``core_clk`` and 2.168 ns to ``hclk``, against 2.91 ns of path and setup
  time to the core synchroniser in the flat block). The flat figure, 1.090
  ns, is the one to use.

What failed or went unchecked
-----------------------------

- The ``shift`` and typical models were built and read back, but not timed
  against the flat block.
- The models carry no OCV and take an ideal edge at the clock pins. They are
  estimates for planning, and the chip's sign-off must time the block flat
  from the netlist and SPEF.
- The models list ``VDD`` and ``VSS`` as plain inputs without arcs.
- Sign-off read the 1P memory's Liberty from the platform's copy, which
  differs from the kit's in one line (a pin's capacitance limit), and the
  views and the flat sessions read the kit's.
- The whole ``signoff`` run was not made on this checkout. Its ``rebuilt``
  check alone (``--only rebuilt``) passed, 6 of 6.
- No chip-level LVS or DRC was run with the block's views.

Times on this machine: ``make -j2 views`` from an empty views folder 3 min
20 s, ``make check-views`` 2 min, ``make view-timing`` 2 min 10 s.
