r26: memory clocks led by their own read slack
==============================================

r26 is ``make -j2 signoff SIGNOFF_FLAGS=--record`` from an empty build
folder in the project folder at commit bd90f08. It carries the memory clock
rework of the core tree and the pinned thread counts. The run before it
(r24 repeat, commit fb4dc42, also from an empty build folder) was stopped at
detailed routing to make room for it; its databases from synthesis to the
shift hold stage at global route were byte-identical to r24's.

Cause
-----

The core tree placed every memory clock pin 0.5 to 0.7 ns ahead of the latest
register and balanced every register branch into a 0.5 ns window. That spent
0.7 ns of the 0.8 ns skew limit at the tree stage. We measured r24's final
database with sign-off's slow SPEF (5% derate, 0.256 ns of uncertainty):

.. list-table::
   :header-rows: 1

   * - Memories
     - Clock pin (ns)
     - Read slack (ns)
     - Input slack (ns)
   * - capture, lanes 0 and 1
     - 1.710 to 1.750
     - 0.331 to 0.714
     - 2.241 to 3.210
   * - capture, lanes 2 and 3
     - 1.811 to 1.857
     - 0.026 to 0.119
     - 3.000 to 3.666
   * - comb
     - 1.848 to 1.874
     - 1.078 to 1.470
     - 3.234 to 3.941

The registers spanned 1.880 to 2.582 ns. A capture memory's read goes to its
64 ``cap_rdata`` registers, which the placer puts at the spine end of the
lane channel, 1.3 to 1.4 mm and four repeaters from the macro pins. Their
gated branch arrived at 2.00 to 2.25 ns, so the worst read had only 0.095 ns
of lead over its own registers, while the lead over the latest register of
the core was 0.74 ns. The reads from ``cap_rdata`` onwards had 2.2 ns or
more. The comb memories' reads had over 1 ns to spare.

Fix
---

``flow/grenadine_ftr/clock.tcl`` (aac3ede) finds the registers that capture
each memory's reads from the timing paths through its ``DOUT`` pins (640
registers), balances their branches to the top 0.15 ns of the register
window, narrows the window to 0.45 ns, and delays each memory clock pin by
its own read slack less 0.15 ns, up to the middle of the window. The tree is
measured again after the last of four balancing rounds. A tree buffer that
the builder drops into a channel while it drives loads beyond the memories
goes to the channel's mouth (the lane 2 derotator root).

The 765 um feed of the lane 1 derotator's channel buffer was kept. On r24's
routed database it has 0.051 ns of wire delay and 0.159 ns of slew, less
than the 0.12 to 0.19 ns that a repeater would add. A first version with
repeaters on feeds over 400 um fed three lane channels straight from the
weak clock gates and raised the tree stage's latest register from 2.576 to
2.907 ns, and was taken out.

Results
-------

Tree stage and global route of r26 (the same databases as the trial on r24's
scan-chain database, byte for byte):

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r26
   * - Tree stage, core_clk registers (ns)
     - 2.005 to 2.574
     - 2.073 to 2.657
   * - Tree stage, memory clock pins (ns)
     - 1.842 to 1.900
     - 2.136 to 2.397
   * - Tree stage, core_clk skew (ns)
     - 0.732
     - 0.584
   * - Balancing buffers, four rounds
     - 758
     - 1,076
   * - Worst capture read slack at the tree stage (ns)
     - -0.006 (placement estimate)
     - 0.134
   * - Setup WNS after repair at global route (ns)
     - -0.05
     - 0.00
   * - Hold WNS after repair at global route, func (ns)
     - +0.02
     - +0.02
   * - Shift hold WNS after its repair at global route (ns)
     - -0.205
     - -0.309
   * - Shift hold stage time (s)
     - 811
     - 1,720

Detailed routing converged slowly. The first pass left 24,126 violations
against 17,877 on r24, and the count fell to 17 only after 14 passes, to 6
at the 30th and to 3 at the 36th, against 0 after 6 passes on r24. The
router still held 3 violations in its 46th pass, each stubborn-tile pass
taking up to 25 minutes on one thread, when this record was written. Where
the violations sit was not read, since the router writes its report at the
end. The delay chains of the memory clock pins, now 5 to 11 buffers each at
the pin edge of each memory, are the first suspect.

Setup paths
-----------

The worst 50 setup endpoints of r23 and r24 were read at global route,
before the ECO round (route database with the round's extraction) and at
sign-off:

- At global route and at sign-off the comb update's conjugate multiplier
  leads (31 to 35 of 50 at global route, -0.17 to -0.21 ns). Before the
  ECO round its operand nets lead (-1.47 ns on r24, -1.60 ns on r23).
- The cause is placement. 19 of the 33 ``multiply_b`` registers sit in the
  comb channel and the multiplier's 8,066 cells south of the lower comb
  memory, so every operand net runs round the memory. On the worst path of
  r23 (``multiply_b_re[8]`` to ``k2[25]``, -0.024 ns) that costs 0.82 ns,
  clock skew 0.21 ns, and the logic itself fits with 1.1 ns to spare.
- A trial placement region for the multiplier at the comb channel's east
  mouth (x 1,170 to 1,740, y 1,390 to 1,900) held all 8,296 cells there, but
  the core tree then reached 2.310 to 3.159 ns (skew 0.849 ns, over the
  3.0 ns insertion limit) and global route read -4.93 ns before repair
  (TNS -298 ns, against -1.77 and -79 ns). The trial was stopped there, and
  the region is not in the flow.

Stage times
-----------

Stage times of r26 in seconds. The machine also ran a CI dry run during
placement, the region trial during the tree stage and global route, and a
whole sign-off run of r24 during detailed routing, so these are not the
figures of a run alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - r23 (8 threads)
     - r26
   * - synthesis to scan chains
     - 864
     - 865
   * - tree, hold
     - 577
     - 830
   * - global route, shift hold at global route
     - 1,991
     - 2,323

Not checked
-----------

r26 did not reach the end of detailed routing, so its routed clock skew,
its ECO rounds, its whole ``signoff`` run and the project's own checks are
not known. The tree stage's figures above are estimates on a global route.
