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

Not run in this record: extraction, the GDS and every sign-off check that needs
them.
