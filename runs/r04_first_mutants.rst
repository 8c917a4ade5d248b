r04: first coverage and mutant run
==================================

``signoff run --only mutants,coverage -j 4`` on the eleven-run bench took
17 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines covered
     - 98.2%
     - 90%
   * - Branches covered
     - 97.7%
     - 90%
   * - Mutants caught, all modules
     - 70% (21 of 30, 3 proved equivalent)
     - 85%
   * - Mutants caught, control logic
     - 65% (13 of 20, 2 proved equivalent)
     - 70%

The survivors show what the bench leaves out: the drop of a lane at its
second strobe after arming, the strobe timeout of a lane whose clock still
runs, FFT outputs at bins that no tone uses (only every fourth bin reaches the
comb), the exact cycle in which ``ssb_ready`` rises after a report is taken,
and the flush hold length. A clock gate's scan enable stuck low shows only in
scan, which the bench does not run; ``[[inserted]]`` now holds ``scan_en`` and
``test_mode`` low, which sets such mutants aside. Better tests follow for the
others.
