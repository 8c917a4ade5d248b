r15: mutants after the r11e survivor tests
==========================================

The mutant check of r11e left seven survivors. Two of them change the outputs
under stimulus that the bench never gave, and we wrote a test for each. The
other five change no output, and we left them as they are.

Cause
-----

* ``rtl/lane_rx.sv:57``, bit 2 of the lane 1 write pointer stuck at 1 in the
  full compare. The false full fires when the write side sees 1, 3, 5 or 7
  occupied entries at four particular pointer positions. With steady lane
  clocks the write side sees 2 entries at every push, so the bench never
  reached it.
* ``rtl/cordic_angle.sv:58``, bit 14 of the comb alignment sum inverted in the
  carry chain of the CORDIC input magnitude. The chain only matters for a
  negative sum with bits 13 to 0 clear, and then -2^15 j becomes a zero vector
  and the alignment angle 0 instead of -90 degrees. A sum over noisy tones
  meets that about once in 30,000 lane occasions.

Fix
---

* ``test=skew`` now wanders every lane clock inside window 0: 16 bursts, 17
  samples apart, of 6 periods 12 ns short and 6 periods 12 ns long. The write
  side then sees 3 or 4 entries at every pointer position, and the reports,
  comb words and overflow bits must still match the model (commit c676a98).
* Lanes 2 and 3 of ``tones1`` carry bin 512 alone, so their estimates are
  exact, and their alignment sums in occasion 1 are -2^15 and -2^15 j. The
  ``tones`` test runs both occasions of ``tones1`` (commit 6e3212f).

Each test was run on the RTL with its mutant written in by hand, and fails
there:

.. code-block:: text

   test=skew, lane_rx full compare with wr_gray[2] forced high on lane 1
   BENCH FAIL skew0 occasion 0 report: timing 0x0091 freq 0xfffe1d status 0x80, model 0x0091 0xfffe18 0x80
   BENCH FAIL skew0 occasion 0 STATUS 0x103c: busy 0 waiting 0 load_pending 0x0 (model 0x0) reload 0 overflow 0x2
   BENCH FAIL skew0 occasion 0 comb words: 64 compared with the model, 16 differ

   test=tones, bit 14 of the alignment sum inverted in the magnitude carry chain
   NOTE comb lane 3 tone 0: read 0x0188fff1 (outcome 1), model 0x01970000
   BENCH FAIL tones1 occasion 1 comb words: 4 compared with the model, 1 differ

Survivors left
--------------

We wrote each of these into the RTL by hand as well, and all eleven runs pass,
as the reasons below predict.

* ``rtl/comb_update.sv:251``, ``read_symbol1`` stuck at 1. The symbol 1 memory
  of the lane is also read in the alignment and symbol 0 passes. Those reads
  reach only the pin register, which every correlator and symbol 1 tone loads
  again in its own issue cycle, and no other unit uses that memory while the
  lane's comb passes run.
* ``rtl/sync_2ff.sv:13``, the first stage of a write pointer synchroniser in
  ``lane_align`` never reset. ``core_rst_n`` clears the lane domain at once and
  holds it until two lane edges after release, while the core reset needs two
  core edges to assert, so the stage samples zero at every edge where it would
  have been held in reset. Only a reset shorter than a core period with
  ``test_mode`` high, which bypasses the core synchroniser, would show it.
* ``rtl/occasion_seq.sv:380``, ``fft_lane_mask`` reloaded in every cycle of the
  inverse. The engine reads the mask only in the cycle of ``fft_start``, which
  gets the same mask as before, and the sequencer reads it only at an
  ``fft_done`` of the forward transform.
* ``rtl/capture_ctrl.sv:65``, ``~dropped`` stuck at 1 in ``window_write``. A
  dropped lane that was filling a window keeps feeding its derotator, but its
  memory writes are masked by their own ``~dropped`` until the next arm, and
  its window state is cleared when every lane has finished.
* ``rtl/occasion_seq.sv:419``, ``clear_seen`` never reset. It is loaded from
  ``cfg_clear`` at every handoff and read only at a comb completion, which
  needs a handoff after the reset. During the reset both its inputs are low,
  so it only holds.

Results
-------

``signoff run signoff/grenadine_ftr.toml --only mutants -j 3`` drew the same
mutants as r11e and took 938 s. The mutant figures before the tests are those
of r11e. CPU is ``rtl_simulation_s`` from ``--only lock,design,bench -j 3``,
for commit 3c0532c and for 6e3212f, run back to back on a shared machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Bar
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30 (3 proved equivalent, 2 set aside)
     - 26
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20 (2 proved equivalent)
     - 14
   * - Bench CPU time, eleven runs
     - 26.8 s
     - 27.3 s
     - 40 s

The extra occasion of ``tones1`` costs about 0.7 s, and the clock wander
costs nothing that we could measure. ``--only coverage`` gives 98.6% of lines
and 97.9% of branches (98.3% and 97.6% in r11e). Gatesim and ``lock`` were
not run for this change.
