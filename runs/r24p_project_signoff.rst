r24p: whole sign-off run of r24 from the project folder
=======================================================

r24p is the whole ``signoff`` run of r24's final layout, started in the
project folder at commit bd90f08 so that ``lock`` and ``record`` apply::

   signoff run signoff/grenadine_ftr.toml -D flow=<r24 build>/build/flow -j 6 --out build/signoff/r24 --record

The run's configuration, constraints, RTL, bench and pending list are those
of fb4dc42 and bd90f08 (the two differ in flow scripts only), and the pending
list holds no row under a sign-off check. It took 4,031 s for DRC, the
longest check, on a machine that was also routing r26.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       40 of 40 items passed
   PASS  drc          3 of 3 items passed, 4031 s
   SIGNOFF PASS grenadine_ftr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the figures, and
runs/signoff.csv is this run's record. ``rebuilt`` had no view listed at that
commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24p
   * - Setup, every mode and corner (ns)
     - met (worst 0 at a lockup latch D pin)
   * - Hold, worst (ns)
     - +0.048 (fast, func and shift)
   * - Sign-off's core clock skew and latency (ns)
     - 0.669, 2.086
   * - Port skew, core_clk, slow (ns)
     - 0.213 (limit 0.5)
   * - Power, workload (mW)
     - 41.19
   * - Static IR drop, worst rail
     - 0.111% (1.33 mV)
   * - Wire length (m)
     - 4.91
   * - Die area (um2)
     - 5,457,000 (limit 5,457,000)

Own checks
----------

On r24's final database with this run's parasitics (the scripts of 56a6413,
which read sign-off's SPEF):

- Clock trees, func slow: core_clk 1.710 to 2.582 ns, skew 0.872 ns against
  0.8 ns, FAIL. The lane clocks (0.246 ns worst skew) and hclk (0.017 ns)
  pass. With the nominal-RC extraction that the scripts used before, the
  same database read 0.823 ns.
- Gray buses: 12 found, worst 0.528 ns, spread 0.069 ns, PASS.
- Four-state check (X CHECK PASS), scan shift through the eight chains
  (0 bits wrong), GDS (no TopMetal2 shape, nothing in the notch) and bench
  figures (deskew error 0 samples, latency spread 0.891 cycles) PASS, run by
  the make targets on r24's final files and this run's report.
- The floorplan check of r24's own flow run (31 of 31, utilisation over the
  L among them) was not run again.

Build
-----

r24 was built by make from r21's scan-chain database, not from an empty
build folder. A clean build of fb4dc42 (the r24 repeat) gave databases equal
to r24's byte for byte from synthesis through the shift hold stage at global
route. It was stopped at detailed routing, so the routed stages of a clean
build of r24's flow are not shown equal.
