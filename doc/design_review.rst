Grenadine-FTR design review
===========================

Each row is a concrete case that breaks the plan as it first stood, worked through step by step.
The fix column gives what the block plan and the interface (Grenadine-FTR block plan, Grenadine-FTR
interface) now specify, or the reason why nothing changes. Bench runs are named by their ``+test``
plusarg, and the cases they play are in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The comb update issued the symbol 0 and symbol 1 updates of a tone on consecutive cycles.
       256 tones took 512 cycles against the fixed rate of one tone per cycle.
     - high
     - Separate passes for symbol 0 and symbol 1, each at one tone per cycle. A word now comes back
       at distance 1, 2 or 3 when ``TONE_COUNT`` is 1, 2 or 3, and the compute stage forwards from
       the write stage and the two writes before it.
     - ``test=tones`` (tones1, tones2, tones3) and ``test=workload`` against the model with
       ``COMB_DATA`` readback. Assertion on a same-address read and write in one cycle. Comb
       update unit test for one tone per cycle.
   * - R2
     - ``rx_clk2`` stops 300 samples into symbol 0. A stopped clock asserts no reset, the lane
       stayed present, and capture waited for its last sample indefinitely.
     - high
     - Presence follows activity, and the synchronised write pointer must move within 16 core
       cycles. An absent lane is flushed, held in reset for 64 core cycles, left out, flagged in
       ``rpt_status`` and rejoins at its next strobe.
     - ``test=lanestop`` (lanestop) expects a report within 60,000 cycles of the last present
       lane's last sample with bit 2 set, restarts the clock with a runt pulse and expects lane 2
       back only at its next strobe and in the next occasion.
   * - R3
     - With ``hresetn`` through a two-flop synchroniser in the hclk domain, the address phases in
       the two hclk cycles after release were ignored while ``hreadyout`` was high and ``hresp``
       OKAY. Two writes were lost.
     - high
     - The hclk domain, including the hclk side of the register port, uses ``hresetn`` directly
       and leaves reset with it. ``hresetn`` is synchronised only toward the core. A transfer while
       the port is in reset gets the two-cycle ERROR.
     - ``test=resets`` writes two registers in the two cycles after ``hresetn`` releases and reads
       them back. With ``core_rst_n`` alone it expects ERROR until the port leaves reset, then
       correct data.
   * - R4
     - ``core_rst_n`` falling 5 ns into a core cycle cleared ``ssb_ready`` and part of the report
       payload inside the neighbour's 3.4 ns window.
     - medium
     - The core domain asserts and releases its reset on ``core_clk`` edges. Only the lane domains
       assert at once. A handshake at the edge where the reset asserts counts for the neighbour.
     - Timing of the reset-to-port paths at both corners. ``test=resets`` asserts ``core_rst_n``
       at each phase of a core cycle with both handshakes active, and its neighbour model checks
       each counted handoff and each whole report.
   * - R5
     - ``hresetn`` alone cleared the core side of the request FIFO asynchronously inside the setup
       window of a pop. The bridge combined the address of one entry with the data of another and
       wrote a wrong register.
     - medium
     - The core side of both FIFOs and the bridge command registers take ``hresetn`` through
       ``u_core_port_reset_sync``, asserted on a core edge. The register file stays on
       ``core_rst_n``.
     - ``test=resets`` moves ``hresetn`` across each core-cycle phase around a pop and reads back
       all registers.
   * - R6
     - With a floor shift, ``alpha`` = 4, H = 1,000 and Hn = 1,015, H does not move. With noise the
       average settles up to (2^alpha - 1)/2 LSB low on every tone, and the IFFT gathers the bias
       into a false path at delay 0.
     - medium
     - IIR rounded to nearest with ``R = 2^(alpha-1)``.
     - ``model/check_iir.py`` (``make model``) holds constant Hn plus noise at ``alpha`` = 6 over
       500 occasions within 1 LSB and shows the floor shift failing. ``test=weakpath40`` expects
       the leading edge at bin 40 (``rpt_timing`` 624 to 640).
   * - R7
     - A 100 um comb channel of 685 um at 53% holds 36,000 um2, against at least 51,600 um2 for the
       read registers, pipeline flops, two correlator multipliers and hold buffers.
     - medium
     - The lower comb macro moves to y 1,400 for a 190 um channel (170 um inside the halos) that
       holds only the read registers, the IIR stage with its forwarding and the write path. The
       descrambler, LS estimate and correlator sit in the estimator block at the channel's mouth.
     - Synthesised area of the channel's cells against the channel. Cell density in the channel
       from the floorplan check after placement.
   * - R8
     - The locked cell count is 62,000, twice the 31,000 estimate, so synthesis could grow to
       93,000 cells without a check failing.
     - medium
     - None. The locked figure is a ceiling against gross growth, because synthesis settings alone
       move the count by half. The design is sized against about 31,000 cells for
       ``BUTTERFLIES`` = 1.
     - First synthesis count against 31,000, recorded in ``runs/`` and in the README target table.
   * - R9
     - 53% utilisation over the L reads as 46.6% in the ``signoff`` figure, which divides by the
       bounding box.
     - medium
     - The project's floorplan check measures over the L and prints both figures.
     - CI floorplan check after placement.
   * - R10
     - The columns were 784.00 um wide for 784.48 um macros and the comb region 685 um for 685.49
       um. Every macro touched a cell region with no keep-out.
     - medium
     - Macro origins from the LEF sizes with a 10 um halo on each side that faces cells.
     - CI floorplan check (macro box plus halo inside the L and out of the notch, halos clear of
       the cell regions). ``signoff`` placement and macro checks.
   * - R11
     - A frequency residual of 25 Hz turns the common phase of Hn by 90 degrees from one occasion
       to the next (10 ms). With ``alpha`` = 4 the average of turning vectors shrinks, and the
       comb estimate falls toward zero instead of gaining SNR.
     - high
     - Pass A measures the common phase between Hn_0 and H with ``cordic_angle`` and rotates Hn
       before the average. It is skipped on a load pass.
     - ``test=residual`` (residual25hz, four occasions against the model). ``model/check_phase.py``
       compares the aligned and the unaligned average.
   * - R12
     - After an occasion with 256 tones, an occasion with ``TONES`` = 156 leaves slots 156 to 255
       with old estimates (or power-up contents after a reset). An IFFT over all 256 slots adds
       them, and the profile gains false paths.
     - medium
     - IFFT stage 0 forces ``X[k]`` = 0 for k at or above ``TONE_COUNT`` in its read path.
     - ``test=tones156`` (256 tones, then 156, with all 1,024 comb words read back).
   * - R13
     - Lane 2's clock runs but its strobe is missing. The pointer moves, the activity rule kept
       the lane present, it took part, never reached its window index and held the occasion open.
     - high
     - A lane is present only after a strobe and while fewer than ``FRAME_LEN`` + 1,024 samples
       have passed since its last strobe. A lane that shows its second strobe after arming
       without having opened its windows is dropped.
     - ``test=lanestop`` (nostrobe), lane 2 left out and flagged, ``rpt_status`` 0x84 then 0x04.
   * - R14
     - Lane 3 is absent in the first occasion after a clear. A single first-occasion flag made
       that occasion the load pass and then cleared. When lane 3 returns, pass 0 averages its Hn
       onto uninitialised comb words.
     - medium
     - ``load_pending`` per lane, set by reset and ``CTRL.clear`` and cleared only by that lane's
       load pass. A lane that is left out keeps its flag.
     - ``test=residual`` (rejoin), lane 3 loads in the occasion after its return, ``rpt_status``
       0x88 then 0x80, comb words against the model.
   * - R15
     - The drop rule looked only at window 0. With ``FRAME_LEN`` = 2,800, slot start 0 and
       ``WIN1`` = 3,000, a lane opens window 0, its index restarts at each strobe before reaching
       3,000, and the lane is neither complete nor dropped. The occasion does not report.
     - high
     - A lane that shows its second strobe after arming without having opened both windows is
       dropped.
     - Not covered yet. A bench occasion with ``WIN1`` beyond the frame must report with
       ``rpt_status`` 0x3F.
   * - R16
     - Arming opens each window at the next matching index and knows nothing of the frame. Lane 0
       arrives 16 samples before lane 3. If arming falls when lane 0 is at index ``start_0`` + 5 and
       lane 3 at ``start_0`` - 11, lane 3 captures this frame and lane 0 the next, and the profile
       adds two frames. If arming falls between ``start_0`` and ``start_1``, window 1 comes from this
       frame and window 0 from the next, and C measures the phase across a frame.
     - medium
     - The handoff placement zone is part of the handoff interface, and the block does not check
       it. A guard in capture control that skips a frame when a lane reaches ``start_0`` within 32
       samples of arming, and opens window 1 only after window 0, would remove the rule. It is not
       adopted.
     - The bench offers each handoff inside the zone (every case). A handoff outside the zone has
       no defined result and is not tested.
   * - R17
     - After reset, occasion 1 takes ``load_pending`` = 1111. Software writes ``CTRL.clear`` during
       the FFT of lane 0. Lane 0's load pass then clears ``load_pending[0]``, and occasion 2
       averages lane 0 onto the estimate that the clear was meant to discard.
     - medium
     - A ``CTRL.clear`` written after the handoff keeps the occasion's load passes from clearing the
       flags. The next occasion loads every lane that takes part.
     - Not covered yet. The cases write ``CTRL.clear`` only between occasions. A clear during an
       occasion, followed by an occasion with ``rpt_status`` bit 7 and loaded comb words, is to be
       added to ``test=residual``.
   * - R18
     - After reset, occasion 1 runs with ``TONES`` = 156 and its load passes clear ``load_pending``.
       Occasion 2 runs with ``TONES`` = 256, and pass 0 averages slots 156 to 255 onto power-up
       contents, which at ``alpha`` = 4 take tens of occasions to decay.
     - low
     - None in hardware. Software writes ``CTRL.clear`` after raising ``TONES`` or changing the tone
       plan. A per-lane count of loaded tones would cost 36 flops and a compare per tone, and an
       average across a change of tone plan has no meaning.
     - ``test=tones156`` shows that lowering ``TONES`` is safe. The rule for raising it is a
       software rule and has no test.
   * - R19
     - Lane 1 symbol 1 spans y 1,084.02 to 1,275.36 and its halo reaches 1,285.36, while the
       register block started at y 1,285. The estimator block overlapped the halo of lane 2 symbol
       1 in the same way. The halo test fails by 0.36 um.
     - low
     - The register block, the estimator block and the handoff strip start at y 1,285.36.
     - CI floorplan check (halos clear of the cell regions).
   * - R20
     - After reset, enable and a handoff with the register reset values, window 0 covers the
       slot's first 1,024 samples and window 1 starts 1,100 samples in. Neither holds symbol 4
       or symbol 8, which ``SYMBOLS`` selects, and the report is noise.
     - low
     - None. The reset values are placeholders, and software programs the windows for the cell
       before it sets ``CTRL.enable`` (Grenadine-FTR interface, section Registers, software notes).
     - Each bench case programs ``WIN0`` and ``WIN1``.
   * - R21
     - The core side of the register port took ``hresetn`` from its pin. The pin carries the
       10 ns AHB input budget, and the 4.0 ns crossing bound to the core synchroniser counted it,
       so placed timing read -6.64 ns on that path.
     - medium
     - ``hresetn`` crosses from an ``hclk`` register that it clears at once and that releases on
       the next ``hclk`` edge.
     - Placed timing (run r02's record); ``test=reset_ahb`` for R3 and R5.
   * - R22
     - In test mode the reset synchronisers pass their inputs through. ``lane_hold`` and the
       registered ``hresetn`` are scan flops on those inputs, so shifting a 1 through
       ``lane_hold`` (or a 0 through the other) cleared a lane or the register port mid-shift.
       A shift simulation lost 455 to 457 bits in three chains.
     - medium
     - Test mode masks both flops off the reset inputs. Functional mode is unchanged.
     - Scan shift simulation (``make scan-sim``) on the final netlist of each whole run.
   * - R23
     - The core tree placed every memory clock pin 0.5 to 0.7 ns ahead of the latest register and
       every register branch in a 0.5 ns window. That spent 0.7 of the 0.8 ns skew limit at the
       tree stage, and routing added 0.05 to 0.5 ns (r21 to r24). Yet the capture memories' read
       registers sat low in the window, only 0.1 to 0.3 ns behind their memories.
     - high
     - Each memory clock is delayed by its own read slack less 0.15 ns, the read registers are
       balanced to the top 0.15 ns of a 0.45 ns window, and the tree is measured again after the
       last balancing round (Grenadine-FTR block plan, section Clock trees).
     - Tree-stage skew in the cts log, and the clock-tree script on the final database with
       sign-off's parasitics: 0.550 ns at the tree stage and 0.676 ns routed, insertion 1.865 to
       2.541 ns (run r28s).
   * - R24
     - The project's clock-tree and Gray-bus scripts looked for sign-off's SPEF as ``slow.spef``,
       found none, and fell back to an extraction at nominal RC. r24's core_clk skew read 0.823 ns
       that way and 0.872 ns with sign-off's parasitics.
     - medium
     - The scripts take sign-off's SPEF by its corner's full name.
     - ``make clock-tree`` prints the SPEF it read (run r26).
   * - R25
     - Setup closed by tens of picoseconds after the ECO round. The comb update's conjugate
       multiplier straddles the lower comb memory: its operand registers sit in the comb channel
       and its logic south of the memory, so the operand nets run round the memory (0.66 to
       0.82 ns on the worst path of r23 and r24). On r28 the class led on the extracted route
       before the ECO at -1.648 ns.
     - medium
     - Closed. The multiplier registers its pre-adders, so its operand nets run in a cycle of
       their own with only the operand multiplexer and a 17-bit adder, and the global-route
       estimate takes Metal5 at its extracted capacitance (row R31). The update's comb read
       moves one cycle later and the loop stays at four cycles (row R35). On r29 the extracted
       route met setup before the ECO rounds, worst register +0.175 ns, the comb update's worst
       path +0.483 ns, and the ECO rounds repaired only hold, slew and capacitance.
     - Worst 100 endpoints at global route and on the extracted route of run r29; sign-off's
       worst register path in run r29s.
   * - R26
     - A whole ``make signoff`` took about five hours (r23: 13,402 s of stages and 4,594 s of
       sign-off), longer than is safe to finish in one working session.
     - medium
     - Detailed routing, extraction and the ECO rounds run on 14 threads and the other stages on
       8, pinned in the flow's settings, and sign-off runs with 8 jobs.
     - Closed by run r28b: a clean clone of release 1.0 ran the whole ``make signoff`` alone in
       9,690 s. r29's flow stages took 9,174 s beside other runs (row R37).
   * - R27
     - The pending list held a row for the cell estimate, under which no check failed. The
       requirements' estimate of about 31,000 cells came before the RTL, and synthesis gave
       85,456.
     - low
     - The row is removed. The planned size is taken from the first synthesis (Grenadine-FTR block
       plan, section Area), and the README gives it with the reason.
     - ``signoff`` fails on a pending row under which nothing fails.
   * - R28
     - DRC ran without the density rules, which read as a skipped check.
     - low
     - The block is delivered with filler cells and no metal fill, because density and fill belong
       to the chip top. The README and the integration notes say so.
     - None at block level. The chip top's DRC runs the density rules.
   * - R29
     - Detailed routing of r26 reached 17 markers in 14 passes and then held three Metal5 shorts
       for over 17 passes and three hours, in stubborn-tile passes of up to 25 minutes on one
       thread. r27 repeated its passes on the same placement. All 14 markers that r27 left after
       20 passes and a rip-up round lay within 7 um of a capture memory's pin edge, in the 4 um
       corridor between the edge and the memory grid's first Metal5 strap or on the supply pins
       that the strap crosses, at the channel mouths. The mouths are also fuller than on r24,
       with twice the hold buffers on the memory inputs, since each memory clock comes later.
     - medium
     - The strap nearest a memory's pin edge stands 15 um inside it, with a grid for each memory
       type and orientation (Grenadine-FTR block plan, section Power grid). Each detailed route
       stops after 20 passes, and the nets named by the markers left are routed again from their
       guides, in up to three rounds (section Routing).
     - Route stage logs of runs r27 and r28.
   * - R30
     - The shift hold stage at global route read the routes from the guide file, and OpenROAD
       then estimates no wire parasitics from them (GRT-0008). On r28 it saw 674 hold misses in
       ``shift``, down to -0.777 ns at a memory data pin whose hold slack was +0.296 ns on
       placement estimates, and repaired them for over an hour on one thread, with delay cells
       at the memory pins in the channel mouths.
     - medium
     - The stage routes the block again with the global route stage's layer settings and times
       on those routes. On r28's global-route database it then saw 19 misses, the worst
       -0.186 ns at ``scan_out[0]``, and met hold with 14 buffers in 11 minutes.
     - Shift hold stage log of run r28 and of the stage run again on its database.
   * - R31
     - On r28 the extracted route read -1.65 ns before the ECO rounds where global route had read
       -0.09 ns. Over r28's worst 100 endpoints the global route read 0.60 ns better on average,
       and 744 nets came out of extraction at over twice their global-route capacitance.
     - high
     - The cause is the estimate's Metal5 capacitance, 0.086 fF/um from the kit's layer table
       against 0.193 fF/um fitted to r28's extraction. 697 of the 744 nets were long Metal5
       nets, the other 47 short nets inside one routing cell. Routed length followed the guides
       (median ratio 1.01), so neither layer assignment nor detours caused it. Global-route
       timing now takes Metal5 at 0.193 fF/um and each corner's extraction factor (section
       Routing). On r28's route that took the mean difference to -0.10 ns.
     - Worst 100 endpoints at global route and on the extracted route of r28 and of run r29.
   * - R32
     - The comb update's conjugate multiplier lies south and west of the lower comb memory, with
       its operand registers on both sides of it.
     - medium
     - A fence at the comb channel's east mouth held the multiplier and its operand registers
       beside the accumulators, but raised the core tree's latest register from 2.88 to 3.01 ns
       before balancing, and balancing then diverged (3.22 ns after two rounds, run r29b). The
       multiplier is therefore not fenced. The register stage after its pre-adders leaves the
       operand run a cycle with only the operand multiplexer and a 17-bit adder in it.
     - Tree stage logs of runs r29a and r29b, placement of the worst path in run r29.
   * - R33
     - With plain rounding the core tree's balancing chains could take a branch up to half a
       buffer past the latest register, and the top then rose in every round: 2.88 to 3.06 ns
       in four rounds on run r29a.
     - medium
     - A chain never takes a branch past the latest register (section Clock trees).
     - Balancing rounds of run r29 in its tree stage log.
   * - R34
     - Global placement left 12 of the lower comb memory's port A read registers south of the
       memory, away from its pins, on run r29c. Their clock gate's net ran round the memory, and
       that branch set the core tree's latest register at 3.05 ns before balancing, 0.36 ns
       behind the next branch.
     - high
     - The place stage moves a read register that lies behind its memory, within the memory's
       width on the far side from the pins, to the memory's pin edge before legalisation
       (section Clock trees). Registers beside a memory stay: moving a capture memory's 18
       registers from the spine to its pins set the latest branch at 3.22 ns (run r29d).
     - Place stage log of run r29 and its tree stage's latest branch.
   * - R35
     - The locked cases hold 1, 2, 3, 156 and 256 tones, so no top-level case meets a word that
       recurs at distance 4, the first distance at which the comb loop needs no forwarding, nor
       distance 5. A five-cycle loop would read that word stale.
     - medium
     - The comb update's unit test runs 1 to 5 tones as load and averaging passes on both comb
       memories. Two assertions check the loop at the macro ports: the update reads its slot on
       port B two cycles earlier (``comb_loop_four_cycles``), and takes the newest port A write
       to that slot in those cycles (``pending_write_forwarded``).
     - ``make -C tests/unit/estimators comb`` (38 runs) and ``mutants``: the mutants without
       forwarding from the write stage, the previous or the second write, with the read one
       cycle early or late, and a five-cycle loop are each rejected by the comparison and by
       the assertion named in the Makefile.
   * - R36
     - Release 1.0 had no spare cells, so a functional fix after tape-out would need new base
       layers. A dont_touch spare flop stops the tree builder (ODB-0370), and a spare scan flop
       would be stitched into a chain.
     - medium
     - 81 spare groups of inverters, NAND2, NOR2, a multiplexer, a buffer and a non-scan flop
       with reset are placed after global placement with their inputs tied (section Spare
       cells). The gates and their ties are dont_touch, the flops are not.
     - ``make spare-cells`` on the final database of run r29.
   * - R37
     - Sign-off's ``rebuilt`` check compares the committed views with the ones just built. Views
       committed from another build than the one signed off would fail it, and so would views
       that differ between two builds of the same commit.
     - medium
     - The release layout is built once from an empty folder, its views are committed, and
       ``make signoff`` at that commit reuses its stages by content hash. A second build of the
       same commit from an empty folder is compared with it file by file. r29x equals r29 in
       every stage database, the GDS and every view, and only the SPEF date lines, the router's
       run-time lines and the stage times differ in the reports.
     - Runs r29 and r29x, and ``rebuilt`` in runs r29s and r29r.
   * - R38
     - A capture memory's read has no logic between the memory's output pins and its read
       register, so only the memory clock's lead and the register's place move it. More lead
       lowers the memory clock below the register window and widens the skew by as much.
     - medium
     - The budget is written in the block plan (section Memory read budget). With the new
       estimate the east capture memories' reads read 0.23 and 0.27 ns at the tree stage, took
       no lead at the 0.15 ns read margin, and set the bottom of the tree at 2.007 ns, for
       0.702 ns of skew (run r29). A margin of 0.05 ns delayed them by one buffer and gave
       0.593 ns, with the worst read at 0.111 ns (run r29e), and a margin of 0.10 ns gave
       0.602 ns with the same worst read (run r29f). Routed, r29f ended at 0.680 ns of skew
       and +0.051 ns of setup at sign-off's slack check, so the 0.15 ns margin is kept for the
       +0.10 ns setup aim.
     - Tree stage logs of runs r29, r29e and r29f, sign-off's worst read in runs r29s and
       r29f.
   * - R39
     - Routing added 0.126 ns of core_clk skew on r28 (0.550 ns at the tree stage, 0.676 ns
       final) and 0.14 ns on r24, out of the 0.15 ns left for it.
     - medium
     - The tree stage is held to 0.66 ns and placement ideas are judged there (block plan,
       section Clock trees). With the estimate of row R31 the routed tree of r29 read 0.719 ns
       against 0.702 ns at the tree stage, 0.017 ns added.
     - Project tree script on r29's routed database with the route's extraction, and on the
       final database with sign-off's parasitics (run r29s).
   * - R40
     - The clock table of release 1.0's integration notes gave the models' falling-edge values
       only, so ``core_clk`` read 1.772 to 2.289 ns at slow where both edges of the same views
       span 1.720 to 2.364 ns. A top that balanced its tree on that table would have planned
       0.075 ns short of the latest rising-edge insertion.
     - low
     - The model columns now span both edges, from the least ``min_clock_tree_path`` value to the
       greatest ``max_clock_tree_path`` value of each pin (Grenadine-FTR integration notes,
       section Clocks), and are taken from r29's views.
     - The committed views of r29, read back by ``make check-views`` (run r29s).
