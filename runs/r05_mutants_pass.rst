r05: mutants after the survivor tests
=====================================

New bench checks followed the survivors of r04: lanes dropped at their second
strobe when the windows lie beyond the frame, the flush hold and the rejoin
timing, the strobe timeout with the clocks running, the frequency word after
an occasion with no lane, ``ssb_ready`` in the cycle after a report is taken,
and a ``tonebase`` case with tones on every remainder of the FFT bin mod 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - Bar
   * - Mutants caught, all modules
     - 21 of 30
     - 26 of 30
     - 26
   * - Mutants caught, control logic
     - 13 of 20
     - 17 of 20
     - 14
   * - Bench CPU time, eleven runs
     - 52 s
     - 53 to 57 s
     - 40 s

The CI run of commit 4e7489a passed lock, design, bench (53 s), coverage and
mutants (508 s at ``-j 8``). Survivors left are redundant or unobservable at
the pins (extra symbol 1 reads that nothing uses, a first synchroniser stage
that the clocked reset clears anyway, a CORDIC scale bit that the angle
rounding drops, the elastic buffer's full flag that the core's read rate never
reaches). The bench is over its 40 s budget, which slows the gate-level and
mutant runs; that stays open.
