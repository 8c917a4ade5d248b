r02 and r03: first placement on the planned outline
====================================================

The flow placed the full design on the planned L (box 2,250 by 2,050 um,
notch 800 by 700 um) with the ten macros at their tabulated origins. The first
run missed setup by 6.6 ns on one path:

::

   Startpoint: hresetn (input port clocked by hclk)
   Endpoint: u_reg_bridge.u_core_port_reset_sync.stage1$_DFF_P_
     10.00   10.00 v input external delay
      4.00    4.00   max_delay
     -6.64   slack (VIOLATED)

The core side of the register port took ``hresetn`` from the pin. The pin
carries the 10 ns AHB input budget against ``hclk``, and the 4.0 ns crossing
bound then counted it. We moved the crossing to an ``hclk`` register that
``hresetn`` clears at once and releases on the next ``hclk`` edge (commit
bb0a1e2); the register-port unit bench still passes. The next run (r03) met
the crossing bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - func slow setup WNS / TNS (ns)
     - -6.635 / -7.356
     - -0.053 / -0.089
   * - func slow hold WNS (ns), before clock trees
     - -0.214
     - -0.229
   * - shift slow setup WNS (ns)
     - 8.26
     - 8.26
   * - Cells after detailed placement
     - 97,704
     - 97,704
   * - Utilisation over the L / over the box
     - 67.4% / 59.2%
     - 67.4% / 59.2%
   * - Global-route overflow estimate (tracks)
     - not run
     - 2,475

The remaining worst setup path lies in the comb update's complex multiplier.
Setup at placement is inside the 5% of the period that the trial asks for
(-0.43 ns). The outline is not: 67.4% of the L against the 53% start, with
9,607 tie cells (one per constant load) and an overflow spread over Metal2 to
Metal5. The next run takes the cheaper synthesis recipe of r01, shares the tie
cells and sets the outline from the synthesised area. The core grid also
lacked its Metal5 straps (pdngen stopped on PDN-0179 in the gaps between the
macros), so only the macro grids had Metal5; that is restored in the next run.
Clock trees, scan chains and routing were not run.
