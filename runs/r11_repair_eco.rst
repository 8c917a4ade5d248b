r11: repair at global route and ECO rounds
==========================================

r10 missed setup by 2.47 ns and broke 365 slew and 229 capacitance limits,
because nothing was repaired after the clock trees. The wires went round the
memories where placement estimates had drawn them straight, and the balancing
chains of the core tree drove memories 800 um apart. r11 is the layout of
commit 14983ab, which repairs design rules, setup and hold on the global
routes, adds antenna rounds after detailed routing, and cleans up the clock
nets after the tree builder. r11e is r11 after two ECO rounds (func with the
script of commit 0fb1fbf, then shift with that of dba8220), on the parasitics
of an extraction whose resistance and capacitance were both taken 12% high at
the slow corner (commit 708b906 scales only the capacitance, as sign-off does).

Fixes in r11
------------

* Clock clean-up after the builder: 69 far sinks got a buffer of their own
  and 4 clock buffers with more than eight loads were split. Balancing then
  brought the core registers to 1.79 to 2.35 ns at placement.
* Repair at global route, on the router's parasitics::

      before repair   worst slack max -1.73   min -0.32   tns max -78.10
      after repair    worst slack max  0.00   min -0.25   tns max   0.00

* Detailed route with global-route adjustments of 0.6 and 0.2 on Metal2 and
  Metal3: no violation after about 44 minutes on eight threads (54 in r10).
  Antenna rounds found 33, then 1, then 0 nets.
* Synthesis keeps bus ports, so the final netlist binds to the bench, and
  each unread scan input gets a port buffer.

A sign-off run on r11 limited to the layout, logic and timing checks, without
drc, sdc and constrained (``--only``, out folder ``build/signoff/r11``), passed routing, lvs, antenna,
parasitics, gatesim, equiv, rtl, grid, placement, macros, corners, power, ir,
clocks and exceptions. It failed structure (five unread AHB inputs) and
crossings (lockup latches and scan outputs), which the configuration now
lists. Setup missed by 1.22 ns on 47 endpoints, at the slow corner with
maximum RC, where the flow's nominal extraction read -0.52 ns.

ECO rounds (r11e)
-----------------

The func round changed 128 cells and routed 337 nets again. The shift round
changed 5 cells and 10 nets, for the hold of ``scan_out[0]`` (-0.44 ns before
it). Each round took about 25 minutes, mostly the router's first passes and
one antenna round.

.. list-table:: Sign-off timing, r11 against r11e
   :header-rows: 1

   * - Item
     - r11
     - r11e
   * - setup, func, slow
     - -1.222 ns, 47 endpoints
     - -0.025 ns, 1 endpoint (``comb_update`` product to ``rotated[21]``)
   * - hold, func, fast
     - -0.046 ns, 2 endpoints
     - met
   * - output hold, shift, slow
     - -0.449 ns (``scan_out[0]``)
     - met
   * - slew over the limit, slow
     - 172 pins
     - 47 pins
   * - capacitance over the limit, slow
     - 150 pins
     - 109 pins

Whole sign-off run on r11e
--------------------------

``signoff run signoff/grenadine_ftr.toml -D flow=build/r11e -j 6 --record``
passed lock, design, size, bench, coverage, mutants, placement, grid, macros,
corners, constrained, sdc, drc and goals outright. gatesim, equiv, rtl,
structure, crossings, routing, antenna, power, ir, lvs, parasitics, clocks and
exceptions failed only on their pending rows, under which nothing failed any
more; those rows are removed. slack and electrical stayed open (table above).
The run took 73 minutes on six cores, and drc finished last. Its figures are in
``runs/signoff.csv``: power 41.0 mW from the workload, static drop 4.9 mV
(0.41%) on VDD and 1.2 mV on VSS, wire length 5.07 m, 34.5 s of bench CPU.
Mutants: 26 of 30 and 17 of 20 caught, with the same seven survivors as
in r10.

The project's own checks on r11e: scan shift through all eight chains,
four-state check, Gray buses (worst 0.506 ns, spread 0.062 ns), GDS check
(no TopMetal2, nothing in the notch) and bench figures pass. The clock-tree
script fails on the core tree's skew (below).

What is left
------------

* The remaining slew misses are lane 0 derotator nets whose driver and load
  lie on either side of a capture memory: one 2-pin net of an ``xnor2_1``
  carries 0.35 pF of wire and a 4.46 ns slew. Repair on the extracted
  parasitics did not buffer them. The capacitance misses are long nets of
  ``fft_engine`` write data and placement buffers (up to 820 fF against
  600 fF). Keeping each gated unit on one side of the columns is the fix at
  its root.
* The core tree reaches 1.70 to 2.74 ns on r11e, a skew of 1.04 ns against
  0.8 ns (own script, slow corner, func). The memory lead and the stage
  changes of commit 1c8de98 (memory clock window, core Metal5 straps, shift
  hold at global route) were not in this layout.
* r13, the layout of those changes, stopped at global route four times.
  Incremental routes after repair left overflow twice, once unnoticed until
  the router had no routes left to estimate (EST-0005) and once caught by the
  stage. A full route after repair then left one Metal3 track over after 50
  rounds, and with 100 rounds (commit dba8220) one Metal5 track stayed over
  (capacity 27, usage 28) at the mouth of the west lane 0 channel (x 806 to
  814 um, y 648 to 655 um), where the new core Metal5 straps take tracks from
  the nets that leave the channel.
* r14 is r13 with the core Metal5 straps at a 128.52 um pitch from 35.91 um,
  which keeps them out of both channel bands. Its global route had no
  overflow after repair, with setup at -0.00 ns and hold at -0.83 ns on the
  router's parasitics in func (the scan enable freed, so scan paths count).
  It was still routing when this record was written.
