r10: global and detailed route
==============================

Commit dc06ef8 took the layout through make from synthesis to detailed
routing. It keeps the ties at the pins they drive and the lane channels open,
and gives global route more of each layer. Global route then had no overflow,
and the detailed router reached no violation after seven rounds in 54 minutes
on eight threads.

.. list-table:: Global route by layer adjustment (held back on Metal2, Metal3, Metal4 and Metal5)
   :header-rows: 1

   * - Adjustments
     - Overflow
     - Wire length (m)
     - Where
   * - 0.65, 0.5, 0.15, 0.15
     - 1,835
     - not recorded
     - over the west column's memories, as in r08
   * - 0.4, 0.3, 0.1, 0.1
     - 32
     - not recorded
     - at the mouths of the west lane channels (x 799 to 813 um)
   * - 0.4, 0.25, 0.05, 0.05
     - 0
     - 6.81
     - committed in dc06ef8
   * - 0.65, 0.25, 0.05, 0.05
     - 19
     - not recorded
     - trial outside make, same placement
   * - 0.6, 0.2, 0.0, 0.0
     - 0
     - not recorded
     - trial outside make, same placement

Detailed route with the committed adjustments, violations after each round::

    36136  17112  15917  368  9  5  5  0

The first three rounds took 16 minutes each, with Metal2 shorts and spacing
misses (8,765 and 6,894 after round two) where global route had used Metal2's
headroom. check_antennas then found 54 nets and 60 pins over the antenna
ratio, after the repair at global route.

.. list-table:: Timing, slow corner, func
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Parasitics
   * - clock trees (after repair)
     - -0.45
     - -23.51
     - +0.03
     - placement
   * - shift hold stage (shift constraints)
     - n/a
     - n/a
     - +0.03
     - placement
   * - global route
     - -2.60
     - -140.69
     - -1.35
     - global routes

At global route the core tree's latency rose to 3.89 ns at the lane 1
derotator's registers, against 2.46 ns with placement parasitics. That
derotator's gated tree has leaves in the south band and in lane 0's channel,
on both sides of a memory, and its routed clock wires go round the memory.
The setup misses at the tree stage are the capture memories' read paths into
their pin registers, whose clock is balanced 0.5 ns later than before.

The routed database of this detailed route was removed when its make was
stopped before the GDS stage. Commit d4443a8 then changed the shift
constraints, which the hold stage reads, so the layout is rebuilt from that
stage on.

Whole sign-off run
------------------

The routed database of the first route was lost, but the same commit was
routed again by make through the GDS stage (detailed route again ended with no
violation), and that layout was kept in a folder of its own and judged by
``signoff run`` with every check, both modes, the slow, typical and fast
corners and the constraints of commit d4443a8.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main violation
   * - lock, design, size, bench, coverage, mutants, sdc
     - pass
     -
   * - drc, placement, grid, macros, corners, constrained
     - pass
     - their pending rows had to go; DRC with the kit's deck, density not checked
   * - routing
     - 5 of 6
     - one short of ``scan_out[5]``'s Metal2 pin with the VSS via stack under a TopMetal1 strap
   * - lvs
     - 10 of 11
     - the same short
   * - slack
     - 32 of 42
     - setup -2.47 ns (404 endpoints), hold -0.71 ns (91 endpoints) at every corner and in shift
   * - clocks
     - 37 of 40
     - core port-register skew 0.54 ns, clock slew 818 ps on nine lane 1 derotator clock pins
   * - electrical
     - 0 of 19
     - 365 slew and 229 capacitance misses at the slow corner, fanout 16 on three pin-clock root buffers
   * - antenna
     - 0 of 1
     - 54 nets, worst ratio 352 on Metal3
   * - parasitics
     - 0 of 3
     - the eight trunk nets, named like their buffers, got none
   * - gatesim, rtl, structure, equiv, crossings, power, ir
     - not judged
     - Yosys refused the final netlist (a trunk net and its buffer shared a name); the synthesised netlist's bus ports are split into bits
   * - exceptions
     - 2 of 3
     - four reset exceptions in shift matched no path

The run wrote runs/signoff.csv and ended with SIGNOFF FAIL (8 checks passed
outright, the rest failed, open or not judged as above). Its figures::

    setup_slack_ns=-2.4679 hold_slack_ns=-0.71369 cell_area_um2=1.2713e+06
    wire_length_um=5.1886e+06 timed_endpoints=34243 exceptions=17

The project's scripts on the same layout, extracted at nominal RC:

* clock trees, slow corner: ``core_clk`` 1.59 to 3.10 ns (skew 1.51 ns, fail),
  lanes 0.53 to 0.63 ns with skew 0.03 to 0.09 ns and 0.01 ns across the
  inverter (pass), ``hclk`` 0.60 to 0.62 ns (pass);
* Gray buses: 12 of 12 found, worst 0.538 ns, widest spread 0.078 ns (pass).

The scan shift simulation, the four-state check, the GDS checks and the views
were not run on this layout.

The trunk nets are named apart (commit 1aff731), the south pins keep off the
strap via stacks and the unmatched exceptions are gone (commit 1d5fead). The
split bus ports come from ``splitnets -ports`` in synthesis; removing it
changes the port names that the chain script looks up, so it waits for the
next full run.

