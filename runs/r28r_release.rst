r28r: release 1.0
=================

r28r is ``signoff run signoff/grenadine_ftr.toml --release -j 8`` at commit
edfa94c, in the project folder with the locked limits compared, on r28's
layout: the build of r28s, whose flow and view stages all match the content
hashes of this commit. edfa94c differs from r28s's commit 1832333 only in
documents and run records. ``--release`` applies the release bars, under
which nothing may be open, and compares the figures with the record that r28s
wrote to ``runs/signoff.csv``. The run took 2,464 s on 8 jobs::

   PASS  lock  rebuilt  design  size  bench  structure  placement  antenna
         crossings  coverage  grid  equiv  parasitics  electrical  slack
         corners  exceptions  constrained  clocks  sdc  power  gatesim
         routing  ir  lvs  drc (2,102 s)  mutants  rtl (2,461 s)  goals
   PASS  record       18 of 18 items passed
   SIGNOFF PASS grenadine_ftr: 31 passed; not applicable: frozen, levels, faults

The figures equal r28s's: setup 0 (lockup latches' borrowed time; worst
register path +0.027 ns at the slow corner), hold +0.049 ns, 41.54 mW,
1.2765 mm2 of cells, 4.943 m of wire, 85,456 cells at synthesis. The
project's own checks were not run again for this run; they ran on the same
final database in r28s and all passed (r28's record, section Sign-off).

What the release holds
----------------------

- The layout: r28, built by ``make flow`` (r28's record). The GDS, netlists
  and SPEF are built by ``make views`` and not committed.
- The committed views in ``views/``: the abstract and the five Liberty
  models of r28, which the ``rebuilt`` check found equal to the ones built.
- The integration notes (Grenadine-FTR integration notes) with r28s's clock
  insertion, mean arrivals, model residuals and IR-drop share.

Not done in this run
--------------------

- r28 was built from an empty folder but restarted once from its shift hold
  stage after that stage's script changed, and neither r28s nor r28r started
  from an empty build folder. A clean clone of 1832333 with an empty build
  folder (U) ran ``make flow`` beside these runs. Its files from synthesis to
  the routed database equal r28's byte for byte, with the same marker counts
  in every pass of the route and its antenna rounds. It was in the ECO rounds
  when this record was written, so they, the GDS and the views of a clean
  build have not been compared.
- The sign-off run's DRC took 2,102 s here and 4,909 s in r28s on the same
  GDS; the two runs shared the machine with different work.
