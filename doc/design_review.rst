Merula-AFS design review
========================

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it and recomputing its budgets. Cases R1 to R8 and m1 to m5 come from that review. Cases S1 to
S5 come from a second review of the fixed plan. Cases F1 to F4 were found later, by sign-off runs and
testbench runs on the built design. Cases E1 to E5 are the mutants that survived the mutant check of
the whole sign-off run of commit c6f2d82, which caught 26 of 30 mutants drawn over all modules and 19
of 20 in control logic. Cases G1 to G5 come from the review of the clock gating of release 1.1. Cases
E6 to E11 are the mutants that survived the tile's own mutant check of release 1.1, which caught 26 of
30 and 15 of 20, each at most one above its bar. Cases X1 to X5 come from the review of the plan for
crosstalk closure in release 1.2. The fixes are part of Merula-AFS specification and
Merula-AFS interface. A case
is covered by a testbench run (``+test=NAME``), by the rules that ``make check-rules`` binds into the
testbench, by the comparison of release 1.1 with release 1.0 that ``make check-gating`` runs, by a
layout check or by a check of the sign-off run.

No input that keeps to the interface lets a port show any of the mutants E1 to E5. The sign-off bench
may not reach inside the design and the mutants run on a flat netlist, so a rule that catches one of
them acts in the rules check and in its planted fault, and the sign-off figures do not change.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - A 4x4 grid ends on the frame's last line. Its last record (address 51) is written 20 cycles
       after ``pix_eof`` at the planned 15 taps, but a readout started at ``pix_eof`` reads that
       address first, and its reads of band 1 meet the record unit's read and write on the single
       SRAM port. A loader started at
       ``pix_eof`` changes the coefficients under the last beats in the tiles.
     - The frame ends at the frame-end event, once ``pix_eof`` is taken, the address FIFOs are empty
       and the last record is written. The readout, the settings copy and the loader start only then.
     - ``test=windows`` (grid on the last line, ``stat_ready`` high), ``test=commit`` (coefficient
       change at that frame end)
   * - R2
     - serious
     - Settings written across a frame boundary: one frame runs a new grid with old coefficients, the
       loader copies band 1 halfway through ten register writes of about 44 cycles each, or x0 and the
       width land on either side of ``pix_sof`` and the windows run past the line. After reset the
       first frame has no blank in which to load the tiles.
     - Pending and active banks with a commit register. The copy is taken at a frame end, or at once
       before the first frame. The loader reads only the active bank and also runs after reset. A
       frame that starts while it runs is not measured.
     - ``test=commit`` (commit just before and just after a frame end, and right after reset)
   * - R3
     - serious
     - ``stat_ready`` is low from the 500th record through the blank. Stopping the readout at the next
       ``pix_sof`` either withdraws an offered beat or leaves the frame without ``stat_last``, so the
       DMA joins two frames.
     - Each packet is header, records and trailer. On overrun the offered beat stays until taken,
       then the trailer follows with the truncated flag and ``stat_last``, and the tracker skips the
       frame.
     - ``test=backpressure`` with valid and ready assertions, ``test=overrun``
   * - R4
     - serious
     - A short or malformed frame (``pix_eof`` after line 2,000 with a grid 2,160 lines high, or a line
       ending at pixel 5,000 inside the grid) leaves records from the previous frame or from power-up,
       which are random at gate level.
     - A window map of the windows opened in this frame. An unopened window goes out as a zero record
       and the trailer flags it. Stream checks flag malformed lines, and the tracker skips a flagged
       frame.
     - ``test=windows`` (short line, short frame) on the RTL and the netlist
   * - R5
     - serious
     - A band is disabled at reset release. Its gate closes right after the edge that loads 1 into the
       tile's reset register, which stays set, so the next loader write resets the tile again and
       loses coefficient 0.
     - The registers that form the gate enable (reset register and the captures of ``band_enable``
       and ``cfg_write``) are clocked ahead of the gate.
     - ``test=bands`` (release with bands disabled, then enable and check the records bit-exact)
   * - R6
     - serious
     - A core reset arrives 0.5 ns after the core side raises its acknowledge. The resulting 0.9 ns
       pulse crosses to the 4 ns ``reg_clk``, and one time in four ``reg_ack`` rises during the core
       reset with ``reg_rdata`` zero.
     - The bridge is reset only by ``reg_rst_n``, on both sides. During a core reset the core side
       holds a request without an acknowledge.
     - ``test=reset_cycles`` (``rst_n`` in each cycle of a register transfer)
   * - R7
     - serious
     - A 119 by 40 um tile holds 2,700 um2 at synthesis, but scan (+5%) and the clock tree and repair
       (8 to 24% on ASAP7) bring the routed tile to 64 to 74% of its core. ``TAPS`` tuned on the
       synthesized count misses the placed size.
     - The core is sized from the routed area at 58% and refitted from the first placed run at 19
       taps (Merula-AFS specification, section Floorplan). ``TAPS`` is set from the first
       synthesized and placed counts.
     - utilization check on the routed tile, cell-count table in the runs record
   * - R8
     - serious
     - The sign-off size check reads ``cells`` as the planned size and allows 1.5 times it, so the
       locked ceiling is not the planned size.
     - None to the limit. ``cells`` is a deliberate ceiling at twice each level's estimate, because
       synthesis settings alone move the count by half. The planned sizes stay 20,000 and 14,000, and
       nothing is added to a level that comes out smaller.
     - size check of every sign-off run, cell-count table in the runs record
   * - m1
     - minor
     - The phase-detect sample that the tracker fuses depends on how fast the DMA drains the stream.
     - The sample is latched at the frame-end event.
     - ``test=backpressure`` (same frames under two ``stat_ready`` patterns), ``test=phase_detect``
   * - m2
     - minor
     - A DMA that never drains stops the lens loop.
     - ``CTRL.stat_idle`` runs the readout at full rate with the statistics port idle.
     - ``test=backpressure`` (port idle)
   * - m3
     - minor
     - A transfer offered at the edge where ``rst_n`` takes effect is accepted by the source and
       cleared in the engine.
     - The interface states that such a transfer is discarded by the engine.
     - ``test=resets`` (each reset in mid-traffic)
   * - m4
     - minor
     - The SRAM budget quoted 218 ps as derated. With the 10% derate of the typical-only view it is
       240 ps, with 55 ps setup.
     - Budget corrected and marked as an estimate.
     - sign-off timing of the record units
   * - m5
     - minor
     - Heights of 40, 10 and 2 um are not whole 0.27 um rows, so mirrored tiles fall off the track grid.
     - Each height is a whole number of rows (117, 37 and 8).
     - floorplan check in CI
   * - S1
     - serious
     - A commit taken at a frame end changes the grid or the band enables while the frame just
       measured is read out. With nx changed from 4 to 8, its header and records follow the new grid
       and half of them come from windows that were never measured.
     - A readout bank is loaded from the active bank at every frame end that is not dropped. The
       readout and the tracker use only the readout bank.
     - ``test=commit``
   * - S2
     - serious
     - A reset asserted asynchronously drives logic with synchronous reset in the other domain.
       ``rst_n`` falling just before a ``clk`` edge reaches some D inputs inside their setup window,
       so one edge resets part of a counter, and ``reg_rst_n`` reaching the core side mid-handshake
       can cut a one-cycle request short.
     - Both edges of every reset pass two flops in the receiving domain. The bridge request and
       acknowledge are levels, not pulses.
     - ``test=reset_cycles``, ``test=resets``
   * - S3
     - serious
     - ``stat_ready`` stays low past the next frame end. The readout of the next frame would start
       while the truncated packet still waits for its trailer, and the two packets would interleave.
     - That frame is dropped whole, with no packet and no tracker run, and the sticky ``dropped``
       status is set. The earlier packet goes out intact.
     - ``test=overrun`` (statistics stall across two frame ends)
   * - S4
     - serious
     - ``lens_ready`` stays low across the next tracker run, which would replace an offered position
       or move the tracker state away from the position that the lens will receive.
     - The earlier position stays until taken. The later run is skipped with the tracker state
       unchanged and the sticky ``lens_skip`` status set.
     - ``test=overrun`` (lens stall across two frame ends)
   * - S5
     - minor
     - A frame starts while the loader is busy, for example right after a commit that follows a
       reset. The plan set only a status bit, and left open whether the frame copies settings, sends a
       packet or runs the tracker.
     - The frame is not measured. It still performs the settings copy at its end and sends a header
       and a trailer with the not-measured flag and no records. The tracker never runs for it.
     - ``test=commit`` (unmeasured frame while the loader is busy)
   * - F1
     - serious
     - Synthesis merged the written test-mode reset multiplexer into the reset fan-out, so holding
       ``test_mode`` at 0 did not cut ``rst_n`` off the logic. In mode ``func`` the pin reached 6,290
       endpoints, which fell under its delay bound.
     - Each bypass is one AO22 kit cell behind the wrapper ``afs_reset_mux``, which case analysis cuts.
       ``rst_n`` and ``reg_rst_n`` then reach only the first stages of the synchronizers.
     - ``constrained`` check of the sign-off timing, ``test=resets`` (test-mode reset at the first
       ``clk`` edge)
   * - F2
     - serious
     - A register-port reset reaches the core side of the bridge first, while the ``reg_clk`` side
       still runs for two ``reg_clk`` edges and can raise ``reg_ack``. The read response was cleared
       by the reset before that late acknowledge, which then carried 0 in place of the data read.
     - The read response has no reset and is loaded only by an access.
     - ``test=reset_cycles``, which checks that the acknowledge rises at those edges but does not yet
       check the data that it carries
   * - F3
     - serious
     - The tile's static drop read 4.2% against its 1.0% share, measured with one source at each bump
       (50 um apart on each rail) on its M6 straps, so that each rail was fed at two points.
     - The tile is fed where the top's M7 straps cross its M6 straps, every 10.8 um, as the top is
       built, and its M5 straps are widened to 0.312 um, one per rail every 2.7 um.
     - ``ir`` check of the tile's sign-off run
   * - F4
     - serious
     - In mode ``shift`` ``reg_rst_n`` passes the reset bypass to the core side of the register bridge,
       where hold missed by 377 ps. The flow repaired the functional mode alone and never saw it.
     - The flow loads both modes after the clock tree, so every repair sees both.
     - ``slack`` check of the top's sign-off run (both modes, every corner)
   * - E1
     - none
     - Mutant 8. The ``cfg_write_q`` term of tile r0_l1's gate enable is stuck at 1, so its clock runs
       while band 0 is disabled.
     - None needed. A band's enable changes only with a copy, and the loader then runs for 57 cycles
       with the gate open and no measured frame, which flushes the filter, the flag delay line and
       the lane sum. While disabled, the tile's lane sum stays 0 because lane 0 is gated, and the
       band's spans are not queued. Only power differs.
     - rules check (a gated tile clock pulses only with ``band_enable_q``, ``cfg_write_q`` or
       ``rst_q``), fault ``tile_gate_open``
   * - E2
     - none
     - Mutant 17. Bit 0 of the ``span_first`` delay line in tile r0_l2 resets to 1, so a tile reset
       leaves a span-first flag in the first stage.
     - None needed. Every band is disabled after a reset, and its tile clock runs only for the
       loader's 13 writes or from a commit on, before any span can enter. 12 edges carry the flag out
       of the line with ``in_span`` low, and the accumulator ignores ``span_first`` outside a span.
     - rules check (every flag stage is 0 at the edge after a tile reset), fault
       ``tile_flags_reset``
   * - E3
     - none
     - Mutant 29. The readout's ``fetch_valid_q`` loses its reset.
     - None needed. Its only reader, ``return_valid_q``, is held at 0 by the reset. The readout is idle
       from the first reset edge, so from the second one ``fetch_valid_q`` takes 0 as before.
       ``rst_n`` must stay low for 32 cycles (Merula-AFS specification, section Minimum lengths).
       Only a one-cycle ``core_rst``, which that minimum rules out, would let a stray beat into the
       queue.
     - none, equivalent for every input that keeps to the interface
   * - E4
     - none
     - Mutant 31. The phase-detect flag latched at a frame end is stuck at 1, so a frame without a new
       sample counts as fresh.
     - None needed. The flag differs only when no sample was fresh, and then the same edge latches a
       sample of 0. The trailer decision takes conf = 0 from it, the fusion term is 0 and Pf = Phc
       whether or not the sample is used. The flag reaches nothing else.
     - rules check (the latched flag equals the fresh flag at the last frame end), fault
       ``tracker_latched_fresh``
   * - E5
     - none
     - Mutant 94. The write condition of tile r3_l0's coring register is stuck at 1, so it loads at
       every ``cfg_address`` of 11.
     - None needed. The loader drives address 11 only in the coring write of each band, band 3 last,
       and rests at address 0 afterwards, so band 3 ends each run with its own level. Between those
       writes the loader is busy and no measured frame runs. Planted in every tile, the change leaves
       bands 0 to 2 with band 3's level, and 10 of the 12 testbench runs fail on it.
     - rules check (a tile setting changes only at a write to its address or at reset), faults
       ``tile_coring_write`` and ``tile_coring_write_ports``
   * - E6
     - none
     - Tile mutant 4. ``beat_valid_q`` is stuck at 1, so the history takes every band-clock edge.
     - None needed. The history then runs as in release 1.0, which is the reference of
       ``make check-gating``. Only power changes.
     - none, equivalent for every input that keeps to the interface
   * - E7
     - none
     - Tile mutant 16. ``band_wake`` is inverted in ``history_start``, so the history takes every
       edge but the first after a wake-up.
     - None needed. The history is refilled from the input register at every later edge, and a
       band's enable changes only between frames, so no line starts before it is refilled.
     - none, equivalent for every input that keeps to the interface
   * - E8
     - none
     - Tile mutant 19. ``rst_q`` is stuck at 0, so the tile never takes a reset.
     - None needed in the design. The loader rewrites every setting before a measured frame, and a
       band is enabled only before a frame, so the testbench's runs see no difference.
     - ``make check-gating`` (random-start runs, lane gate rule)
   * - E9
     - none
     - Tile mutants 20, 90 and 106. ``band_wake`` is high at every edge with the band enabled
       (``band_enable_delayed`` inverted or stuck at 0, or its inversion in ``band_wake`` dropped).
     - None needed. The history then runs as in release 1.0. Only power changes.
     - none, equivalent for every input that keeps to the interface
   * - E10
     - none
     - Tile mutants 99 and 107. The idle count stops counting down (99), or its bit 0 is inverted where
       it is kept or counted down (107), so the history opens at more edges after the idle beats.
     - None needed. At those edges the input register holds zeros, which the history would take
       with the clock running, as in release 1.0. Only power changes.
     - none, equivalent for every input that keeps to the interface
   * - E11
     - none
     - Tile mutant 109. ``rst || sum_out_valid`` is inverted in the lane gate's enable, so
       ``sum_out_energy`` and ``sum_out_count`` keep a sum after ``sum_out_valid`` falls, and hold their
       unknown start until the first sum.
     - None needed. The next tile and the record unit read the sum only with ``sum_out_valid``, which
       stays on the band clock with its reset.
     - none, equivalent at every port of the top
   * - G1
     - serious
     - The tile input register gated by "a valid beat": the enable for the edge that loads a line's
       first beat comes from the valid captured one cycle before, which is 0 after the idle beats, so
       beat 0 of every line is lost. Driving the gate from the ``beat_valid`` port instead puts a
       500 um broadcast path onto a gate enable that needs it about 100 ps earlier.
     - The tile input register stays on the band clock. Only the history is gated, by the captured
       valid of the beat in the input register or the idle count, a register-to-gate path inside the
       tile.
     - every testbench run (bit-exact records), ``make check-gating`` (every output against release
       1.0), gating checks of the sign-off timing
   * - G2
     - serious
     - The history no longer takes zeroed beats during reset or while its band is off. With x0 = 0 and
       y0 = 0 after a reset from a running state, or after a band is enabled, lane 0 reads old or
       unknown pixels for pixels -9 to -1 of line 0, and in four-state simulation the unknown value
       reaches the tracker's filter and stays.
     - The history's enable holds the tile's reset and the first band-clock edge after the band
       enable rises, each of which also starts the idle count, so the history is cleared to zeros as
       in release 1.0.
     - ``make check-gating`` (reset and band-enable runs with grids at x0 = 0, y0 = 0, and the rule
       that the history holds zeros when the tile's reset ends), fault ``tile_history_reset``,
       ``make check-reset-x`` on the routed netlists
   * - G3
     - medium
     - A filter stage enabled by the span flag of the value that it already holds stays closed at the
       edge that should load the span's first pixel, so every span that follows an out-of-span beat
       takes a stale value.
     - Each stage's enable is the flag one position upstream, at the stage's input, so the gate is
       open at each edge that loads a value that will be accumulated.
     - ``test=windows``, ``make check-gating`` (windows at x0 = 0 and with gaps), faults
       ``tile_stage_enable_late`` and ``tile_stage_enable_late_ports``
   * - G4
     - medium
     - The lane-sum valid bit behind a gate that closes after the span end stays 1, so the band span
       sum's valid no longer pulses, and it is unknown from power-up until the first span.
     - The valid bit stays on the band clock with its reset. Only the energy and count bits are gated,
       and their gate also opens at the edge after a sum, which clears them.
     - every testbench run (one record update a span), ``make check-gating`` (lane gate rule and the
       run with the lane gate held), fault ``tile_lane_valid_gated``, ``make check-reset-x``
   * - G5
     - medium
     - With the band gate's enable captures and the reset pipeline on the band clock, a band disabled
       and later re-enabled never wakes, and its loader writes and resets are lost.
     - Three clocks: the free-running ``clk`` for the enable captures and the reset pipeline, as in
       release 1.0, the band clock for the input register, the flags and the gate enables, and the
       group clocks behind the new gates.
     - ``test=bands``, ``make check-gating`` (band enable and disable), rules check (a disabled band's
       tile clock pulses only for a configuration write or a reset), fault ``tile_gate_open``
   * - X1
     - high
     - One more broadcast stage moves the lane-3 ``sum_out_valid`` pulse from cycle 19 to 20, while the
       record unit reads at a fixed count (``READ_EDGE`` = 18), so no record is written.
     - No register stage was added. The planned repeaters, the clock spacing and the repair after
       routing were tried first, and the bound's report gave no reason for an RTL change, so the
       read edge, the pipeline table and the latency of 21 cycles stay as in release 1.1.
     - every testbench run of the locked bench (bit-exact records), ``make check-latency`` (21 cycles)
   * - X2
     - high
     - Copy stages behind the west copy's beat gate hold the last beat of a line through the gap, and
       an enable taken from the west strip is a 290 um path into a gate whose clock arrives early.
     - No copy stage was added (see X1), so no new gate enable exists.
     - ``make check-gating``, the reset and band-enable runs of the locked bench, the gating checks of
       the sign-off timing, as in release 1.1
   * - X3
     - high
     - A copy at each column's entry leaves the failing 290 um route as a one-cycle wire, and the
       floorplan script keeps every ``u_broadcast`` instance in the west strip's region.
     - No copy was added. The channel nets are rebuilt instead, with one stage at the driver and a
       strong buffer at each group of tile pins (``flow/scripts/top_channel_repeaters.tcl``), which
       the west strip's region does not hold.
     - routed trials of the top with sign-off's extraction and the bound, before the sign-off run
       (run record Crosstalk closure)
   * - X4
     - high
     - One factor for every net slows the capture clock with the launch, so a bound at factor 2 can
       pass while the worst case fails by up to about 70 ps more.
     - The bound reads the factor 2 copy of sign-off's parasitics for late paths and the factor 0
       copy for early ones, in on-chip variation with reconvergence pessimism removed. Port budgets
       count from the reference register's arrival at factor 1. The check fails on unannotated nets,
       an infinite worst slack, an unread line and a factor 1 run that differs from sign-off.
     - ``make check-crosstalk`` in ``make signoff``, seen to fail on each bad input (run record Own
       checks on bad inputs, section Crosstalk bound)
   * - X5
     - medium
     - The coupling between the top's buses over the tile's free third of M6 and the tile nets beside
       and below them is in neither level's parasitics.
     - ``make covered-parasitics`` extracts the tile with a wire on every free M6 track of its third
       and the top's wires over every tile, and the top with every tile's wires under it, with no
       coupling threshold. The flat bound reads both, and the tile's repair after routing extracts it
       with the wires on the free tracks.
     - flat bound of ``make check-crosstalk`` in both modes, in the release run of release 1.2
       (run record Release 1.2)
