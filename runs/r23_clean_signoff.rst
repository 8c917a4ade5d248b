r23: make signoff in a clean checkout, with the new ECO rounds
==============================================================

r23 is the clean checkout of r22 (cloned at a434b8d), moved by pull to
e10afbe before its ECO rounds, with ``make signoff SIGNOFF_FLAGS=--record
OWN_CORES=6``. Its stages from synthesis to ``route.odb`` were built in
that checkout and are byte-identical to r21's (``cmp`` of every database).
Only the two ECO rounds ran again, with the script of e10afbe: slow drivers
buffered before ``repair_timing``, output ports buffered with the port kept
on its own net, no ``repair_design``, and capacitance pins listed with the
5% margin. The checkout's HEAD later differs from that script in one comment
(284059e), so a ``make`` at HEAD runs the ECO rounds again.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - func round
     - 188 pins within 5% of a limit (139 nets, 24 resized drivers, 115
       driver buffers), 5 port buffers, 19 slow drivers in the first pass (8
       resized, 11 buffered) and none in the second, 46 hold buffers; 227
       cells and 445 nets changed; incremental global route without
       overflow; detailed route 3,098, 230, 197, 1, 1, 0; 10 antenna nets
       repaired (424, 13, 5, 0); 1,955 s
   * - shift round
     - setup met and hold -0.03 ns before it; 6 pins (3 resized, 2 driver
       buffers), 4 hold buffers; 9 cells and 18 nets changed; detailed route
       207, 12, 12, 3, 3, 0; no antenna net; 1,196 s
   * - all stages
     - 13,402 s from synthesis to GDS (route 6,493 s on a machine shared with
       two other runs)

Sign-off
--------

The whole run (``signoff run signoff/grenadine_ftr.toml -j 6 --record``,
from the make target) took 4,594 s. Its verdict lines:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
     fail pending/*: nothing fails under the pending row grenadine_ftr:electrical: remove the row
   OPEN  slack        41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.024397 ns (at least 0), u_comb_update.multiply_b_re[8]$_DFF_P_/Q
          to u_comb_update.u_complex_conj_multiply.k2[25]$_DFF_P_/D; 3 of 15522 endpoints miss, by 0.04773 ns in all
   SIGNOFF FAIL grenadine_ftr (not signed off): 26 passed; failed: electrical; open: slack

Every electrical item passed, and the one failure is the pending row that
r17's capacitance miss had left. The row is removed since (56f1d3a). Every
other check passed: design, size, bench, structure, placement, antenna,
grid, crossings, coverage, equiv, parasitics, corners, macros, exceptions,
constrained, clocks, sdc, power, routing, gatesim, lvs, ir, rtl, mutants,
drc and goals. ``record`` wrote the run's figures to ``signoff.csv``.

The setup miss is the path that r21 missed by 0.332 ns, now from another
register of the same operand (``multiply_b_re[8]``) into the same product
bits of the conjugate multiplier, in the comb channel.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (whole run)
     - r23
   * - Setup WNS, func slow
     - -0.332 ns (22 endpoints)
     - -0.024 ns (3 endpoints); met at the typical and fast corners and in shift
   * - Hold WNS, worst mode and corner
     - +0.052 ns
     - +0.052 ns (shift, fast); +0.170 ns at the slow corner
   * - Pins over a limit, ports without a buffer
     - 1 and 1
     - 0 and 0
   * - Router violations, DRC, antennas, opens, shorts
     - 0
     - 0
   * - Power (workload, typical corner)
     - 41.5 mW
     - 41.4 mW
   * - Static IR drop
     - 0.27% on VSS, 0.11% on VDD
     - 0.27% on VSS (3.26 mV), 0.11% on VDD (1.37 mV)
   * - Wire length, vias
     - 4.94 m, 662,616
     - 4.93 m, 662,463
   * - Standard-cell area, placed cells
     - 1.2796 mm2, 97,061
     - 1.2799 mm2, 97,054
   * - Sign-off's core_clk latency and skew figures
     - 2.189 ns, 1.011 ns
     - 2.184 ns, 0.988 ns

Own checks
----------

``make signoff`` ran the project's checks after the sign-off run, on the
final database, netlist and GDS (own extraction at nominal RC for the clock
and Gray-bus scripts). The target failed, because the clock-tree script
failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state check after reset
     - PASS, 3,484 samples, 0 unknown
   * - Scan shift, eight chains
     - PASS, 891 or 892 flops a chain, walking one 0 of 1,840 or 1,841 bits wrong
   * - Clock trees, func slow
     - FAIL, core_clk 1.836 to 2.827 ns, skew 0.991 ns (target 0.8 ns); lanes
       0.754 to 0.803 ns with 0.193 to 0.230 ns; hclk 0.610 ns with 0.021 ns
   * - Clock trees, other modes and corners
     - for information (no clock slew limit in the constraints)
   * - Gray buses, func slow
     - PASS, 12 buses, worst 0.521 ns, spread at most 0.078 ns
   * - GDS (TopMetal2, notch)
     - PASS, no TopMetal2 or TopVia2 shape, nothing in the notch
   * - Bench figures
     - PASS, deskew error 0 samples, latency spread 0.891 cycles

The clock trees are r21's, since r23's tree stage is r21's. The channel
buffers of r24 came after.

Not checked
-----------

``lock`` was not applicable in this checkout, because the run looks for the
locked limits next to the checkout and this one lies outside the project
folder. The whole run from the project folder on r21 compared them (PASS).
