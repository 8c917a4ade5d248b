r21e: ECO trials on r21's routed database
=========================================

r21's whole sign-off run (``r21_signoff.rst``) left three misses that the ECO
rounds made or let through: a setup miss of 0.332 ns behind one long net, a
unit buffer from the round's ``repair_design`` over its capacitance limit, and
one scan output without a buffer. We ran the func round again on copies of
r21's ``route.odb`` (files byte-identical to r21 up to routing) and judged
each result with ``signoff run --only parasitics,slack,electrical``, which
extracts the layout as the whole run does.

What the trials showed
----------------------

- ``repair_timing`` cannot buffer a routed net (RSZ-0075) and resizes
  instead, and it times the nets that it changes with wire-load models
  (EST-0027). The long net of r21 read met after the repair and missed by
  0.33 ns at sign-off. Which of its changes read optimistic was not traced.
- ``replace_cell`` from the script keeps the extracted wire. On ``wire18272``
  the net read 82.2 fF before and after the buffer went from ``buf_4`` to
  ``buf_8``, and the path through it gained 0.12 ns.
- The round's ``repair_design`` counts antenna diodes as fanout. On
  ``u_fft_engine._67_`` it saw 12 loads, six of them diodes, and sign-off
  counts six. Its 32 unit buffers were placed without wires and drove up to
  435 fF in the first trial.

The round now buffers output ports that share a net with logic, then buffers
drivers over 0.3 ns of slew and enlarges buffers and inverters of sizes 1, 2
and 4 on paths under 0.02 ns, in up to three passes, while every wire is still the extracted
one. ``repair_timing`` runs only after that, and ``repair_design`` is not run.
Capacitance pins within 5% of their limits are taken from a list sorted by
slack, long enough to cover 5% of the largest limit in the libraries.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Script
     - Setup WNS, func slow (ns)
     - Hold WNS (ns)
     - Pins over a limit
   * - r21 (whole run)
     - a27271c
     - -0.332 (22 endpoints)
     - +0.052
     - 1 (``fanout20926/X``, 302.9 fF) and ``scan_out[6]`` unbuffered
   * - 1, func round
     - slow drivers after ``repair_timing``, ``repair_design`` kept
     - -0.037 (5 endpoints)
     - -0.035 (shift, fast, ``scan_out[3]``, before the shift round)
     - 12 capacitance pins on the round's unit buffers (worst 435 fF), 12 slew pins
   * - 2, func round
     - fc234f5
     - -0.010 (1 endpoint, memory read)
     - -0.035 (shift, fast, before the shift round)
     - 1 slew pin (memory ``A_DIN[32]``, 0.599 ns against 0.595 ns)
   * - 2, both rounds
     - fc234f5
     - -0.010 (1 endpoint)
     - +0.052
     - 1 capacitance pin (memory ``A_DOUT[41]``, 66.1 fF against 64 fF)
   * - r22, func round
     - d02e5f8
     - -0.319 (12 endpoints)
     - -0.037 (shift, fast, before the shift round)
     - 1 capacitance pin (``place14079/X``, 305.6 fF)

Trial 2's func round picked 188 pins within the margin (139 nets, 24
resized drivers, 115 driver buffers), 5 port buffers and 19 slow drivers
(8 resized, 11 buffered). Its detailed route converged and its stage took
2,030 s. Its shift round added 4 hold buffers and 1 driver buffer.

The remaining setup path runs from a memory's ``A_DOUT[39]`` through three
``buf_4`` cells. In a session on trial 2's func database with sign-off's
own parasitics, enlarging the small buffers on paths under the margin
(commit d02e5f8) resized 24 buffers on 12 paths, and the worst slack went
from -0.01 to 0.00 ns without legalisation.

r22 is a clean checkout of a434b8d whose ``make signoff`` took d02e5f8's
ECO script by pull before the rounds. Its stages up to ``route.odb`` were
byte-identical to r21's (``cmp``), and its route took 6,493 s against
5,439 s on a busier machine. Its func round enlarged 141 buffers in the
first slow-driver pass (168 cells in three passes) and read -0.09 ns before
``repair_timing``, which then changed 2 cells. Its incremental global route
overflowed (GRT-0115), and the detailed route was clean after the fifth
pass. Sign-off's extraction of that round read -0.319 ns on r21's path,
with the flop now behind its driver buffer. Enlarged ``buf_8`` cells on
that path drive 5 to 31 fF at 0.12 to 0.21 ns each, and legalisation moved
them (``place12433`` by 14 um, total displacement 5,127 um against 3,425 um
in trial 2), so their nets were routed again. Which of the two cost more
was not separated, and the session's -0.09 ns did not hold.
The rule was taken out (2a47ba0, the script of fc234f5 again) and r22 was
stopped in its shift round.

Not checked
-----------

The memory pin over its capacitance limit after the shift round was not
traced to its cause. Trial 2's func round had that pin under its limit, so
the net changed in the shift round, either by a hold buffer or by the
detailed route. The whole sign-off run was not made on either trial.
