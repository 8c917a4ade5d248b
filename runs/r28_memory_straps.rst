r28: memory straps clear of the pin edges
=========================================

r28 is ``make flow`` of commit a673445 from an empty build folder. a673445
moves the Metal5 strap nearest each memory's pin edge from 4 um to 15 um
inside it (r27), which changes the grid and, through it, the placement: 1,851
tie cells after splitting against 1,818 on r26, and a new tree.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r28
   * - core_clk registers after balancing (ns)
     - 2.073 to 2.657
     - 2.032 to 2.539
   * - memory clock pins (ns)
     - 2.136 to 2.397
     - 1.989 to 2.309
   * - core_clk skew at the tree stage (ns)
     - 0.584
     - 0.550
   * - setup WNS and TNS after repair at global route (ns)
     - 0.00, 0
     - -0.09, -0.35
   * - hold WNS at global route (ns)
     - +0.02
     - +0.01
   * - cells at global route, buffers and ties aside
     - 80,768
     - 80,828

The worst setup paths at global route are the comb update's again. In a
separate session that routed r28's global-route database once more and timed
``func`` on its parasitics (worst -0.18 ns, TNS -0.48 ns), 29 of the paths
with less than 0.2 ns of slack start and end in ``u_comb_update`` (worst
-0.179 ns), 18 run from a memory into ``u_mem_access`` (worst +0.135 ns) and
2 from ``u_comb_update`` into ``u_freq_loop`` (+0.069 ns).

Shift hold stage
----------------

The shift hold stage at global route read the guides from a file, which gives
the timer no wire parasitics (GRT-0008). It saw 674 hold misses in ``shift``,
the worst -0.777 ns at ``A_DIN[34]`` of lane 1's lower memory, and its repair
ran for over an hour on one thread. Timed on placement estimates in a session
of its own, the same pin had +0.296 ns of hold slack at the fast corner and
+0.616 ns at the slow one, in both modes. The stage repaired misses that are
not there, and its delay cells go on the memory pins in the channel mouths,
where r27's markers lay. r26's stage saw -0.673 ns on 562 endpoints the same way.

The stage now routes the block again with the global route stage's layer
settings before it times. Run so on r28's global-route database it saw 19
misses, the worst -0.186 ns at ``scan_out[0]``, TNS -0.19 ns, and repaired
them with 14 hold buffers to +0.03 ns in 11 minutes. r26's stage had added
455 cells in 29 minutes and left -0.31 ns at ``scan_out[4]``. Its congestion
check was seen to fail on a route with every layer 97% reserved. r28's build
was restarted from this stage with the change.

Detailed routing
----------------

The build was restarted from the shift hold stage at c5f78f9 and ran on to
GDS (``make flow``, stages before the shift hold stage reused by content
hash). The route stage took 4,170 s. Its first detailed route reached zero
markers in six passes and 28 minutes, where r26 and r27 held 11 to 17
markers after 20 passes at the memory pin edges:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - r27, markers
     - 34,454
     - 12,899
     - 11,602
     - 1,809
     - 1,052
     - 943
   * - r28, markers
     - 25,974
     - 8,401
     - 7,655
     - 204
     - 8
     - 0

Three antenna rounds followed (182, 9 and 1 nets, each routed again to zero
markers), and the stage ended with no antenna violation and no unconnected
supply pin. No rip-up round was needed.

ECO rounds
----------

Timed on the extracted route before the ``func`` ECO, setup read -1.65 ns
(TNS -19.24 ns), as on r24 (-1.47 ns) and the repeat of r24 (-1.60 ns). Of the
worst 50 paths of each group at the slow corner, 34 start and end in
``u_comb_update`` (worst -1.648 ns), 7 in ``u_fft_engine`` (-1.269 ns) and 9
run from a memory into ``u_mem_access`` (-0.046 ns). The worst comb update path
ends in two routed nets of 0.27 and 0.25 pF that single-drive cells
(``nand2_1`` and ``nand3_1``) cannot drive: its logic lies at y 1,170 to
1,250 um below the lower comb memory, one gate of the operand multiplexer
sits in the comb channel at y 1,746 um between the two comb memories, and the
operand register at y 1,467 um, so the operand runs about 500 um north and
280 um south again. The driver-buffer step of the ECO buffered or resized 134
such nets (153 over the lowered slew limit) and left -0.05 ns, which repair
closed; 57 hold buffers went in at the fast corner. The ``func`` ECO took
1,664 s and the ``shift`` ECO 1,182 s (11 hold buffers), each ending with zero
markers and no antenna violation.

Sign-off (r28s)
---------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the project folder at commit
1832333, which commits r28's Liberty models in ``views/`` (the abstract and
the pin order equal r24's). Every flow and view stage matched its content hash
and was reused from r28's build. The locked limits were compared. The run gave::

   PASS  lock  rebuilt  design  size  bench  structure  placement  antenna
         grid  crossings  equiv  parasitics  electrical  slack  corners
         coverage  macros  constrained  clocks  exceptions  sdc  gatesim
         routing  power  ir  lvs  mutants  rtl  drc (4,909 s)  goals
   SIGNOFF PASS grenadine_ftr: 30 passed; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` is its record. Worst slack by mode and corner, from the
run's timing tables (ns; hold includes the 50 ps uncertainty):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, registers
     - Hold
   * - ``func`` slow
     - +0.027 (``u_mem_access.cap_rdata[313]``, a capture memory read)
     - +0.181
   * - ``func`` typical
     - +1.648
     - +0.103
   * - ``func`` fast
     - +1.780
     - +0.049 (``u_mem_access.cap_rdata[416]``, scan input)
   * - ``shift`` slow
     - +0.292
     - +0.181
   * - ``shift`` fast
     - +2.576
     - +0.049

The recorded setup figure, 0, is the lockup latches' borrowed time. The
project's checks on the same layout, all passing:

- four-state check: 3,484 samples, none unknown.
- scan shift simulation of the final netlist: 8 chains, 0 of 1,841 bits wrong
  in each.
- clock trees (``make clock-tree``, sign-off's SPEF), ``func`` at the slow
  corner:

  .. list-table::
     :header-rows: 1

     * - Clock
       - Insertion (ns)
       - Skew (ns)
       - Target
     * - ``core_clk``
       - 1.865 to 2.541
       - 0.676
       - 3.0 and 0.8 (aim 0.7)
     * - ``hclk``
       - 0.589 to 0.611
       - 0.023
       - 2.7 and 0.8
     * - ``rx_clk0`` to ``rx_clk3``
       - 0.562 to 0.858
       - 0.205 to 0.265
       - 1.5 and 0.5

  Before and after the memory lead derived from each memory's read slack and
  the 0.45 ns register window (r26's change), ``core_clk`` by the same script
  at the slow corner:

  .. list-table::
     :header-rows: 1

     * - Figure
       - r24 (0.5 to 0.7 ns lead, 0.5 ns window)
       - r28 (lead from read slack, 0.45 ns window)
     * - skew at the tree stage (ns)
       - 0.732
       - 0.550
     * - skew on the final database, sign-off's SPEF (ns)
       - 0.872
       - 0.676
     * - insertion on the final database (ns)
       - 1.710 to 2.582
       - 1.865 to 2.541
     * - added by routing (ns)
       - 0.140
       - 0.126
- Gray buses: 12 found, worst 0.539 ns from source flop to first
  synchroniser flop, spread at most 0.085 ns.
- GDS: nothing on TopMetal2, no shape in the notch.
- bench figures: deskew error 0 samples, latency spread 0.891 cycles.
- ``make check-views`` on the views of this layout: abstract, three netlist
  and SPEF corners, supplies, GDS labels and the pin order pass.

Views and the models against the flat block
-------------------------------------------

``make views`` built every view from r28's final database (abstract 18 s, each
corner's SPEF 51 to 64 s, each model 49 to 63 s). The abstract equals r24's,
so the pin order in the integration notes is unchanged; the five Liberty
models are new and committed in 1832333. ``make check-views`` passed in every
part (abstract, netlist and SPEF at three corners, supplies, GDS labels, pin
order).

``make view-timing`` timed each ``func`` model in a wrapper top and the flat
block with r28s's SPEF, one corner a session. Port slacks in ns, worst port of
each group; "residual" is the flat figure less the model's after the mean
clock arrival at the registers (``core_clk`` 2.124 ns at slow and 0.894 ns at
fast, ``hclk`` 0.573 and 0.237 ns) is allowed for::

   corner ports          n  dir    clock     mean setup flat setup model residual hold flat hold model residual
   slow   core_rst_n     1  input  core_clk 0.000      1.713       2.440   -0.727         -          -        -
   slow   haddr          12 input  hclk     0.573      7.516       8.169   -0.081     0.416     -0.056   -0.101
   slow   hrdata         32 output hclk     0.573      8.393       7.852   -0.032     0.518      1.008    0.083
   slow   hready         1  input  hclk     0.573      7.680       8.342   -0.089     0.833      0.376   -0.116
   slow   hreadyout      1  output hclk     0.573      8.117       7.576   -0.032     1.073      1.563    0.083
   slow   hresetn        1  input  hclk     0.573      4.716       5.517   -0.228     0.831      0.380   -0.122
   slow   hresp          1  output hclk     0.573      8.608       8.068   -0.033     0.629      1.118    0.084
   slow   hsel           1  input  hclk     0.573      7.649       8.297   -0.075     0.864      0.424   -0.133
   slow   hsize          3  input  hclk     0.573      7.694       8.340   -0.073     0.745      0.299   -0.127
   slow   htrans         2  input  -        0.573      7.731       8.376   -0.072     0.789      0.344   -0.128
   slow   hwdata         32 input  hclk     0.573      8.374       9.011   -0.064     0.439     -0.025   -0.109
   slow   hwrite         1  input  hclk     0.573      8.362       8.995   -0.060     0.457     -0.020   -0.096
   slow   lane0_iq       12 input  rx_clk0  0.000      2.017       2.010    0.008     1.003      1.072   -0.070
   slow   lane0_strobe   1  input  rx_clk0  0.000      2.076       2.067    0.008     1.221      1.289   -0.069
   slow   lane1_iq       12 input  rx_clk1  0.000      2.022       2.015    0.007     0.981      1.055   -0.075
   slow   lane1_strobe   1  input  rx_clk1  0.000      2.090       2.077    0.012     1.205      1.279   -0.074
   slow   lane2_iq       12 input  rx_clk2  0.000      1.410       1.454   -0.044     0.921      1.000   -0.079
   slow   lane2_strobe   1  input  rx_clk2  0.000      1.879       1.880   -0.001     1.372      1.453   -0.081
   slow   lane3_iq       12 input  rx_clk3  0.000      2.034       2.024    0.010     1.004      1.076   -0.072
   slow   lane3_strobe   1  input  rx_clk3  0.000      1.920       1.917    0.002     1.351      1.427   -0.076
   slow   rpt_freq       24 output core_clk 2.123      3.619       1.421    0.074     0.686      2.675    0.135
   slow   rpt_ready      1  input  core_clk 2.123      2.070       4.483   -0.290     0.682     -1.195   -0.246
   slow   rpt_status     8  output core_clk 2.123      3.773       1.577    0.072     0.531      2.518    0.137
   slow   rpt_timing     16 output core_clk 2.123      3.856       1.661    0.071     0.477      2.465    0.136
   slow   rpt_valid      1  output core_clk 2.123      4.092       1.896    0.073     0.594      2.582    0.136
   slow   scan_en        1  input  -        2.123          -           -        -         -          -        -
   slow   scan_in        8  input  core_clk 2.123      2.324       4.697   -0.250     0.309     -1.565   -0.249
   slow   scan_out       8  output -        2.123          -           -        -         -          -        -
   slow   ssb_cell_id    10 input  core_clk 2.123      3.036       5.411   -0.251     0.638     -1.243   -0.242
   slow   ssb_freq       16 input  core_clk 2.123      3.228       5.578   -0.226     0.705     -1.171   -0.247
   slow   ssb_ready      1  output core_clk 2.123      3.695       1.497    0.074     0.907      2.895    0.135
   slow   ssb_slot       5  input  core_clk 2.123      2.988       5.374   -0.263     0.691     -1.185   -0.248
   slow   ssb_slot_start 19 input  core_clk 2.123      3.062       5.430   -0.245     0.711     -1.164   -0.249
   slow   ssb_valid      1  input  core_clk 2.123      1.537       4.005   -0.345     0.745     -1.156   -0.222
   slow   test_mode      1  input  -        2.123          -           -        -         -          -        -
   fast   core_rst_n     1  input  core_clk 0.000      3.136       3.440   -0.304         -          -        -
   fast   haddr          12 input  hclk     0.237      8.698       8.975   -0.040     0.133     -0.071   -0.033
   fast   hrdata         32 output hclk     0.237      9.025       8.789   -0.001     0.174      0.388    0.023
   fast   hready         1  input  hclk     0.237      8.720       9.001   -0.044     0.289      0.093   -0.040
   fast   hreadyout      1  output hclk     0.237      8.922       8.686   -0.001     0.371      0.585    0.023
   fast   hresetn        1  input  hclk     0.237      7.621       7.952   -0.094     0.291      0.095   -0.040
   fast   hresp          1  output hclk     0.237      9.099       8.864   -0.001     0.209      0.422    0.023
   fast   hsel           1  input  hclk     0.237      8.715       8.993   -0.042     0.296      0.103   -0.044
   fast   hsize          3  input  hclk     0.237      8.755       9.029   -0.038     0.262      0.066   -0.041
   fast   htrans         2  input  -        0.237      8.745       9.021   -0.040     0.275      0.081   -0.042
   fast   hwdata         32 input  hclk     0.237      9.001       9.268   -0.030     0.146     -0.056   -0.035
   fast   hwrite         1  input  hclk     0.237      8.991       9.258   -0.030     0.157     -0.048   -0.033
   fast   lane0_iq       12 input  rx_clk0  0.000      2.034       2.040   -0.007     1.272      1.297   -0.026
   fast   lane0_strobe   1  input  rx_clk0  0.000      2.065       2.071   -0.006     1.342      1.362   -0.020
   fast   lane1_iq       12 input  rx_clk1  0.000      2.036       2.042   -0.006     1.268      1.295   -0.027
   fast   lane1_strobe   1  input  rx_clk1  0.000      2.067       2.072   -0.005     1.340      1.362   -0.021
   fast   lane2_iq       12 input  rx_clk2  0.000      1.780       1.801   -0.021     1.243      1.271   -0.029
   fast   lane2_strobe   1  input  rx_clk2  0.000      2.003       2.012   -0.008     1.388      1.412   -0.024
   fast   lane3_iq       12 input  rx_clk3  0.000      2.041       2.047   -0.006     1.271      1.297   -0.026
   fast   lane3_strobe   1  input  rx_clk3  0.000      2.008       2.014   -0.007     1.390      1.412   -0.023
   fast   rpt_freq       24 output core_clk 0.893      4.409       3.480    0.035     0.228      1.069    0.053
   fast   rpt_ready      1  input  core_clk 0.893      3.820       4.830   -0.117     0.197     -0.596   -0.101
   fast   rpt_status     8  output core_clk 0.893      4.401       3.474    0.033     0.175      1.014    0.054
   fast   rpt_timing     16 output core_clk 0.893      4.480       3.553    0.033     0.162      1.002    0.054
   fast   rpt_valid      1  output core_clk 0.893      4.548       3.619    0.035     0.210      1.050    0.054
   fast   scan_en        1  input  -        0.893          -           -        -         -          -        -
   fast   scan_in        8  input  core_clk 0.893      3.346       4.346   -0.107     0.072     -0.721   -0.101
   fast   scan_out       8  output -        0.893          -           -        -         -          -        -
   fast   ssb_cell_id    10 input  core_clk 0.893      4.145       5.145   -0.106     0.191     -0.603   -0.100
   fast   ssb_freq       16 input  core_clk 0.893      4.250       5.238   -0.094     0.222     -0.571   -0.101
   fast   ssb_ready      1  output core_clk 0.893      4.433       3.505    0.035     0.298      1.139    0.053
   fast   ssb_slot       5  input  core_clk 0.893      4.120       5.122   -0.109     0.207     -0.585   -0.101
   fast   ssb_slot_start 19 input  core_clk 0.893      4.160       5.159   -0.106     0.227     -0.565   -0.101
   fast   ssb_valid      1  input  core_clk 0.893      3.663       4.685   -0.128     0.247     -0.547   -0.100
   fast   test_mode      1  input  -        0.893          -           -        -         -          -        -

The differences over 50 ps have the causes found in r25, which this run did
not measure again:

- no on-chip variation in the models: the ``core_clk`` handoff, report and
  scan inputs read 0.22 to 0.35 ns better in the model at slow (0.09 to
  0.13 ns at fast), and the outputs 0.07 ns (setup) and 0.14 ns (hold) worse;
- the ideal edge at each clock pin: the AHB ports 30 to 133 ps at slow, the
  lane inputs' hold 69 to 81 ps;
- the reset bounds: ``core_rst_n`` and ``hresetn`` are bounded from the pin
  with the capture clock's insertion ignored, which a Liberty check cannot
  express. The flat figures are the ones to use (``core_rst_n`` 1.713 ns at
  slow).

Build time
----------

Flow stages took 10,539 s (route 4,170 s, ``func`` ECO 1,664 s, ``shift``
ECO 1,182 s, global route 1,033 s, tree 883 s), reports 408 s and views
469 s. The sign-off run took about 4,920 s, most of it DRC, and the project's
checks 19 minutes, about 4.9 hours in all. The tree and global route stages
ran beside other runs. This is over the four hours aimed at.

Repeat
------

A clean clone of 1832333 with an empty build folder (U) ran ``make flow``
beside the sign-off run. Its netlist, its databases from the floorplan to
the routed database and its guide files equal r28's byte for byte, and its
route logged the same marker counts in every pass (route stage 5,006 s beside
other runs). It was in the ``func`` ECO round when this record was written;
the ECO rounds, the GDS and the views of a clean build have not been compared.

