Merula-AFS interface
====================

This document gives what is seen at the ports and registers of ``afs_top``, and of ``afs_tile``, which
is delivered as a hardened block. The function behind them is given in Merula-AFS specification.


Ports of afs_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - beat valid, high on every cycle of a line
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - first beat of a frame, with ``pix_sol``
   * - ``pix_sol``
     - in
     - 1
     - ``clk``
     - first beat of a line
   * - ``pix_eol``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``pix_eof``
     - in
     - 1
     - ``clk``
     - last beat of a frame, with ``pix_eol``
   * - ``pix_data``
     - in
     - 56
     - ``clk``
     - pixel 4b+k of the line in ``[14k+13:14k]`` of beat b, 14 bits unsigned
   * - ``pd_valid``
     - in
     - 1
     - ``clk``
     - phase-detect sample valid
   * - ``pd_data``
     - in
     - 32
     - ``clk``
     - ``[31:16]`` confidence (unsigned), ``[15:0]`` disparity (signed)
   * - ``pd_ready``
     - out
     - 1
     - ``clk``
     - registered, high whenever the core is out of reset
   * - ``stat_valid``
     - out
     - 1
     - ``clk``
     - statistics beat valid
   * - ``stat_data``
     - out
     - 64
     - ``clk``
     - header, record or trailer
   * - ``stat_last``
     - out
     - 1
     - ``clk``
     - high with the trailer
   * - ``stat_ready``
     - in
     - 1
     - ``clk``
     - statistics DMA ready
   * - ``lens_valid``
     - out
     - 1
     - ``clk``
     - lens position valid
   * - ``lens_position``
     - out
     - 16
     - ``clk``
     - lens position, unsigned
   * - ``lens_ready``
     - in
     - 1
     - ``clk``
     - lens driver ready
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - registered acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - registered, valid while ``reg_ack`` is high, 0 for a write
   * - ``irq``
     - out
     - 1
     - ``clk``
     - registered OR of ``STATUS[7:0] & IRQ_ENABLE[7:0]``
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - scan chain outputs, stitched by the flow (tied 0 in the RTL)

Valid and ready
~~~~~~~~~~~~~~~

On the phase-detect, statistics and lens ports a transfer takes place at a ``clk`` edge where valid
and ready are both high. A source never withdraws an offered beat or changes it before it is taken.
The engine's ready outputs do not depend on its inputs in the same cycle. The pixel port has no ready,
and the engine takes a beat at each edge where the core is out of reset.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
#. The engine performs the access exactly once in the core domain and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
#. The master lowers ``reg_req`` after it sees ``reg_ack`` high, and holds the other inputs until then.
#. The engine lowers ``reg_ack`` after it sees ``reg_req`` low. The next request can start once
   ``reg_ack`` is low.

Inside the bridge the ``reg_clk`` side turns the request into a level, the core side sees it through
two flops, performs the access and raises an acknowledge level, and the ``reg_clk`` side sees that
through two flops, loads ``reg_rdata`` and raises ``reg_ack``. Both levels return to 0 before the next
access. The core side performs the access at the fourth ``clk`` edge after the ``reg_clk`` edge that
takes the request, or at the fifth where a ``clk`` edge closely follows that ``reg_clk`` edge. A read
returns the value that the register held before the ``clk`` edge at which the core side performed it.
Addresses that are not in the register map, every address from 0x400 upward included, read 0 and
ignore writes, and both are acknowledged. Writes to read-only registers are ignored. ``reg_ack`` rises
at about the fourth ``reg_clk`` edge after ``reg_req``, and back-to-back accesses take about 24 ns
each.


Register map
------------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. All reset values are 0 except
``ID``. Banked registers (marked B) are written into the pending bank and read back from it. The
active and readout banks are not readable.

.. list-table:: Summary
   :header-rows: 1
   :widths: 22 22 12 44

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - engine identity
   * - 0x004
     - ``CTRL``
     - RW B
     - band enables, tracker enable, ``stat_idle``
   * - 0x008
     - ``COMMIT``
     - RW
     - commit request
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - sticky events and state
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - interrupt enables
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - frames started
   * - 0x018
     - ``PD_SAMPLE``
     - RO
     - latched phase-detect sample
   * - 0x020
     - ``GRID_X``
     - RW B
     - x0 and window width
   * - 0x024
     - ``GRID_Y``
     - RW B
     - y0 and window height
   * - 0x028
     - ``GRID_N``
     - RW B
     - window counts
   * - 0x100 + 0x40b + 4i
     - ``BAND_COEF(b, i)``
     - RW B
     - coefficient i of band b
   * - 0x128 + 0x40b
     - ``BAND_SHIFT(b)``
     - RW B
     - shift of band b
   * - 0x12C + 0x40b
     - ``BAND_CORING(b)``
     - RW B
     - coring level of band b
   * - 0x130 + 0x40b
     - ``BAND_THRESHOLD(b)``
     - RW B
     - count threshold of band b
   * - 0x200
     - ``TRK_CTRL``
     - RW B
     - filter shift
   * - 0x204
     - ``TRK_ROWS``
     - RW B
     - window-row mask
   * - 0x208
     - ``TRK_COLS``
     - RW B
     - window-column mask
   * - 0x20C
     - ``TRK_WEIGHTS``
     - RW B
     - band weights
   * - 0x210
     - ``TRK_STEP``
     - RW B
     - hill-climb step
   * - 0x214
     - ``TRK_LIMITS``
     - RW B
     - lens limits
   * - 0x218
     - ``TRK_HOME``
     - RW B
     - home position
   * - 0x21C
     - ``PD_CTRL``
     - RW B
     - phase-detect confidence minimum and gain
   * - 0x240
     - ``FOCUS_LO``
     - RO
     - F[31:0]
   * - 0x244
     - ``FOCUS_HI``
     - RO
     - F[63:32]
   * - 0x248
     - ``SMOOTH_LO``
     - RO
     - S[31:0]
   * - 0x24C
     - ``SMOOTH_HI``
     - RO
     - S[63:32]
   * - 0x250
     - ``LENS_STATE``
     - RO
     - tracker position, direction and valid

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 15 25 12 18 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [31:0]
     - ``id``
     - RO
     - 0x4146_5301
     - fixed

.. list-table:: CTRL (0x004)
   :header-rows: 1
   :widths: 15 25 12 18 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [3:0]
     - ``band_enable``
     - RW B
     - 0
     - bit b enables band b
   * - [8]
     - ``tracker_enable``
     - RW B
     - 0
     - run the tracker
   * - [9]
     - ``stat_idle``
     - RW B
     - 0
     - read out at full rate with the statistics port idle

.. list-table:: COMMIT (0x008)
   :header-rows: 1
   :widths: 15 25 12 18 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - ``commit``
     - RW
     - 0
     - write 1 to request a copy of pending to active, reads 1 while the request is pending

Writing 0 has no effect, so a request cannot be withdrawn.

.. list-table:: STATUS (0x00C)
   :header-rows: 1
   :widths: 15 25 12 18 30

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - [0]
     - ``frame_done``
     - W1C
     - 0
     - a trailer is transferred, or passes with ``stat_idle``
   * - [1]
     - ``commit_taken``
     - W1C
     - 0
     - a copy of pending to active is taken
   * - [2]
     - ``overrun``
     - W1C
     - 0
     - ``pix_sof`` is taken before the trailer of the packet being read out is offered
   * - [3]
     - ``dropped``
     - W1C
     - 0
     - a frame is dropped whole
   * - [4]
     - ``not_measured``
     - W1C
     - 0
     - a frame that is not measured starts
   * - [5]
     - ``stream_error``
     - W1C
     - 0
     - a stream check fails
   * - [6]
     - ``lens_skip``
     - W1C
     - 0
     - a tracker run is skipped because the lens port still holds a position
   * - [7]
     - ``lens_update``
     - W1C
     - 0
     - the tracker offers a new lens position
   * - [16]
     - ``commit_pending``
     - RO
     - 0
     - a commit request waits
   * - [17]
     - ``loader_busy``
     - RO
     - 0
     - the configuration loader runs
   * - [18]
     - ``frame_in_progress``
     - RO
     - 0
     - a frame has started and has not had its frame-end event
   * - [19]
     - ``readout_busy``
     - RO
     - 0
     - a packet or its tracker run is unfinished

Bits 7:0 are sticky and cleared by writing 1. A bit is set at the copy edge (``commit_taken``), at
the edge that ends the frame-end pulse (``dropped``), one edge after the trailer's transfer
(``frame_done``) or after the position is first offered (``lens_update``), and two edges after the
edge that takes the ``pix_sof`` (``overrun``, ``not_measured``), after the edge that takes the beat,
or the idle cycle, that fails a stream check (``stream_error``) or after the trailer's transfer
(``lens_skip``). ``loader_busy`` also reads 1 while the loader makes its run after a core reset. Bits
17 to 19 read 0 between frames once the loader, the readout and the tracker are idle.

.. list-table:: IRQ_ENABLE (0x010)
   :header-rows: 1
   :widths: 15 25 12 18 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [7:0]
     - ``irq_enable``
     - RW
     - 0
     - bit i lets ``STATUS[i]`` assert ``irq``

``irq`` is registered, so it follows ``STATUS`` and ``IRQ_ENABLE`` one ``clk`` cycle later.

.. list-table:: FRAME_COUNT (0x014)
   :header-rows: 1
   :widths: 15 25 12 18 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [15:0]
     - ``frame_count``
     - RO
     - 0
     - frames started (``pix_sof`` taken) since the core reset, modulo 2^16

.. list-table:: PD_SAMPLE (0x018)
   :header-rows: 1
   :widths: 15 25 12 18 30

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [31:16]
     - ``confidence``
     - RO
     - 0
     - latched at the last frame-end event, 0 if not fresh
   * - [15:0]
     - ``disparity``
     - RO
     - 0
     - latched at the last frame-end event, 0 if not fresh

Window grid
~~~~~~~~~~~

.. list-table:: GRID_X (0x020), GRID_Y (0x024), GRID_N (0x028)
   :header-rows: 1
   :widths: 15 15 20 12 10 28

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``GRID_X``
     - [10:0]
     - ``x0``
     - RW B
     - 0
     - origin in beats (x0 pixels / 4)
   * - ``GRID_X``
     - [26:16]
     - ``width``
     - RW B
     - 0
     - window width wb = field + 4 beats
   * - ``GRID_Y``
     - [12:0]
     - ``y0``
     - RW B
     - 0
     - origin in lines
   * - ``GRID_Y``
     - [28:16]
     - ``height``
     - RW B
     - 0
     - window height h = field + 1 lines
   * - ``GRID_N``
     - [3:0]
     - ``nx_minus_1``
     - RW B
     - 0
     - windows per row, minus 1
   * - ``GRID_N``
     - [11:8]
     - ``ny_minus_1``
     - RW B
     - 0
     - window rows, minus 1

Band filter
~~~~~~~~~~~

Band b (0 to 3) has its block at 0x100 + 0x40b. Coefficient i is decoded for i = 0 to (TAPS+1)/2 - 1,
which is 0 to 9 at 19 taps. Offsets 0x34 to 0x3C are unmapped.

.. list-table:: Band registers
   :header-rows: 1
   :widths: 22 22 10 14 8 24

   * - Register
     - Offset
     - Bits
     - Access
     - Reset
     - Meaning
   * - ``BAND_COEF(b, i)``
     - 0x00 + 4i
     - [11:0]
     - RW B
     - 0
     - coefficient c[i], signed, c[0] outermost
   * - ``BAND_SHIFT(b)``
     - 0x28
     - [3:0]
     - RW B
     - 0
     - right shift s
   * - ``BAND_CORING(b)``
     - 0x2C
     - [14:0]
     - RW B
     - 0
     - coring level
   * - ``BAND_THRESHOLD(b)``
     - 0x30
     - [14:0]
     - RW B
     - 0
     - count threshold

Tracker
~~~~~~~

.. list-table:: Tracker settings
   :header-rows: 1
   :widths: 20 14 22 10 8 26

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``TRK_CTRL``
     - [2:0]
     - ``k``
     - RW B
     - 0
     - filter shift, 0 to 7
   * - ``TRK_ROWS``
     - [15:0]
     - ``rows``
     - RW B
     - 0
     - bit r selects window row r
   * - ``TRK_COLS``
     - [15:0]
     - ``cols``
     - RW B
     - 0
     - bit c selects window column c
   * - ``TRK_WEIGHTS``
     - [8b+7:8b]
     - ``weight(b)``
     - RW B
     - 0
     - weight of band b, unsigned
   * - ``TRK_STEP``
     - [15:0]
     - ``step``
     - RW B
     - 0
     - hill-climb step, unsigned
   * - ``TRK_LIMITS``
     - [15:0]
     - ``lens_min``
     - RW B
     - 0
     - lowest position
   * - ``TRK_LIMITS``
     - [31:16]
     - ``lens_max``
     - RW B
     - 0
     - highest position
   * - ``TRK_HOME``
     - [15:0]
     - ``home``
     - RW B
     - 0
     - start position
   * - ``PD_CTRL``
     - [15:0]
     - ``conf_min``
     - RW B
     - 0
     - lowest confidence that is fused
   * - ``PD_CTRL``
     - [31:16]
     - ``gain``
     - RW B
     - 0
     - disparity gain, signed Q8

.. list-table:: Tracker results
   :header-rows: 1
   :widths: 20 14 22 10 8 26

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``FOCUS_LO``, ``FOCUS_HI``
     - [31:0]
     - F
     - RO
     - 0
     - focus value of the last run, low and high word
   * - ``SMOOTH_LO``, ``SMOOTH_HI``
     - [31:0]
     - S
     - RO
     - 0
     - smoothed focus value of the last run
   * - ``LENS_STATE``
     - [15:0]
     - P
     - RO
     - 0
     - tracker position
   * - ``LENS_STATE``
     - [16]
     - ``dir``
     - RO
     - 0
     - 1 = moving downward
   * - ``LENS_STATE``
     - [17]
     - ``valid``
     - RO
     - 0
     - tracker state valid


Where requests meet
-------------------

Record unit and readout on an SRAM port
  The two never meet, and the SRAM port needs no arbiter. The record unit accesses a band SRAM only
  from the first span end of a measured frame to that frame's end event. The readout reads it only
  after a frame-end event, and a ``pix_sof`` during the readout stops its reads well before the
  record unit's first read of the new frame, as given in Merula-AFS specification, section Overrun
  and dropped frames.

Register write and commit at a frame end
  A copy takes the pending values from before its edge. A banked write performed at the copy edge lands
  in pending and is not part of that copy. A ``COMMIT`` write performed at the copy edge leaves the
  request pending for the next copy, whether or not this copy was taken. A ``COMMIT`` write performed
  at a frame-end edge when no request was pending does not take that copy. The readout bank takes the
  active values from before the edge.

Commit and the first frame
  Before the first ``pix_sof`` after a reset, a copy is taken at the edge after the one that sets the
  request. If ``pix_sof`` is taken at the edge that sets the request, the copy waits for that frame's
  end, so the frame keeps the settings and coefficients that it started with. A ``pix_sof`` taken at
  the copy edge itself starts a frame that is not measured, because the loader is busy from that
  edge.

Status event and clear
  When a ``STATUS`` bit is written with 1 at the edge where its event sets it again, the bit stays set.

Reading a 64-bit result
  ``FOCUS`` and ``SMOOTH`` are read in two accesses, and a tracker run between them mixes two runs.
  Software reads them after ``lens_update`` and before the next frame ends.

Phase-detect sample and its latch
  The latch at a frame-end event takes the sample register and the fresh flag from before its edge.
  A transfer at the frame-end edge itself is not in that latch. It is written to the sample register
  and stays fresh for the next frame. Of several transfers in one frame, the last is used. The
  latch that a tracker run uses is given in Merula-AFS specification, section Phase-detect fusion,
  and a dropped frame's event also updates it.

Back-pressure and the next frame
  If ``stat_ready`` stays low until the next ``pix_sof`` is taken, the packet is truncated as
  described in Merula-AFS specification, section Overrun and dropped frames. The offered beat stays
  until it is taken and the trailer still carries ``stat_last``, so no packet is ever joined to the
  next. If the stall lasts past the next frame-end event, that frame is dropped whole and its frame
  number is missing from the stream.

Lens stall and the next tracker run
  If ``lens_valid`` is still high in the cycle after the next trailer passes, that run is skipped. The
  earlier position stays offered until it is taken, and ``STATUS.lens_skip`` is set. The tracker
  state is unchanged, so the next run starts from the same state.

A frame that starts while the loader is busy or before the previous frame's end event
  The frame is not measured. It sets ``STATUS.not_measured`` and counts in ``FRAME_COUNT``. At its end
  it still performs the settings copy, and it sends a header and a trailer with the not-measured flag
  and no records. The tracker does not run for it.


Resets at the ports
-------------------

The entry and exit edges are those of Merula-AFS specification, section Entry and exit timing: a
domain's registers take their reset at the third (or fourth) edge after the pin falls and run normally
from the third (or fourth) edge after it rises.

A transfer offered at the edge where a reset takes effect completes at the port, because valid and
ready are still high before that edge, but the engine discards it. A phase-detect sample taken at that
edge is lost, a statistics beat or lens position taken at that edge counts as not sent, and a beat on
the pixel port at that edge is ignored. A packet cut by a core reset has no trailer.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - During ``rst_n``
     - After ``rst_n`` ends
     - During and after ``reg_rst_n``
   * - ``pix_*``
     - ignored
     - ignored until the next ``pix_sof``, which starts frame 0
     - not affected
   * - ``pd_ready``
     - 0
     - rises at the first normal edge
     - not affected
   * - ``stat_valid``, ``stat_last``
     - 0
     - 0 until the first packet
     - not affected
   * - ``lens_valid``
     - 0
     - 0 until the first tracker run
     - not affected
   * - ``stat_data``, ``lens_position``
     - not specified
     - not specified while the valid is low
     - not affected
   * - ``irq``
     - 0
     - 0 until an enabled status bit is set
     - not affected
   * - ``reg_ack``
     - an acknowledge already under way completes, a new request is held
     - the held request is performed and acknowledged
     - 0, requests ignored
   * - ``reg_rdata``
     - valid while ``reg_ack`` is high
     - valid while ``reg_ack`` is high
     - valid while ``reg_ack`` is high, not specified while it is low

After a core reset the first frame is not measured if its ``pix_sof`` comes while the loader is still
busy. A register access performed after a core reset sees the reset values. This includes an access
that the reset caught in the cycle in which the core side performed it, because that access is
cancelled and performed again after the reset (Merula-AFS specification, section What each reset
does).

``reg_ack`` can still rise at the two ``reg_clk`` edges before a register-port reset takes effect, and
the access it acknowledges is complete. For a read, ``reg_rdata`` then holds the data read, because the
bridge's read response has no reset and is loaded only by an access. A request that the core side
performed before ``reg_rst_n`` took effect stays performed. If the master still holds ``reg_req`` at
the first normal ``reg_clk`` edge after the release, the engine takes it as a new request and performs
it again, so an access in flight at a register-port reset is performed once or twice. A request raised
in the first cycle after the release is performed exactly once.

In test mode (``test_mode`` at 1 and ``scan_en`` at 0) the resets bypass their synchronizers. The core
takes its reset at the first ``clk`` edge after ``rst_n`` falls and runs normally from the first
``clk`` edge after it rises, and ``reg_rst_n`` acts on both sides of the bridge at the first edge of
each clock in the same way.


Ports of afs_tile
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - free-running clock, gated inside the tile
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, registered in the top
   * - ``lane_index``
     - in
     - 2
     - lane number 0 to 3, tied in the top
   * - ``band_enable``
     - in
     - 1
     - band enabled in the active bank
   * - ``beat_valid``
     - in
     - 1
     - beat inside a line (data is 0 otherwise)
   * - ``beat_span_first``
     - in
     - 1
     - first beat of a span
   * - ``beat_span_last``
     - in
     - 1
     - last beat of a span
   * - ``beat_in_span``
     - in
     - 1
     - beat inside a span
   * - ``beat_data``
     - in
     - 56
     - the beat of four pixels
   * - ``cfg_write``
     - in
     - 1
     - configuration write strobe
   * - ``cfg_address``
     - in
     - 4
     - 0 to 9 coefficient i, 10 shift, 11 coring, 12 threshold
   * - ``cfg_data``
     - in
     - 16
     - setting, low bits used
   * - ``sum_in_valid``
     - in
     - 1
     - lane sum from the tile to the west (tied 0 in lane 0)
   * - ``sum_in_energy``
     - in
     - 44
     - lane sum energy from the west
   * - ``sum_in_count``
     - in
     - 14
     - lane sum count from the west
   * - ``sum_out_valid``
     - out
     - 1
     - registered
   * - ``sum_out_energy``
     - out
     - 44
     - registered
   * - ``sum_out_count``
     - out
     - 14
     - registered
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gate's test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (tied 0 in the RTL)

Each input is registered inside the tile. ``rst``, ``band_enable`` and the ``cfg_*`` inputs are
captured on the clock ahead of the gate, and the beat, the span flags and ``lane_index`` on the gated
clock. The exception is the lane sum input, which passes one adder on its way to the output
register::

    sum_out       <= held + (lane_index == 0 ? 0 : sum_in)
    sum_out_valid <= (lane_index == 0) ? own span done : sum_in_valid

``sum_out_energy`` and ``sum_out_count`` are 0 whenever ``sum_out_valid`` is low. Lane k registers its
``sum_out`` at edge 16 + k of the pipeline given in Merula-AFS specification, section Pipeline and
latency.

The input captures have no reset, and the stage behind each of them is reset by the captured ``rst``.
A value at a port is therefore dropped exactly when ``rst`` is high in the same cycle, and a
configuration write in the first cycle after ``rst`` falls is kept. ``beat_in_span`` counts only with
``beat_valid``, and ``beat_span_first`` and ``beat_span_last`` count only inside a span. Writes to
``cfg_address`` 13 to 15 are ignored. A setting written while beats are in flight acts on them at
once, so the top writes a band only while its pipeline is idle.
