r21: the whole sign-off run on the first clean-checkout GDS
===========================================================

r21's final database and GDS (built by ``make signoff`` in a clean checkout
of 12baded, with the ECO script of a27271c, see ``r20_r21_clean_runs.rst``)
went through one whole ``signoff run signoff/grenadine_ftr.toml`` with every
check, both modes at the slow, typical and fast corners, power from the
workload and static IR drop (4,503 s on six cores, run from the checkout at
a434b8d against r21's build). The run is not signed off. Its verdict lines:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout20926/X 302.9 fF (at most 300)
     fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout20926/X 302.9 fF (at most 300)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[6]
   OPEN  slack        41 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.33221 ns (at least 0), u_comb_update.multiply_b_re[4]$_DFF_P_/Q
          to u_comb_update.u_complex_conj_multiply.k2[25]$_DFF_P_/D; 22 of 15522 endpoints miss, by 2.881 ns in all
   FAIL  record       15 of 18 items passed
   SIGNOFF FAIL grenadine_ftr (not signed off): 27 passed; failed: record; open: slack, electrical

Every other check passed: lock, design, size, bench, structure, placement,
antenna, equiv, coverage, crossings, parasitics, grid, corners, macros,
routing, power, lvs, gatesim, ir, rtl, mutants, drc, clocks, sdc,
constrained, exceptions and goals. ``record`` compares the run with
``signoff.csv``, which holds r17's figures, and the run was made without
``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (layout of record)
     - r21
   * - Setup WNS, func slow
     - met
     - -0.332 ns (22 endpoints, one start register)
   * - Hold WNS, worst mode and corner
     - -0.250 ns (fast)
     - +0.052 ns (shift fast)
   * - Pins over a limit
     - 1 (memory ``A_DOUT[12]``, 65.2 fF)
     - 1 (``fanout20926/X``, 302.9 fF against 300 fF)
   * - Ports without a buffer
     - 0
     - 1 (``scan_out[6]``)
   * - Router violations, DRC, antennas, opens, shorts
     - 0
     - 0
   * - Power (workload, typical corner)
     - 41.0 mW
     - 41.5 mW
   * - Static IR drop
     - 0.40% (VDD)
     - 0.27% on VSS (3.22 mV), 0.11% on VDD
   * - Wire length
     - 5.09 m
     - 4.94 m
   * - core_clk skew, own script (func, slow)
     - 1.08 ns
     - 1.014 ns (sign-off's clock figure 1.011 ns)

Causes
------

- The setup miss has one start register. ``multiply_b_re[4]`` drives a
  224 fF net (sign-off's extraction) to a buffer 257 um south, with 0.86 ns
  of slew. The func ECO round saw it at -0.31 ns, and ``repair_timing``
  could not buffer the routed net (RSZ-0075 for this driver), resized 41
  cells instead and then read the path as met. It times the nets that it
  changes with wire-load models (EST-0027), and which change read
  optimistic was not traced. The flow's final timing report uses placement
  estimates and read -0.096 ns.
- ``fanout20926`` is one of 32 ``sg13g2_buf_1`` that the round's
  ``repair_design`` placed on 24 nets whose fanout it read as over 8.
  Sign-off reads none of those nets as over, since the resizer counts
  antenna diodes as fanout (``u_fft_engine._67_``: 12 loads, six of them
  diodes). The unit buffers were placed without wires and drove long ones.
- ``scan_out[6]`` is joined straight to the last register of its chain
  (``u_comb_update.table_index[5]``), whose net also feeds logic. The other
  scan outputs got a buffer only because their wires were long.

Unchecked
---------

The project's own checks other than the clock-tree script's func slow
session had not run on r21 when this record was written.
