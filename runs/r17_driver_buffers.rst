r17: driver buffers in the ECO rounds
======================================

r11e left 47 slew and 109 capacitance misses at the slow corner, because
repair_design on a routed layout has no parasitics for the nets that it would
change. On r11e's database it reported 160 nets repaired with 3 buffers and 1
resized cell, and every miss stayed (EST-0027, "using wire load models"). The
misses sat on long nets: lane 0 derotator nets whose driver and load lie on
either side of a capture memory, fft_engine write data, memory address and
read data pins, and placement buffers driving memory inputs.

Since commit 830cc73 each ECO round reads the misses at each corner from the
extracted parasitics and gives each net a sg13g2_buf_8 beside its driver, or
resizes the driver where it is a buffer or an inverter, before timing repair.
r17 is r11e's routed database taken through both rounds once more with that
script (func, then shift), then streamed and signed off whole.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Pins over at slow
     - Nets treated
     - Buffers, resized drivers
     - Cells changed, nets routed again
     - Antenna nets after routing
   * - func
     - 151
     - 120
     - 90, 30
     - 135, 279
     - 23, then 2
   * - shift
     - 17
     - 17
     - 11, 6
     - 23, 45
     - 6, then 0

Each round took about 30 minutes on eight threads. The first detailed route
of the func round started from 4,171 violations and ended clean after a
stubborn-tile pass.

Sign-off
--------

``signoff run signoff/grenadine_ftr.toml -D flow=<r17 build> -j 6 --record``:

.. list-table::
   :header-rows: 1

   * - Item
     - r11e
     - r17
   * - setup, every mode and corner
     - -0.025 ns at slow, 1 endpoint
     - met
   * - hold, func and shift, fast
     - met
     - -0.250 ns, 3 endpoints
   * - hold, func and shift, typical
     - met
     - -0.162 ns, 1 endpoint
   * - slew, slow
     - 47 pins, worst 4.44 ns (limit 2.51)
     - none
   * - capacitance, slow
     - 109 pins, worst 820 fF (limit 600)
     - 1 pin, memory ``A_DOUT[12]`` 65.2 fF (limit 64)
   * - memory address slew, typical and fast
     - 0.75 and 0.60 ns (limits 0.476 and 0.38)
     - none

Every other check passed: lock, design, size, bench, coverage (98.6% of lines,
97.9% of branches), mutants (28 of 30, 17 of 20), placement, grid, macros,
corners, constrained, sdc, exceptions, clocks, parasitics, routing, antenna,
lvs, drc (kit deck, 5,010 s, density not checked), gatesim, equiv, rtl,
structure, crossings, power (41.0 mW from the workload) and ir (0.40% on VDD,
0.10% on VSS). The verdict was SIGNOFF OPEN, with slack and electrical on the
pending list.

The project's scripts on r17 gave the same clock trees as r11e, since the
rounds add no clock buffer: core_clk 1.70 to 2.78 ns with 1.08 ns of skew
(FAIL against 0.8 ns), lanes 0.74 to 0.83 ns with at most 0.28 ns of skew,
hclk 0.59 ns with 0.13 ns. The Gray buses gave 0.506 ns worst and 0.062 ns of
spread (PASS). The scan shift through all eight chains, the GDS check, the
four-state check and the bench figures passed.

Third round (r17b)
------------------

r17 went through one more shift round with the script of commit a1a0a25. It
buffered ``A_DOUT[12]``, added 2 hold buffers and routed 6 nets again. A
sign-off run limited to slack, electrical, routing, antenna, clocks,
parasitics and corners (``--only``, out folder ``build/signoff/r17b``) then
passed routing, antenna, clocks, parasitics and corners, met setup, and left
hold -0.013 ns on the same scan path at the fast corner and 64.96 fF on
``A_DOUT[8]`` of another memory. The capacitance miss is 1.5% over its
limit, and the round takes limits without margin and hold with 0.02 ns, which
leaves no room for the difference between the flow's extraction and
sign-off's. r17b had no whole run, so r17 stays the layout of record.

The hold miss is a scan path, ``g_lane[1].u_derotator.out_im[0]`` to the SCD
pin of ``u_mem_access.g_cap[0].g_sym[0].read_issued``, through
``final_driver_slow_0``, a buffer that the shift round put beside the flop.
The capture clock reaches the memory pin register 0.53 ns after the launch,
and the long wire had covered that. In that round the flop kept the old net,
whose extracted parasitics still described the long wire, so hold repair saw
a slow stage that routing then made fast. Commit cbfc1cd moves the driver to
the new net and leaves the buffer on the old one.
