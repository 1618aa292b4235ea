LINZ-PPMRX interface
====================

This document is the specification of what is seen at the ports and registers of ``ppmrx``, releases 2.0, 2.1 and 3.0.
Release 2.0 keeps the ports and registers of release 1.2 and adds the read-only ``REVISION`` register. Release 2.1 adds ``STATUS[14]`` and sets the metal field of ``REVISION``. Release 3.0 is a new base layout with the function of 2.1, its own ``REVISION`` and three fixes (Releases).
The units behind them are described in the plan (``doc/plan.rst``).
Every number that a testbench needs is given here or in the plan, once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 150 MHz (6.666 ns). Every port except the register port is timed on its rising edge.
   * - ``rst_n``
     - in
     - Receiver reset, active low. Asserted asynchronously, released through a two-flop synchronizer on ``clk``. Resets the ``clk`` domain except the frame bus and the register port.
   * - ``fb_rst_n``
     - in
     - Frame-bus reset, active low. Asserted asynchronously, released through its own synchronizer on ``clk``. Resets the frame-bus valid bits only.
   * - ``reg_clk``
     - in
     - Register-port clock, 20 MHz (50 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low. Resets both sides of the register port. The ``reg_clk`` side is reset asynchronously and released through a synchronizer on ``reg_clk``. The ``clk`` side enters and leaves reset at the second ``clk`` edge after the pin changes.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What must be cleared in that time
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the release synchronizer (2 cycles) and the 3-stage bin pipeline, which reset asynchronously
   * - ``fb_rst_n``
     - 4 ``clk`` cycles
     - the release synchronizer and the 3 frame-bus valid stages
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (200 ns)
     - the release synchronizer, the request flop and the port's ``clk`` side, which takes the reset on ``clk`` edges, so ``clk`` must run during ``reg_rst_n``

A reset longer than its minimum behaves the same. The three resets may be asserted in any order and overlap.

What each reset does alone:

- ``rst_n`` clears every ``clk``-domain register but the frame bus and the register port: the configuration returns to its reset values, ``LOCK_LOSSES`` and ``STATUS[14]`` are cleared, lanes, search, tracking path and elastic buffer are emptied, ``dec_valid`` falls, and the frame counter restarts at the next valid bins. The frame bus keeps running, so no frame in flight is lost or changed. The port keeps its handshake across the reset and makes again, after the release, every access that the reset may have cut, so a request that the reset cuts is acknowledged once (Requests that meet).
- ``fb_rst_n`` clears the three frame-bus valid bits, so ``fb_out_valid`` is low until new frames arrive. Frame data is never reset. Everything else keeps running, and ``LOCK_LOSSES`` and ``STATUS[14]`` keep their values.
- ``reg_rst_n`` clears both sides of the register port and drops ``reg_ack``. An access whose access edge is the first ``clk`` edge after ``reg_rst_n`` is asserted, or earlier, is completed exactly as requested, and one at the third edge or later is not performed; at the second edge either can happen. An access whose ``reg_ack`` has not risen by the assertion gets none. The receiver keeps running with its configuration, the ``LOCK_LOSSES`` count and ``STATUS[14]`` unchanged, so the first read after the reset returns them.

No port accepts a transfer while the logic behind it is in reset: bins are ignored and ``dec_valid`` is low during ``rst_n``, ``fb_in_valid`` is ignored during ``fb_rst_n``, and ``reg_req`` is ignored during ``reg_rst_n``. The first cycle after a reset ends may carry a transfer. For ``rst_n`` and ``fb_rst_n`` that is the third ``clk`` edge after the pin rises, and the bins, ``fe_valid`` and ``fb_in_valid`` at the two edges before it are ignored. ``reg_req`` is taken from the fourth ``reg_clk`` edge after ``reg_rst_n`` rises.

Ports
-----

All inputs are sampled and all outputs are driven by registers, except ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fe_bins``
     - in
     - 48
     - 16 photon-count bins of 417 ps, 3 bits each. Bin 0 (bits 2:0) is the earliest.
   * - ``fe_valid``
     - in
     - 1
     - The bins are valid. With ``fe_valid`` low the cycle still advances time and its bins count as zero.
   * - ``dec_data``
     - out
     - 40
     - Four slot metrics, 10 bits each, two's complement. Bits 9:0 hold the earliest slot.
   * - ``dec_valid``
     - out
     - 1
     - A beat is offered. It stays asserted, with data unchanged, until accepted. While it is low, ``dec_data``, ``dec_first`` and ``dec_order`` are undefined and may be unknown in simulation, since the elastic buffer's output register loads unwritten SRAM words.
   * - ``dec_ready``
     - in
     - 1
     - The decoder accepts the beat. A beat transfers on a rising edge with ``dec_valid`` and ``dec_ready`` both high.
   * - ``dec_first``
     - out
     - 1
     - The beat holds the first four data slots of a codeword.
   * - ``dec_order``
     - out
     - 2
     - The PPM order code of the beat's codeword (0: 16, 1: 32, 2: 64, 3: 128).
   * - ``reg_req``
     - in
     - 1
     - Register request level, four-phase handshake on ``reg_clk``.
   * - ``reg_we``
     - in
     - 1
     - 1 for a write. Stable while ``reg_req`` is high.
   * - ``reg_addr``
     - in
     - 12
     - Word address. Stable while ``reg_req`` is high.
   * - ``reg_wdata``
     - in
     - 32
     - Write data. Stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge level, driven by a ``reg_clk`` register.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid and held while ``reg_ack`` is high. 0 after a write.
   * - ``fb_in_data``
     - in
     - 128
     - Host-to-modulator frame, passed through unchanged.
   * - ``fb_in_valid``
     - in
     - 1
     - The frame is valid.
   * - ``fb_out_data``
     - out
     - 128
     - The frame of ``fb_in_data`` from exactly 3 cycles before, when ``fb_out_valid`` is high. It holds the last valid frame while ``fb_out_valid`` is low.
   * - ``fb_out_valid``
     - out
     - 1
     - ``fb_in_valid`` from exactly 3 cycles before.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode: clock gates open, reset synchronizers bypassed. 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs. Chain 15 is on ``reg_clk``.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Tied low in the RTL and connected when the chains are stitched.

Register handshake
------------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the access once and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host drops ``reg_req``, and the block drops ``reg_ack``. The host must not raise ``reg_req`` again until ``reg_ack`` is low. A request is registered on ``reg_clk``, passed to ``clk`` as a level through a two-flop synchronizer, and the acknowledge returns the same way. The ``clk`` side copies address, write enable and write data into its own registers in the cycle the request level arrives, and performs the access in the next cycle; a read returns the value the register holds then. The acknowledge leaves the ``clk`` side three cycles after the access completes, and ``reg_ack`` stays high until ``reg_req`` falls.

The rising edge of ``clk`` that ends the access cycle is the access edge. A read returns the value that the register held just before its access edge, and a write changes the register at its access edge. The rules below that relate the reads of two registers, or a read and an event, are given in access edges.

Register map
------------

Addresses are word addresses. Reads of unlisted addresses return 0, and writes to them or to read-only registers are ignored. Reset values are those after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5050_4D52
     - Block identifier.
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - [0] ``RX_EN`` tracking path runs; [1] ``LOOP_EN`` timing loop closed; [2] ``ACQ_EN`` lanes dwell continuously; [3] ``AUTO_MODE`` the mode controller applies search results; [4] ``MANUAL_HYP`` lanes take ``LANE_HYP``.
   * - 0x002
     - ``MODE``
     - RW
     - 0
     - [1:0] order code, [3:2] width code, [16:4] symbol offset in bins (0 to N·W − 1). A write is a mode request.
   * - 0x003
     - ``DWELL``
     - RW
     - 8192
     - [15:0] dwell length in cycles. Bits 5:0 read as 0; values below 512 act as 512.
   * - 0x004
     - ``LOOP``
     - RW
     - 0x0008_6208
     - [7:0] slot count threshold, [11:8] ``KP_SHIFT``, [15:12] ``KI_SHIFT``, [19:16] ``T_SHIFT``.
   * - 0x005
     - ``CORR``
     - RW
     - 0x0000_031C
     - [5:0] marker match threshold (of 32), [9:8] miss limit minus 1. Lock is lost at a marker miss that makes the run of consecutive misses reach or pass the limit. A write applies to the marker checks registered after its access edge.
   * - 0x006
     - ``SEARCH``
     - W
     - 0
     - Writing 1 to bit 0 starts a search. Reads 0.
   * - 0x007
     - ``LOCK_WAIT``
     - RW
     - 0x000C_0000
     - [19:0] cycles the mode controller waits for lock on each search candidate.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] search busy, [1] search done, [2] locked, [3] switch pending, [4] elastic-buffer overflow (sticky), [5] template access refused (sticky), [6] search command dropped (sticky), [7] auto mode failed (sticky), [8] auto mode locked (set when a trial locks, cleared by a ``MODE`` write and when a search completes with ``AUTO_MODE`` and ``RX_EN`` set, kept when lock is lost or ``RX_EN`` is cleared), [9] no signal in the last search, [11:10] current order, [13:12] current width, [14] lock lost (sticky, from release 2.1; Lock losses).
   * - 0x009
     - ``STATUS_CLR``
     - W
     - 0
     - Writing 1 clears the sticky bit at the same position of ``STATUS``.
   * - 0x00A
     - ``FE_GAPS``
     - RO
     - 0
     - Cycles with ``fe_valid`` low since the frame counter started, saturating at 2^32 − 1.
   * - 0x00B
     - ``EBUF_DROPS``
     - RO
     - 0
     - Beats dropped at a full elastic buffer, saturating.
   * - 0x00C
     - ``TRACK_OFFSET``
     - RO
     - 0
     - [12:0] symbol offset of the slot former's current framing, in bins, in the form that ``MODE`` takes.
   * - 0x00D
     - ``LOCK_LOSSES``
     - RW
     - 0
     - [15:0] lock losses since ``rst_n`` or the last write, saturating at 0xFFFF (Lock losses). A write of any data clears it. From release 1.2. In release 1.1 the address is unmapped and reads 0.
   * - 0x00E
     - ``REVISION``
     - RO
     - by release (Revision)
     - [7:0] metal revision, [11:8] base minor, [15:12] base major (Revision). From release 2.0. In releases 1.0 to 1.2 the address is unmapped and reads 0.
   * - 0x010
     - ``BEST``
     - RO
     - 0
     - [3:0] best hypothesis, [6:4] candidate count, [11:8] candidate 0, [15:12] candidate 1, [19:16] candidate 2, [23:20] candidate 3.
   * - 0x011
     - ``BEST_OFFSET``
     - RO
     - 0
     - [12:0] symbol offset of the best hypothesis in bins (phase times W).
   * - 0x020 to 0x023
     - ``CW_LEN[order]``
     - RW
     - 3812, 3056, 2552, 2192
     - [11:0] codeword length in symbols, marker included. Values below 64 act as 64. A write while locked takes effect at a codeword boundary, from the first codeword whose first slot's last bin the pins take at the edge before the access edge or later.
   * - 0x040 to 0x04F
     - ``COEF[hyp]``
     - RW
     - 0x0000_0010
     - Metric coefficients of hypothesis ``hyp`` = order code · 4 + width code: [7:0] a (unsigned, 4 fraction bits), [19:8] b (unsigned, 4 fraction bits).
   * - 0x050 to 0x05F
     - ``LANE_HYP[lane]``
     - RW
     - 0
     - [3:0] hypothesis of each lane when ``MANUAL_HYP`` is set.
   * - 0x080 to 0x08F
     - ``HDR[order·4 + k]``
     - RW
     - 0
     - Header marker table: byte j (bits 8j+6 to 8j) holds marker symbol 4k + j of the order, k = 0 to 3.
   * - 0x100 to 0x13F
     - ``RES[h·4 + j]``
     - RO
     - 0
     - Result h of the last completed search, kept until the next search is done and changed at the same access edge as ``BEST`` and ``BEST_OFFSET``: j = 0 guard energy [12:0]; j = 1 data energy [15:0]; j = 2 phase [7:0] and periods folded [31:16]; j = 3 header score [4:0], hypothesis [11:8], valid [16].
   * - 0x400 to 0x4FF
     - ``TMPL0``
     - RW
     - none
     - Template SRAM 0: orders 16 (0x400 + v) and 32 (0x480 + v).
   * - 0x500 to 0x5FF
     - ``TMPL1``
     - RW
     - none
     - Template SRAM 1: orders 64 (0x500 + v) and 128 (0x580 + v).

The hypothesis index is order code · 4 + width code. Order code c gives M = 16·2^c, and width code w gives W = 4·2^w bins.

Lock losses
-----------

``LOCK_LOSSES`` counts the times that the correlator leaves lock because a marker check reached the miss limit of ``CORR``, the case under Requests that meet in which ``STATUS[2]`` clears at symbol 31.
Lock that ends because ``RX_EN`` is cleared, because of a slot restart (a mode applied as an unlocked request) or because of a reset is not counted. A mode switch at a codeword boundary keeps lock and counts nothing.

A loss shows in ``LOCK_LOSSES`` one ``clk`` cycle after it shows in ``STATUS``. Let d + 1 be the first access edge at which a ``STATUS`` read returns ``STATUS[2]`` = 0 after a loss. A ``LOCK_LOSSES`` read at access edge d + 1 or earlier returns the count without that loss, and a read at d + 2 or later returns it with the loss.

A write clears every loss that a ``LOCK_LOSSES`` read at the same access edge would have returned. A loss that such a read would not yet show is counted after the clear, so a loss is never lost to a write. The outcomes near a loss are listed under Requests that meet.

At 0xFFFF the count stops until it is written or ``rst_n`` is asserted.

From release 2.1, ``STATUS[14]`` is set by every loss of the kind that ``LOCK_LOSSES`` counts, also once the count has stopped at 0xFFFF, and by no other end of lock, so firmware that polls ``STATUS`` sees a loss and relock between two polls. It shows at the access edge at which the count shows the loss (or would, at 0xFFFF): a ``STATUS`` read at access edge d + 1 or earlier returns bit 14 without the loss, and a read at d + 2 or later returns 1. It stays set across a relock and further losses until ``STATUS_CLR[14]`` is written with 1 or ``rst_n`` is asserted. A clear at access edge d + 1 or earlier leaves the bit set by that loss, so a loss is never lost to a clear, as for ``LOCK_LOSSES``; a clear at d + 2 or later clears it (Requests that meet).

Revision
--------

``REVISION`` tells firmware which release it runs on. The base field is set in the RTL of each base layout, and the metal field comes from eight metal-programmable tie cells, so that a release made by a change of wires and vias alone can set it without new base layers.

.. list-table::
   :header-rows: 1

   * - Release
     - ``REVISION`` reads
   * - 1.0, 1.1, 1.2
     - 0 (unmapped address)
   * - 2.0
     - 0x0000_2000: base 2.0, metal revision 0
   * - 2.1
     - 0x0000_2001: base 2.0, metal revision 1
   * - a later metal-only release on the 2.0 base
     - 0x0000_20nn, nn being the metal revision that the release sets
   * - 3.0
     - 0x0000_3000: base 3.0, metal revision 0

The value is constant. It is the same at every access edge, in the first access after any reset ends and during ``rst_n``, once the access is performed. A write is ignored and changes no register. Bits 31:16 read 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Template access while ``RX_EN`` is set
     - Refused: a write is dropped, a read returns 0, and ``STATUS[5]`` is set. The correlator is not disturbed.
   * - Register access during ``rst_n``
     - Performed after the reset and acknowledged then. The first access edge after the release is the sixth ``clk`` edge after ``rst_n`` rises.
   * - Register write, other than to a template SRAM, with ``rst_n`` asserted after the ``clk`` edge that follows its access edge
     - Stands and is acknowledged, also while ``rst_n`` is still asserted. The reset undoes it as it undoes every earlier write, and it is not performed again: ``CORR`` reads its reset value and no search runs after the reset.
   * - Register write, other than to a template SRAM, with ``rst_n`` asserted before that edge
     - Performed again after the release, on the reset register file, and acknowledged then, so it acts once, from the release: a ``SEARCH`` starts one search after the reset with ``STATUS[6]`` clear, and ``CORR`` reads the written value.
   * - Register read with ``rst_n`` asserted after the second ``clk`` edge after its access edge
     - Answered with the register's value at its access edge, the value before the reset.
   * - Register read with ``rst_n`` asserted before that edge
     - Performed again after the release and answered with the value then, on the reset register file.
   * - Template access with ``rst_n`` asserted before the ``clk`` edge that follows the edge that completes it
     - Performed again after the release and acknowledged then. ``RX_EN`` is then clear, so an access that was refused with ``RX_EN`` set is performed. The template SRAMs are not reset. A reset during a template access changes no word but the one that a write addresses, which holds the written value once the access is acknowledged.
   * - Register access during ``reg_rst_n``
     - Ignored. A request cut by ``reg_rst_n`` is either completed as requested or not performed (Clocks and resets).
   * - ``SEARCH`` written while a search is busy
     - Ignored, and ``STATUS[6]`` is set. The running search is not disturbed.
   * - ``MODE`` written while a switch is pending
     - The new request replaces the pending one, which is never applied.
   * - ``MODE`` written while unlocked, or ``RX_EN`` raised by a ``CTRL`` write
     - The slot former, correlator and metric unit restart in the mode of ``MODE`` and the timing loop is cleared. With a the input cycle that the pins take at the access edge, the new framing counts bins from input cycle a + 5, and the correlator decides the symbols whose last data slot is in input cycle a + 7 or later.
   * - ``MODE`` written while locked
     - Pending until a codeword boundary; the offset field is then ignored, because the new mode starts at the boundary. The switch is made at a boundary whose first bin the pins take three or more ``clk`` edges after the access edge, and not at one whose first bin they take one edge after it or earlier. At two edges after, either can happen.
   * - Switch still pending when a check at symbol 31 loses lock
     - Applied as an unlocked ``MODE`` write at access edge d (Lock losses) would be, with the offset of ``MODE``. The pins take input cycle l + 6 at that edge, l being the input cycle of the last data slot of symbol 31, so the new framing counts bins from input cycle l + 11.
   * - Marker check at symbol 31 that reaches the miss limit of ``CORR``
     - Lock is lost, ``STATUS[2]`` clears and ``LOCK_LOSSES`` counts the loss (Lock losses). In every mode the codeword ends with symbol 31. The 8·M beats of its symbols 0 to 31 are delivered, and no beat of symbol 32 or later. The next beat is the first beat, with ``dec_first``, of the first codeword that starts after lock is found again.
   * - Search completes with ``AUTO_MODE`` set
     - While ``RX_EN`` is set, the mode controller tries the candidates in the order of ``BEST``, each as an unlocked mode request with ``BEST_OFFSET``, waiting ``LOCK_WAIT`` cycles for lock. It stops at the first that locks (``STATUS[8]``), or sets ``STATUS[7]`` when none does. A ``MODE`` write during the trial ends it. With ``RX_EN`` clear no trial runs, and ``STATUS[7]`` and ``STATUS[8]`` are unchanged.
   * - ``RX_EN`` cleared, or an auto-mode trial started, while beats are sent
     - Lock falls, at the edge after the access edge when ``RX_EN`` is cleared. Beats whose last slot the pins took at the fourth edge before lock falls or later are dropped, as is a beat still waiting in the metric unit's queue after moves at W = 4. Earlier beats are delivered.
   * - ``dec_ready`` low
     - Beats wait in the elastic buffer (256 beats). When it is full a new beat is dropped, ``STATUS[4]`` is set and ``EBUF_DROPS`` counts it. Beats already buffered are never lost or reordered.
   * - ``COEF`` written while metrics flow
     - Takes effect for slots that enter the metric unit after the write; a beat never mixes old and new coefficients.
   * - ``LOCK_LOSSES`` written at access edge d, the cycle before a loss is counted (d as under Lock losses)
     - The write clears the older losses, and the loss is counted after it. The register reads 1 afterwards.
   * - ``LOCK_LOSSES`` written at access edge d + 1, the cycle in which the loss is counted
     - The loss is counted after the clear. The register reads 1 afterwards.
   * - ``LOCK_LOSSES`` written at access edge d + 2, the cycle after
     - The write clears the loss with the rest of the count, as a read at d + 2 returns it. The register reads 0 afterwards.

   * - ``STATUS_CLR`` with bit 14 = 1 written at access edge d or d + 1 (d as under Lock losses), from release 2.1
     - The older losses are cleared and the loss sets the bit after the clear. ``STATUS[14]`` reads 1 afterwards.
   * - ``STATUS_CLR`` with bit 14 = 1 written at access edge d + 2 or later, from release 2.1
     - The write clears the bit with the loss, as a read at d + 2 returns it. ``STATUS[14]`` reads 0 afterwards.

In these rows "afterwards" means at every later access edge until the next loss is counted.

The outcome of an access cut by ``rst_n`` is set by where ``rst_n`` falls against the ``clk`` edges named in these rows, and a reset that falls at such an edge may give either outcome. The edges count at the register file, whose reset tree reaches every flop within one ``clk`` period. It does not depend on the reset's length or on when the host takes ``reg_ack`` and drops ``reg_req``, and the host sees one ``reg_ack`` for each request.

In releases 2.0 and 2.1 ``rst_n`` also resets the ``clk`` side of the register port, an open defect of those releases. A cut access is then performed again after the release whenever the request level is still high, so the outcome depends on the reset's length and on the host's timing: a write can act again after its acknowledge, ``reg_ack`` can fall while ``reg_req`` is high, and a cut read can return 0. Firmware for them waits for each ``reg_ack`` and drops ``reg_req`` before it asserts ``rst_n``.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Change at the ports and registers
   * - 1.0
     - First release, with the ports and registers above except ``LOCK_LOSSES`` and ``REVISION``.
   * - 1.1
     - None. The RTL is that of 1.0, and only the layout's supply grid changed.
   * - 1.2
     - ``LOCK_LOSSES`` at 0x00D. The ports and every other register are those of 1.1.
   * - 2.0
     - ``REVISION`` at 0x00E. ``LOCK_LOSSES`` behaves exactly as in 1.2. The ports and every other register are those of 1.2.
   * - 2.1
     - ``STATUS[14]``, lock lost (sticky), and ``REVISION`` = 0x0000_2001. The ports and every other register are those of 2.0.
   * - 3.0
     - ``REVISION`` = 0x0000_3000. The register port keeps its handshake across ``rst_n``, ``RES`` keeps the last search's results until the next search is done, a miss limit written below the misses already counted unlocks at the next miss, and a reset during a template access changes no template word but the one that a write addresses (Requests that meet, Register map). In 2.0 and 2.1 these four are open defects. ``STATUS[14]`` and the ports and every other register are those of 2.1.

``ID`` reads 0x5050_4D52 in every release. Firmware tells 2.0 and later from the releases before it by ``REVISION``, which reads 0 in 1.0 to 1.2. It cannot tell 1.1 from 1.2, since neither has ``REVISION`` and both read 0 at ``LOCK_LOSSES`` until a loss is counted.
