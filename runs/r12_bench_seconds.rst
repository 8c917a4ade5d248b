r12: bench CPU time
===================

The eleven runs of the top-level bench took 53 to 57 s of CPU together in the
r05 runs. Sign-off adds up the runs' CPU time as ``rtl_simulation_s`` and aims
at 40 s, because gatesim and mutants repeat every run. The RTL is frozen and
sign-off fixes the Verilator build (``--timing``, ``-O1``, long processes
compiled without optimisation), so only the bench could change.

Cause
-----

We profiled single runs with callgrind. About four fifths of the instructions
are Verilator's evaluation of the design at each time step. Every step
computes the act triggers about four times and passes twice over some 360 act
blocks, whatever changed. The clocks set the number of steps. In
``test=weakpath40`` there are 762,920 steps: 40% at lane clock edges, 38% at
``core_clk`` edges, 16% at ``hclk`` edges and 6% at lane data changes.

The bench's own share came from its waits:

* Verilator compiles a level wait such as ``wait (case_requested)`` as a
  trigger that is ready at once, so the waiting process is resumed at every
  evaluation pass whether its flag moved or not. In ``test=reset_ahb`` the idle
  case runner was resumed 932,104 times, once for each pass. The bus player in
  ``wait (requested)`` and its callers in ``wait (finished)`` did the same.
* Every awaited expression adds a trigger list that the scheduler visits at
  each pass, with or without a waiting process. The bench had twelve, four of
  them for the lane sources' first epoch.

Fix
---

* The bus player and its callers, the case runner and its callers, and every
  process that waits for the settings now wait for a change of a handshake
  count (``@(handshakes)``) and test their flag again. The bus master keeps its
  own count, the bench keeps one for the rest.
* Each lane source polls for its first epoch every quarter period. An epoch
  starts at least two periods after it is set, so the clock still starts at the
  same instant.

The bench now has five trigger lists: the two handshake counts, ``posedge
core_clk``, ``posedge hclk`` and ``negedge hclk``.

Results
-------

Instructions are callgrind's counts for one run of the bench as sign-off builds
it, and do not depend on the machine. CPU is the mean of four runs of ``signoff
run signoff/grenadine_ftr.toml --only bench -j 3`` for each version, taken in
turns on a shared machine at a load average of 4 to 9.

.. list-table::
   :header-rows: 1

   * - Run
     - Instructions before (1e9)
     - Instructions after (1e9)
     - CPU before (s)
     - CPU after (s)
   * - ``test=workload,seed=1``
     - 14.01
     - 11.80
     - 4.72
     - 4.38
   * - ``test=skew,seed=2``
     - 12.30
     - 10.36
     - 4.98
     - 3.75
   * - ``test=reset_ahb,seed=3``
     - 5.01
     - 3.92
     - 1.71
     - 1.56
   * - ``test=reset_core,seed=4``
     - 8.45
     - 6.61
     - 3.25
     - 2.28
   * - ``test=reset_both,seed=5``
     - 8.97
     - 7.02
     - 3.99
     - 2.14
   * - ``test=tones,seed=6``
     - 11.95
     - 10.07
     - 4.20
     - 3.50
   * - ``test=tones156,seed=7``
     - 19.10
     - 16.02
     - 6.79
     - 5.94
   * - ``test=weakpath40,seed=8``
     - 7.42
     - 6.25
     - 2.91
     - 1.91
   * - ``test=lanestop,seed=9``
     - 25.09
     - 19.83
     - 9.06
     - 6.13
   * - ``test=residual,seed=10``
     - 17.58
     - 14.81
     - 5.16
     - 5.14
   * - ``test=ahb,seed=11``
     - 7.88
     - 6.24
     - 2.81
     - 2.46
   * - Total
     - 137.77
     - 112.92
     - 49.6
     - 39.2

The four totals were 49.3, 46.4, 53.5 and 49.1 s before and 40.5, 37.2, 38.8
and 40.3 s after. Four earlier pairs at a load average of 9 to 16 gave 55.3,
56.8, 53.2 and 49.4 s before and 42.0, 45.5, 40.1 and 45.2 s after. The CPU
time follows the machine's load more than the bench does: the bench before the
change took 32.1 s at a load average of 2.5, and the r10 whole run reported
36.1 s.

The stimulus and the checks are unchanged. We rebuilt both versions with a
value dump and compared every change of the 1,358 signals under ``dut``, by
name and time, for all eleven runs, and they were identical. The logs matched
line for line apart from Verilator's timing lines and the source line of
``$finish``. Sign-off gives the same results as the r10 whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``design``, ``bench``
     - pass, 19 of 19 bench items
   * - ``coverage``
     - 98.26% of lines, 97.60% of branches, the same list of misses
   * - ``mutants``
     - 26 of 30 and 17 of 20 caught, each of the 57 drawn mutants with the same verdict

Open
----

The total is near 40 s on a moderately loaded machine and over it on a busy
one, so ``bench_seconds`` stays in the pending list. What remains is the
evaluation of the frozen RTL at each clock edge. Two smaller changes were
tried and left out: one handshake count shared by the bench and the bus master
(1.5% fewer instructions) and a report wait that sleeps through the occasion
(1.3%). The one bench change of any size left would move the lane data changes
onto core clock edges (6% of the steps), which changes the pin timing that the
lane sources model, so we did not make it. ``lock`` and gatesim were not run
for this change.
