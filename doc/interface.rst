Grenadine-FTR interface
=======================

The block meets its surroundings at four lane receivers and the clock, reset and test pins on the
south edge, an AHB-Lite slave on the west edge, and the SSB handoff and the report on the two
inner edges of the notch. The core-side ports of the handoff, the report and the AHB slave are
registered next to their pins, and every output comes from a flop. The numeric rules behind the
report and the comb words are in the block plan (Grenadine-FTR block plan, sections Numerics and
Comb update).

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. The budgets below are
for mode ``func``. In mode ``shift`` every port has 10 ns of input and output delay against the
40 ns tester clock.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 7 6 15 20 30

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``rx_clk0`` to ``rx_clk3``
     - 1
     - in
     - clock
     - south, under the lane's column
     - 32.552 ns, both edges used
   * - ``lane0_iq`` to ``lane3_iq``
     - 12
     - in
     - rx_clkL, both edges
     - south, beside its clock
     - valid 3.0 ns before to 1.5 ns after each edge at the pin (input delay 1.5 to 13.276 ns
       from each edge)
   * - ``lane0_strobe`` to ``lane3_strobe``
     - 1
     - in
     - rx_clkL, rising
     - south, beside its clock
     - as the lane data
   * - ``core_clk``
     - 1
     - in
     - clock
     - south, under the spine
     - 8.51 ns
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - south, under the spine
     - low for at least 100 ns, bounded by the core synchroniser
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - static in func
     - south, under the spine
     - 0 in func, 1 in shift
   * - ``scan_in``
     - 8
     - in
     - shift only
     - south, under the spine
     - shift budget
   * - ``scan_out``
     - 8
     - out
     - shift only
     - south, under the spine
     - shift budget
   * - ``hclk``
     - 1
     - in
     - clock
     - west
     - 20 ns
   * - ``hresetn``
     - 1
     - in
     - hclk
     - west
     - 10 ns (half the period), low for at least 4 hclk cycles
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``
     - 52
     - in
     - hclk
     - west
     - 10.0 ns
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 34
     - out
     - hclk
     - west
     - 10.0 ns
   * - ``ssb_valid``, ``ssb_cell_id[9:0]``, ``ssb_slot[4:0]``, ``ssb_slot_start[18:0]``,
       ``ssb_freq[15:0]``
     - 51
     - in
     - core_clk
     - notch south edge (y 1,350)
     - 3.4 ns
   * - ``ssb_ready``
     - 1
     - out
     - core_clk
     - notch south edge (y 1,350)
     - 3.4 ns
   * - ``rpt_valid``, ``rpt_timing[15:0]``, ``rpt_freq[23:0]``, ``rpt_status[7:0]``
     - 49
     - out
     - core_clk
     - notch west edge (x 1,450)
     - 3.4 ns
   * - ``rpt_ready``
     - 1
     - in
     - core_clk
     - notch west edge (x 1,450)
     - 3.4 ns

The handoff and report budgets are taken against the mean arrival of ``core_clk`` at the port
registers, because the neighbour in the notch shares the clock. The AHB budgets are large because
the bus controller is far away.

Lanes
-----

Each lane carries one complex sample per period of its clock. I and the strobe are valid around
the rising edge, and Q around the following falling edge. The strobe is high for the first sample
of each frame and low otherwise. The four lane clocks are asynchronous to each other and to the
core, and a lane clock may stop and restart at any time. The block recovers without software (see
the presence rules in Grenadine-FTR block plan, section Lanes, presence and deskew) and shows
each lane's state in ``STATUS``.

SSB handoff
-----------

``ssb_ready`` is high while all of these hold: ``CTRL.enable`` is 1, the core is out of reset, no
occasion is in progress and no report is waiting. It comes from a flop. It rises in the cycle after
the conditions start to hold, except after a report is taken, when it is high in the next cycle,
the first in which ``rpt_valid`` is low. It is low in the cycle after a transfer. A transfer
happens at a ``core_clk`` edge with ``ssb_valid`` and ``ssb_ready`` both high. The block samples
the payload at that edge only.

.. list-table:: Handoff payload
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - ``ssb_cell_id[9:0]``
     - physical cell ID, used as n_ID of the scrambling sequence
   * - ``ssb_slot[4:0]``
     - slot number of the SSB slot. The TRS slot is ``(ssb_slot + SLOT_DELTA) mod 20``
   * - ``ssb_slot_start[18:0]``
     - aligned index of the first sample of that slot in the frame
   * - ``ssb_freq[15:0]``
     - coarse frequency word, the upper 16 bits of ``F_occ``, used when ``freq_reload`` is set

The handoff must be placed in the frame. At arming, 32 core cycles after the transfer, every
present lane must be past both windows of one frame (aligned index
``max(start_0, start_1) + 1023``, a strobe may follow) and short of the earlier start,
``min(start_0, start_1)``, in the next frame. The block does not check this. The search block meets it by offering the handoff after both
windows have ended on the latest lane (16 samples of skew after the earliest) and more than 9
samples before the earlier window of the next frame begins on the earliest lane. A handoff
outside this zone can give a report that mixes two frames.

Report
------

``rpt_valid`` rises with ``rpt_timing``, ``rpt_freq`` and ``rpt_status`` stable and stays high until
it meets ``rpt_ready`` at a ``core_clk`` edge. The report is taken at that edge, and ``rpt_valid``
is low in the next cycle. ``rpt_ready`` may be high before the report arrives, in which case
``rpt_valid`` is high for one cycle. The payload does not change while ``rpt_valid`` is high.

.. list-table:: Report payload
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - ``rpt_timing[15:0]``
     - leading edge in steps of 1/16 sample (2.03 ns), from 0 to 4,095. Bits [15:12] are 0
   * - ``rpt_freq[23:0]``
     - new frequency word ``F_new``, in the units of ``F_occ``
   * - ``rpt_status[7:0]``
     - see the next table

.. list-table:: Report status bits
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Set when
   * - [3:0]
     - lane L was left out of the occasion (absent at arming or dropped)
   * - [4]
     - no lane took part. Bits [3:0] and [5] are then set as well, ``rpt_timing`` is 0 and
       ``rpt_freq`` is ``F_occ``
   * - [5]
     - ``Pmax`` is 0, so there is no profile
   * - [6]
     - a ``sat16`` of an FFT or IFFT butterfly clamped in this occasion (``fft_saturated``)
   * - [7]
     - at least one lane ran a load pass in this occasion

``LAST_TIMING``, ``LAST_FREQ``, ``LAST_STATUS``, ``FREQ``, ``OCCASIONS`` and ``CYCLES_LAST`` take the
report's values in the cycle that ``rpt_valid`` rises.

AHB-Lite slave
--------------

The slave takes 32-bit word accesses only. An address phase is accepted when ``hsel``, ``hready``
and ``htrans[1]`` are high at an ``hclk`` edge, so NONSEQ and SEQ transfers are served alike and
IDLE and BUSY get a zero-wait OKAY. The register port follows the familiar split into a bus
protocol manager in front of memory-mapped registers (*The Role of VHDL within the TOSCA
Hardware/Software Codesign Framework*, section 4, figure 2), with two clock-crossing FIFOs between
them.

* Writes are posted. A write completes with OKAY and no wait state while the request FIFO has
  room. When the FIFO is full, the data phase waits until an entry frees.
* Reads wait (``hreadyout`` low) until the response returns from the core. The number of wait
  states is not fixed. It is typically 5 to 8 hclk cycles for a register and three core cycles more
  for ``COMB_DATA``.
* Requests are executed in the order they were accepted, so a read returns the value after all
  earlier writes.
* ``hrdata`` carries the read data in the cycle that a read completes with OKAY. At other times its
  value has no meaning.
* ERROR takes two cycles. ``hresp`` is 1 in both, and ``hreadyout`` is 0 in the first and 1 in the
  second. An ERROR transfer has no effect.

A transfer gets ERROR when:

* ``hsize`` is not word (3'b010), or ``haddr[1:0]`` is not 0, or the address is not in the map,
* the register port is in reset,
* it reads ``COMB_DATA`` while ``STATUS.busy`` is 1.

The first two are decided in the hclk domain without a round trip to the core, and the ERROR
follows the address phase at once. The third is decided in the core and comes after the read's
wait states. Writes to read-only registers, ``COMB_DATA`` included, complete with OKAY and are
ignored.

Registers
---------

The register file, ``LAST_*``, ``FREQ``, ``OCCASIONS`` and ``load_pending`` are reset by
``core_rst_n`` only. The column *Applies* says when a write takes effect. *Handoff* means that the
sequencer takes the value into its snapshot at the next handoff, and an occasion in progress keeps
the value it took.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 15 7 45 11 13

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
     - Applies
   * - 0x000
     - ``ID``
     - RO
     - 0x4654_5231 ("FTR1")
     -
     -
   * - 0x004
     - ``CTRL``
     - RW
     - [0] enable. [1] clear, writing 1 gives a pulse, reads 0
     - 0
     - at once
   * - 0x008
     - ``STATUS``
     - RO
     - [0] busy. [1] report waiting. [5:2] lane present. [9:6] ``load_pending``. [10]
       ``freq_reload``. [14:11] lane overflow, sticky until the core reset (a flush keeps it)
     -
     -
   * - 0x00C
     - ``ALPHA``
     - RW
     - [2:0] IIR shift
     - 4
     - handoff
   * - 0x010
     - ``TONES``
     - RW
     - [8:0] tone count, used as ``min(max(v, 1), 256)``
     - 256
     - handoff
   * - 0x014
     - ``TONE_BASE``
     - RW
     - [9:0] FFT bin of tone 0
     - 0
     - handoff
   * - 0x018
     - ``SEQ_START``
     - RW
     - [11:0] sequence index m of tone 0
     - 0
     - handoff
   * - 0x01C
     - ``SYMBOLS``
     - RW
     - [3:0] ``SYM0_L``. [7:4] ``SYM1_L``. [12:8] ``SLOT_DELTA``
     - 0x0084
     - handoff
   * - 0x020
     - ``WIN0``
     - RW
     - [18:0] window 0 start after the slot start, in samples
     - 0
     - handoff
   * - 0x024
     - ``WIN1``
     - RW
     - [18:0] window 1 start after the slot start, in samples
     - 1100
     - handoff
   * - 0x028
     - ``FRAME_LEN``
     - RW
     - [18:0] frame length in samples, for the strobe timeout
     - 307200
     - at once
   * - 0x02C
     - ``EDGE``
     - RW
     - [4:0] ``EDGE_SHIFT``. [15:8] ``EDGE_WINDOW``
     - 0x2003
     - handoff
   * - 0x030
     - ``FREQ_GAIN``
     - RW
     - [15:0] loop gain, unsigned
     - 0
     - handoff
   * - 0x034
     - ``LANE_OFFSET``
     - RW
     - [5:0] lane 0, [13:8] lane 1, [21:16] lane 2, [29:24] lane 3, each signed
     - 0
     - each lane's next strobe
   * - 0x040
     - ``OCCASIONS``
     - RO
     - [31:0] reports issued, wraps
     - 0
     -
   * - 0x044
     - ``LAST_TIMING``
     - RO
     - [15:0] last ``rpt_timing``
     - 0
     -
   * - 0x048
     - ``LAST_FREQ``
     - RO
     - [23:0] last ``rpt_freq``
     - 0
     -
   * - 0x04C
     - ``LAST_STATUS``
     - RO
     - [7:0] last ``rpt_status``
     - 0
     -
   * - 0x050
     - ``FREQ``
     - RO
     - [23:0] loop frequency word
     - 0
     -
   * - 0x054
     - ``CYCLES_LAST``
     - RO
     - [31:0] cycles of the last occasion, from its last capture write, or from its handoff when it
       made none, to ``rpt_valid``
     - 0
     -
   * - 0x060 to 0x06C
     - ``CAPT_CYCLE0`` to ``CAPT_CYCLE3``
     - RO
     - [31:0] core cycle of the first window 0 write of lane L
     - 0
     -
   * - 0x070
     - ``COMB_SEL``
     - RW
     - [9:8] lane, [7:0] tone
     - 0
     - at once
   * - 0x074
     - ``COMB_DATA``
     - RO
     - [31:16] ``H_re``, [15:0] ``H_im`` of the selected comb word
     -
     -

Unused field bits read 0 and ignore writes. ``STATUS.busy`` is 1 from the cycle after a handoff up
to the cycle before ``rpt_valid`` rises, and ``STATUS.report waiting`` equals ``rpt_valid``. A lane
that writes no window 0 sample in an occasion keeps its ``CAPT_CYCLE`` value.

Software notes:

* ``CTRL.enable`` resets to 0, so no handoff is taken until software enables the block.
* The reset values of ``WIN0`` and ``WIN1`` do not place the windows on the symbols that
  ``SYMBOLS`` selects. Software programs them for the cell's numerology before enabling.
* The comb average has meaning only while the tone plan stays the same. After raising ``TONES``
  or changing ``TONE_BASE``, ``SEQ_START`` or ``SYMBOLS``, software writes ``CTRL.clear`` so that the
  next occasion loads the estimates afresh. Without the clear, tones that the previous occasions
  did not write are averaged onto stale or uninitialised words. Lowering ``TONES`` needs no clear,
  because the IFFT reads zeros above the tone count.
* ``COMB_DATA`` returns comb word (lane, tone) in the layout that the block plan gives for the
  comb memory (Grenadine-FTR block plan, section Comb update).

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``COMB_DATA`` read while an occasion is in progress
     - ERROR. The decision uses ``STATUS.busy`` in the core cycle in which the bridge takes the
       request from the FIFO. A read taken before the handoff edge returns the word as it was
       before the occasion, since no comb write comes in the first 10,000 cycles of an occasion.
   * - ``COMB_DATA`` read while a report is waiting
     - OKAY with the word as the occasion left it.
   * - ``COMB_SEL`` write during an occasion
     - Takes effect at once. It affects only later ``COMB_DATA`` reads.
   * - Handoff offered during an occasion
     - ``ssb_ready`` stays low and nothing is taken. The neighbour may hold ``ssb_valid`` and the
       payload. The handoff is taken at the first edge after ``ssb_ready`` rises, which is at the
       earliest the cycle after the report is taken.
   * - Report not yet taken
     - ``rpt_valid`` and the payload hold. No handoff is taken. ``LAST_*`` hold this report. The
       lanes keep running and presence is still tracked.
   * - Report taken and handoff offered at once
     - Cannot meet. ``ssb_ready`` is low while a report waits and rises only after it is taken.
   * - Configuration write during an occasion
     - Applies as the register map says. A write that reaches the register file at the handoff edge
       applies to the next occasion. The order between a posted write and a handoff is free.
   * - ``FRAME_LEN`` write during an occasion
     - Applies at once to the strobe timeout. A lane that is then past ``FRAME_LEN`` + 1,024
       samples since its strobe becomes absent and, if it was taking part, is dropped.
   * - ``LANE_OFFSET`` write while a window is open
     - The open window continues. The new offset is taken at the lane's next strobe.
   * - ``CTRL.enable`` written 0 during an occasion
     - The occasion completes and reports. No further handoff is taken. A transfer at the edge where
       the write lands still counts, since ``ssb_ready`` comes from a flop.
   * - ``CTRL.clear`` during an occasion
     - ``load_pending`` becomes 1111 and ``freq_reload`` 1 at once (visible in ``STATUS``). The
       occasion in progress keeps the flags it took at its handoff, and its load passes do not
       clear the flags that this clear set. The next occasion loads every lane that takes part and
       starts from ``ssb_freq``.
   * - ``CTRL.clear`` at the handoff edge
     - Applies to the next occasion.
   * - Lane drops out during capture
     - The lane is dropped and flagged in ``rpt_status``. Its partial capture is not used, and it
       keeps its comb words and its ``load_pending`` flag. It does not rejoin the occasion. The other
       lanes carry on.
   * - Lane becomes present during an occasion
     - It takes part from the next handoff.
   * - AHB read or write and the core in reset
     - ERROR while the register port is in reset. A read waiting for its response, or a write
       waiting for room in the request FIFO, when the port enters reset ends with ERROR. A write
       accepted in the two hclk cycles before the port sees the core reset is dropped, which has
       the same outcome as a write cleared by that reset.
   * - ``hresetn`` with writes in the request FIFO
     - The writes are lost. An entry that the core side is taking is executed whole or not at all.
       The order between a posted write and ``hresetn`` is free for writes that completed within
       60 ns of ``hresetn`` falling.
   * - Handshake at the core edge where the core reset asserts
     - The neighbour sees a transfer, so a report taken at that edge was whole. A handoff at that
       edge is dropped with the rest of the occasion state, and the neighbour must offer it again.

First cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After ``hresetn`` rises, a transfer in the first hclk cycle is served normally, provided the core
  is out of reset.
* After ``core_rst_n`` rises, transfers get ERROR until the hclk side of the register port leaves
  reset two hclk edges later. A transfer sampled at the second edge still gets ERROR. The first
  transfer after that is served, and the register file already runs by the time it arrives.
* After the core reset, ``ssb_ready`` and ``rpt_valid`` are low, all lanes are absent,
  ``load_pending`` is 1111 and ``freq_reload`` is 1. No handoff is taken until ``CTRL.enable`` is
  written.
* After a lane reset (core reset or flush) the lane's first samples are read by the core, but the
  lane stays absent until its first strobe.
