r29r: release 1.1
=================

r29r is ``signoff run signoff/grenadine_ftr.toml --release -j 8`` at commit
e2deb3a, in the project folder with the locked limits and the locked
testbench compared, on r29's layout: the build of r29s, whose flow and view
stages all match the content hashes of this commit. e2deb3a differs from
r29s's commit a9b3e9e only in documents and run records. ``--release`` applies
the release bars, under which nothing may be open, and compares the figures
with the record that r29s wrote to ``runs/signoff.csv``. The run took 1,749 s
on 8 jobs, with a tree trial (r29f) beside it::

   PASS  lock  rebuilt  design  size  bench  structure  placement  antenna
         equiv  crossings  coverage  grid  parasitics  electrical  slack
         corners  macros  constrained  clocks  exceptions  sdc  gatesim
         power  routing  ir  lvs (1,295 s)  drc (1,304 s)  mutants (1,423 s)
         rtl (1,735 s)  goals
   PASS  record       18 of 18 items passed
   SIGNOFF PASS grenadine_ftr: 31 passed; not applicable: frozen, levels, faults

The figures equal r29s's: setup 0 (lockup latches' borrowed time; worst
register path +0.169 ns at the slow corner), hold +0.054 ns at the fast
corner, 42.33 mW, 1.2669 mm2 of cells, 4.881 m of wire, 83,858 cells at
synthesis, 48,503 cycles an occasion. Mutants: 28 of 30 caught (all) and 17
of 20 (control), with the same five survivors as r29s. The reset recovery at
the slow corner is +1.821 ns.

Sign-off's slack items, ``func``:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow
     - Fast
   * - setup (lockup latches)
     - 0
     - 0
   * - hold
     - +0.121
     - +0.054
   * - recovery
     - +1.821
     - +3.250
   * - removal
     - +0.663
     - +0.223
   * - output setup
     - +3.523
     - +4.322
   * - output hold
     - +0.493
     - +0.171

What the release holds
----------------------

- The layout: r29, built from an empty folder in one go by ``make flow`` at
  7c9ad77 (r29's record).
- The committed views in ``views/``: the abstract and the five Liberty models
  of r29 (a9b3e9e), which the ``rebuilt`` check found equal to the ones built.
  Each model is written in a session with only its own corner loaded.
- The integration notes (Grenadine-FTR integration notes) with r29's scan
  chains, spare cells, clock insertion over both edges, mean arrivals, model
  residuals, reset margin and IR-drop share.

Not done in this run
--------------------

- The release run's DRC ran 590 rules of the kit's deck. ``signoff`` leaves
  the kit's extra rules out of a release of over 10,000 cells, and says so in
  a note. r29s ran 862 rules on the same GDS, the extra rules included, with
  no marker, which is most of the difference in DRC time (5,096 s in r29s).
  Neither run checked density (see the README, section Targets and results).
- The project's own checks were not run again; they ran on the same final
  database and SPEF in r29s and all passed.
